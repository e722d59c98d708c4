// Scan flush of a netlist in test mode
`timescale 1ns/1ps
module scan_flush_check #(
  parameter int CHAINS = 8,
  parameter int HELD = 1,
  parameter real PERIOD = 10.0
) (
  output logic scan_clk,
  output logic scan_mode,
  output logic scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  input  logic [HELD-1:0] held
);

  // netlist figures
  int scan_flops;
  int lockup_latches;
  int bound;

  // measured per chain
  int length [CHAINS];
  logic parity [CHAINS];
  logic found [CHAINS];
  logic dead [CHAINS];

  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] low_sample;
  logic [CHAINS-1:0] high_sample;
  logic [31:0] prbs [CHAINS];
  int failures = 0;
  int high_phase_changes [CHAINS];
  int longest;
  int sum;
  int pattern_length;
  int pending;

  // outputs that scan_mode holds at 0, checked with +held_outputs
  logic check_held;
  int shift_cycles = 0;
  int held_samples = 0;
  int held_faults = 0;

  // capture from fully loaded chains (+capture) and the scan_out gates (+scan_out_gates)
  logic check_capture;
  logic check_scan_out;
  logic [CHAINS-1:0] loaded [];
  logic after_capture = 1'b0;
  int captured_changes = 0;
  int captured_unknown = 0;
  logic [CHAINS-1:0] fill;
  logic [CHAINS-1:0] gated [2];

  // One shift cycle starts at a falling edge: scan_in changes, the output is sampled a
  // quarter period later (the lockup latch is open), the flops shift at the rising edge, and
  // the output is sampled again in the high phase, where a chain that ends on its latch holds.
  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    #(PERIOD / 4);
    low_sample = scan_out;
    check_held_outputs("low");
    #(PERIOD / 4);
    scan_clk = 1'b1;
    #(PERIOD / 4);
    high_sample = scan_out;
    check_held_outputs("high");
    #(PERIOD / 4);
    scan_clk = 1'b0;
    shift_cycles++;
  endtask

  task automatic check_held_outputs(input string phase);
    if (!check_held || scan_mode !== 1'b1)
      return;
    held_samples++;
    if (held === '0)
      return;
    held_faults++;
    for (int bit_index = 0; bit_index < HELD; bit_index++)
      if (held[bit_index] !== 1'b0)
        fail($sformatf("held output %0d is %b in the %s phase of %s cycle %0d", bit_index, held[bit_index], phase,
                       scan_en ? "shift" : "capture", shift_cycles));
  endtask

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("scan flush: %s", message);
  endtask

  function automatic logic [31:0] prbs_next(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Every chain gets its own sequence, so that two chains crossed in the netlist fail too.
  task automatic seed_prbs(input int run);
    for (int chain = 0; chain < CHAINS; chain++)
      prbs[chain] = 32'h6A09_E667 ^ (32'h9E37_79B9 * (chain + 1)) ^ (32'h3C6E_F372 * (run - 1));
  endtask

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = prbs_next(prbs[chain]);
      bits[chain] = prbs[chain][0];
    end
    return bits;
  endfunction

  // pattern: walking one, pseudo-random bits, walking zero, then zeros until the last chain is through
  task automatic pass_pattern(input int run, input string label);
    pattern_length = longest + 16;
    stimulus = new[pattern_length];
    seed_prbs(run);
    for (int index = 0; index < pattern_length; index++) begin
      stimulus[index] = random_bits();
      for (int chain = 0; chain < CHAINS; chain++)
        if (index < 8)
          stimulus[index][chain] = index == 3;
        else if (index >= pattern_length - 8)
          stimulus[index][chain] = index != pattern_length - 4;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      high_phase_changes[chain] = 0;
    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      shift(cycle < pattern_length ? stimulus[cycle] : '0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain];
        if (index < 0 && after_capture) begin
          // the bit this chain would show had the capture pulse shifted instead
          if ($isunknown(low_sample[chain]))
            captured_unknown++;
          else if (low_sample[chain] != (loaded[loaded.size() + index][chain] ^ parity[chain]))
            captured_changes++;
        end
        if (index < 0 || index >= pattern_length)
          continue;
        if ($isunknown(low_sample[chain]))
          fail($sformatf("%s: chain %0d: output unknown at bit %0d", label, chain, index));
        else if (low_sample[chain] != (stimulus[index][chain] ^ parity[chain]))
          fail($sformatf("%s: chain %0d: bit %0d is %0d, expected %0d", label, chain, index, low_sample[chain],
                         stimulus[index][chain] ^ parity[chain]));
        if (high_sample[chain] !== low_sample[chain])
          high_phase_changes[chain]++;
      end
    end

    // A chain whose output moves while the clock is high does not end on its lockup latch.
    for (int chain = 0; chain < CHAINS; chain++)
      if (high_phase_changes[chain] > 0)
        fail($sformatf("%s: chain %0d: scan_out changed in %0d high phases, no lockup latch at its end", label,
                       chain, high_phase_changes[chain]));
    $display("scan flush: %s, %0d pattern bits a chain through", label, pattern_length);
  endtask

  // The capture takes the functional inputs, which are unknown, so the captured bits are only
  // counted against those that a shift would have brought. The pattern behind them must come out intact.
  task automatic capture_test();
    seed_prbs(2);
    loaded = new[longest + 1];
    foreach (loaded[cycle])
      loaded[cycle] = random_bits();
    for (int cycle = 0; cycle < longest; cycle++)
      shift(loaded[cycle]);
    scan_en = 1'b0;
    shift(loaded[longest]);
    scan_en = 1'b1;
    after_capture = 1'b1;
    pass_pattern(3, "after the capture");
    after_capture = 1'b0;
    $display("scan flush: the capture changed %0d of %0d scan flops and made %0d unknown", captured_changes,
             scan_flops, captured_unknown);
    if (captured_changes + captured_unknown == 0)
      fail("the capture pulse changed no scan flop");
  endtask

  // Every chain is filled with one value, so that its end shows 1 (then 0) whatever its length.
  // scan_mode then falls with scan_clk low and rises again, and the chain ends must be unchanged.
  task automatic scan_out_test();
    for (int level = 1; level >= 0; level--) begin
      for (int chain = 0; chain < CHAINS; chain++)
        fill[chain] = level[0] ^ parity[chain];
      for (int cycle = 0; cycle < longest; cycle++)
        shift(fill);
      #(PERIOD / 4);
      if (scan_out !== {CHAINS{level[0]}})
        fail($sformatf("scan_out %b after a fill for chain ends at %0d", scan_out, level));
      scan_mode = 1'b0;
      #(PERIOD / 4);
      gated[level] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        if (scan_out[chain] !== 1'b0)
          fail($sformatf("scan_out[%0d] is %b with scan_mode low and its chain end at %0d", chain, scan_out[chain],
                         level));
      #(PERIOD / 4);
      scan_mode = 1'b1;
      #(PERIOD / 4);
      if (scan_out !== {CHAINS{level[0]}})
        fail($sformatf("scan_out %b once scan_mode is high again, chain ends at %0d", scan_out, level));
    end
    $display("scan flush: scan_out with scan_mode low is %b with the chain ends at 1 and %b with them at 0", gated[1],
             gated[0]);
  endtask

  initial begin
    scan_clk = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    check_held = $test$plusargs("held_outputs");
    check_capture = $test$plusargs("capture");
    check_scan_out = $test$plusargs("scan_out_gates");
    if (!$value$plusargs("scan_flops=%d", scan_flops) || !$value$plusargs("lockup_latches=%d", lockup_latches)) begin
      $display("scan flush: +scan_flops and +lockup_latches from the netlist are missing");
      $display("SCAN FLUSH FAIL");
      $error("scan flush: no netlist figures");
      $finish;
    end

    // A chain may be a quarter longer than an even share of the flops.
    bound = (scan_flops + CHAINS - 1) / CHAINS;
    bound = bound + bound / 4 + 1;
    $display("scan flush: %0d scan flops, %0d lockup latches, %0d chains, bound %0d", scan_flops,
             lockup_latches, CHAINS, bound);
    #(PERIOD / 2);

    // flush with zeros
    for (int cycle = 0; cycle < bound; cycle++)
      shift('0);

    // marker: a single one behind the zeros
    for (int chain = 0; chain < CHAINS; chain++)
      found[chain] = 1'b0;
    shift('1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      parity[chain] = low_sample[chain];
      dead[chain] = $isunknown(low_sample[chain]);
      if (dead[chain])
        fail($sformatf("chain %0d: output unknown after %0d cycles of zeros", chain, bound));
    end
    for (int cycle = 1; cycle <= bound; cycle++) begin
      shift('0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (found[chain] || dead[chain])
          continue;
        if ($isunknown(low_sample[chain])) begin
          dead[chain] = 1'b1;
          fail($sformatf("chain %0d: output unknown at marker cycle %0d", chain, cycle));
        end else if (low_sample[chain] != parity[chain]) begin
          found[chain] = 1'b1;
          length[chain] = cycle;
        end
      end
      pending = 0;
      for (int chain = 0; chain < CHAINS; chain++)
        pending += !(found[chain] || dead[chain]);
      if (pending == 0)
        break;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (!found[chain] && !dead[chain])
        fail($sformatf("chain %0d: marker not out within the bound of %0d cycles, so the chain is cut or too long",
                       chain, bound));

    longest = 0;
    sum = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!found[chain])
        continue;
      $display("chain %0d: length %0d, parity %0d (%s)", chain, length[chain], parity[chain],
               parity[chain] ? "inverts" : "same");
      longest = length[chain] > longest ? length[chain] : longest;
      sum += length[chain];
    end
    if (failures == 0) begin
      $display("scan flush: lengths sum to %0d", sum);
      // The lockup latches are open while the clock is low and add no shift cycle, so the
      // lengths add up to the scan flops alone.
      if (sum != scan_flops)
        fail($sformatf("lengths sum to %0d, the netlist has %0d scan flops", sum, scan_flops));
    end

    // The later steps need every chain's length and parity.
    if (failures == 0)
      pass_pattern(1, "shift");
    if (failures == 0 && check_capture)
      capture_test();
    if (failures == 0 && check_scan_out)
      scan_out_test();
    $display("scan flush: %0d shift and capture cycles in all", shift_cycles);

    if (check_held)
      $display("scan flush: %0d held outputs, not 0 in %0d of %0d samples", HELD, held_faults, held_samples);

    if (failures == 0)
      $display("SCAN FLUSH PASS");
    else begin
      $display("SCAN FLUSH FAIL: %0d faults", failures);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
