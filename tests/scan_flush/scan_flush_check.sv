// Scan flush of a netlist held in shift mode
`timescale 1ns/1ps
module scan_flush_check #(
  parameter int CHAINS = 8,
  parameter int HELD = 1,
  parameter real PERIOD = 10.0
) (
  output logic scan_clk,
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
  int held_faults = 0;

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
    if (!check_held || held === '0)
      return;
    held_faults++;
    for (int bit_index = 0; bit_index < HELD; bit_index++)
      if (held[bit_index] !== 1'b0)
        fail($sformatf("held output %0d is %b in the %s phase of shift cycle %0d", bit_index, held[bit_index], phase,
                       shift_cycles));
  endtask

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("scan flush: %s", message);
  endtask

  function automatic logic [31:0] prbs_next(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    scan_clk = 1'b0;
    scan_in = '0;
    check_held = $test$plusargs("held_outputs");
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

    // pattern: walking one, pseudo-random bits, walking zero
    // Every chain gets its own sequence, so that two chains crossed in the netlist fail too.
    if (failures == 0) begin
      pattern_length = longest + 16;
      stimulus = new[pattern_length];
      for (int chain = 0; chain < CHAINS; chain++)
        prbs[chain] = 32'h6A09_E667 ^ (32'h9E37_79B9 * (chain + 1));
      for (int index = 0; index < pattern_length; index++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          prbs[chain] = prbs_next(prbs[chain]);
          if (index < 8)
            stimulus[index][chain] = index == 3;
          else if (index >= pattern_length - 8)
            stimulus[index][chain] = index != pattern_length - 4;
          else
            stimulus[index][chain] = prbs[chain][0];
        end
      end

      for (int chain = 0; chain < CHAINS; chain++)
        high_phase_changes[chain] = 0;
      for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
        shift(cycle < pattern_length ? stimulus[cycle] : '0);
        for (int chain = 0; chain < CHAINS; chain++) begin
          int index;
          index = cycle - length[chain];
          if (index < 0 || index >= pattern_length)
            continue;
          if ($isunknown(low_sample[chain]))
            fail($sformatf("chain %0d: output unknown at bit %0d", chain, index));
          else if (low_sample[chain] != (stimulus[index][chain] ^ parity[chain]))
            fail($sformatf("chain %0d: bit %0d is %0d, expected %0d", chain, index, low_sample[chain],
                           stimulus[index][chain] ^ parity[chain]));
          if (high_sample[chain] !== low_sample[chain])
            high_phase_changes[chain]++;
        end
      end

      // A chain whose output moves while the clock is high does not end on its lockup latch.
      for (int chain = 0; chain < CHAINS; chain++)
        if (high_phase_changes[chain] > 0)
          fail($sformatf("chain %0d: scan_out changed in %0d high phases, no lockup latch at its end", chain,
                         high_phase_changes[chain]));
      $display("scan flush: %0d pattern bits a chain through, %0d shift cycles in all", pattern_length,
               bound + 1 + longest + pattern_length + longest);
    end

    if (check_held)
      $display("scan flush: %0d held outputs, not 0 in %0d samples of %0d shift cycles", HELD, held_faults,
               shift_cycles);

    if (failures == 0)
      $display("SCAN FLUSH PASS");
    else begin
      $display("SCAN FLUSH FAIL: %0d faults", failures);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
