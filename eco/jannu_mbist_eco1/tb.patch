--- a/tb/jannu_mbist_tb.sv
+++ b/tb/jannu_mbist_tb.sv
@@ -151,7 +151,9 @@
   bit started;
 
   // Clocks: ck_cfg is asynchronous to ck_dfi and starts at a random phase. The time of each rising edge and
-  // the resets seen there are noted for the clock checks.
+  // the resets seen there are noted for the clock checks. Test mode stops both clocks low.
+  bit dfi_stopped;
+  bit cfg_stopped;
   realtime dfi_edge_time;
   logic rst_at_edge;
   realtime cfg_edge_time;
@@ -164,6 +166,8 @@
     ck_dfi = 1'b0;
     forever begin
       #(period_ns / 2.0);
+      if (!ck_dfi && dfi_stopped)
+        wait (!dfi_stopped);
       ck_dfi = ~ck_dfi;
       if (ck_dfi) begin
         dfi_edge_time = $realtime;
@@ -177,6 +181,8 @@
     #(real'($urandom_range(3999, 1)) / 1000.0);
     forever begin
       #2.0;
+      if (!ck_cfg && cfg_stopped)
+        wait (!cfg_stopped);
       ck_cfg = ~ck_cfg;
       if (ck_cfg) begin
         cfg_edge_time = $realtime;
@@ -316,6 +322,11 @@
     $error("cycle %0d: %s", now, message);
   endfunction
 
+  // scan_out carries the chains in test mode alone
+  always @(negedge ck_dfi)
+    if (scan_mode !== 1'b1 && scan_out !== '0)
+      bench_fail($sformatf("scan_out %b while scan_mode is %b", scan_out, scan_mode));
+
   function automatic void check_bypass(input int c, input mc_bundle_t past, input logic [DFI_BITS-1:0] past_read,
                                        input logic [1:0] past_valid);
     if (bypass_check[c] == CHECK_STRICT) begin
@@ -547,9 +558,11 @@
   // Configuration stream
   logic [31:0] responses[$];
   bit out_ready_random;
+  bit out_ready_low;
 
   initial begin
     out_ready_random = 0;
+    out_ready_low = 0;
     out_valid_last = 1'b0;
     in_ready_last = 1'b0;
     cfg_reset_edges = 0;
@@ -573,7 +586,7 @@
       responses.push_back(out_data_last);
     out_valid_last = cfg_out_valid;
     out_data_last = cfg_out_data;
-    cfg_out_ready <= out_ready_random ? 1'($urandom) : 1'b1;
+    cfg_out_ready <= out_ready_low ? 1'b0 : out_ready_random ? 1'($urandom) : 1'b1;
   end
 
   // The words go out from an always block, so that a word counts as sent only in the cycle it moved.
@@ -1938,6 +1951,277 @@
     run_program(everyone);
   endtask
 
+  // Test mode
+  // While scan_mode is high every domain runs on scan_clk, and the DFI ops, enables and valids and both stream
+  // handshakes must stay idle. While it is low scan_out must stay 0. The port registers still hold scan data
+  // when scan_mode falls, so the exit first asserts both resets and gives exit_pulses scan_clk pulses. On the
+  // ck_dfi side rst_n needs five edges to clear a port register: the two synchronizer stages, core_rst_n, the
+  // partition's reset pipeline and the register itself.
+  localparam int EXIT_PULSES = 5;
+  localparam int SCAN_CYCLES = 240;
+  localparam int HELD_REPORTS = 8;
+
+  int exit_pulses;
+  int held_checks;
+  int held_failures;
+  bit watch_dfi;
+  bit watch_stream;
+  longint exit_cycle;
+
+  initial begin
+    exit_pulses = EXIT_PULSES;
+    void'($value$plusargs("exit_pulses=%d", exit_pulses));
+    held_checks = 0;
+    held_failures = 0;
+    watch_dfi = 0;
+    watch_stream = 0;
+    exit_cycle = 0;
+  end
+
+  function automatic logic [DFI_BITS-1:0] random_bits();
+    logic [DFI_BITS-1:0] bits;
+    for (int i = 0; i < DFI_BITS; i += 32)
+      bits[i +: 32] = $urandom;
+    return bits;
+  endfunction
+
+  function automatic void drive_random_inputs();
+    for (int c = 0; c < CHANNELS; c++) begin
+      mc_row[c] = (2*CMD_BITS)'(random_bits());
+      mc_col[c] = (2*CMD_BITS)'(random_bits());
+      mc_wrdata[c] = random_bits();
+      mc_wrdata_en[c] = 2'($urandom);
+      mc_rddata_en[c] = 2'($urandom);
+      phy_rddata[c] = random_bits();
+      phy_rddata_valid[c] = 2'($urandom);
+    end
+    cfg_in_data = $urandom;
+    cfg_in_valid = 1'($urandom);
+    cfg_out_ready = 1'($urandom);
+  endfunction
+
+  // held outputs away from their idle value, as "name=value" items
+  function automatic string busy_outputs(input bit dfi, input bit stream, input bit ready, input bit scan);
+    string found;
+    found = "";
+    for (int c = 0; c < CHANNELS; c++)
+      for (int pc = 0; pc < 2; pc++) begin
+        int op_hi;
+        op_hi = CMD_BITS*pc + CMD_BITS - 1;
+        if (dfi && phy_row[c][op_hi -: 3] !== 3'd0)
+          found = {found, $sformatf(" ch%0d_phy_dfi_row[%0d:%0d]=%b", c, op_hi, op_hi - 2, phy_row[c][op_hi -: 3])};
+        if (dfi && phy_col[c][op_hi -: 3] !== 3'd0)
+          found = {found, $sformatf(" ch%0d_phy_dfi_col[%0d:%0d]=%b", c, op_hi, op_hi - 2, phy_col[c][op_hi -: 3])};
+        if (dfi && phy_wrdata_en[c][pc] !== 1'b0)
+          found = {found, $sformatf(" ch%0d_phy_dfi_wrdata_en[%0d]=%b", c, pc, phy_wrdata_en[c][pc])};
+        if (dfi && phy_rddata_en[c][pc] !== 1'b0)
+          found = {found, $sformatf(" ch%0d_phy_dfi_rddata_en[%0d]=%b", c, pc, phy_rddata_en[c][pc])};
+        if (dfi && mc_rddata_valid[c][pc] !== 1'b0)
+          found = {found, $sformatf(" ch%0d_mc_dfi_rddata_valid[%0d]=%b", c, pc, mc_rddata_valid[c][pc])};
+      end
+    if (stream && cfg_out_valid !== 1'b0)
+      found = {found, $sformatf(" cfg_out_valid=%b", cfg_out_valid)};
+    if (ready && cfg_in_ready !== 1'b0)
+      found = {found, $sformatf(" cfg_in_ready=%b", cfg_in_ready)};
+    if (scan && scan_out !== '0)
+      found = {found, $sformatf(" scan_out=%b", scan_out)};
+    return found;
+  endfunction
+
+  // Every held output in test mode, and after it those that must stay idle until the bench's first command
+  function automatic void check_held(input string when);
+    string found;
+    held_checks++;
+    if (scan_mode === 1'b1)
+      found = busy_outputs(1, 1, 1, 0);
+    else
+      found = busy_outputs(watch_dfi, watch_stream, watch_stream && !(rst_n && cfg_rst_n), 1);
+    if (found == "")
+      return;
+    held_failures++;
+    if (held_failures <= HELD_REPORTS)
+      bench_fail($sformatf("%s, scan_mode %b: held outputs not idle:%s", when, scan_mode, found));
+    else
+      errors++;
+  endfunction
+
+  always @(negedge ck_dfi)
+    if (watch_dfi || watch_stream)
+      check_held($sformatf("ck_dfi cycle %0d after test mode", now - exit_cycle));
+
+  always @(negedge ck_cfg)
+    if (watch_dfi || watch_stream)
+      check_held("ck_cfg edge after test mode");
+
+  // One scan_clk cycle of 10 ns. The inputs change 2.5 ns ahead of the rising edge, and the held outputs are
+  // checked after the change and after each edge.
+  task automatic scan_cycle(input string name, input bit shift, input logic core_reset_n, input logic cfg_reset_n);
+    scan_en = shift;
+    scan_in = SCAN_CHAINS'($urandom);
+    rst_n = core_reset_n;
+    cfg_rst_n = cfg_reset_n;
+    drive_random_inputs();
+    #1.0;
+    check_held({name, " after an input change"});
+    #1.5;
+    scan_clk = 1'b1;
+    #1.0;
+    check_held({name, " after the rising edge"});
+    #4.0;
+    scan_clk = 1'b0;
+    #1.0;
+    check_held({name, " after the falling edge"});
+    #1.5;
+  endtask
+
+  // Shift runs of random length, each followed by a few capture cycles. A run asserts either reset now and
+  // then, so the reset pipelines are left in assorted states.
+  task automatic scan_patterns();
+    int cycle;
+    cycle = 0;
+    while (cycle < SCAN_CYCLES) begin
+      int shift_cycles;
+      int capture_cycles;
+      logic core_reset_n;
+      logic cfg_reset_n;
+      shift_cycles = $urandom_range(40, 8);
+      capture_cycles = $urandom_range(4, 1);
+      core_reset_n = ($urandom_range(15, 0) != 0);
+      cfg_reset_n = ($urandom_range(7, 0) != 0);
+      for (int i = 0; i < shift_cycles + capture_cycles; i++) begin
+        scan_cycle($sformatf("scan_clk cycle %0d", cycle), i < shift_cycles, core_reset_n, cfg_reset_n);
+        cycle++;
+      end
+    end
+  endtask
+
+  task automatic run_scan_hold();
+    logic [31:0] value;
+    int waited;
+    int active;
+
+    // controller traffic on every channel, and a response held in the FIFO
+    for (int c = 0; c < CHANNELS; c++) begin
+      bypass_check[c] = CHECK_STRICT;
+      for (int pc = 0; pc < 2; pc++)
+        source[c][pc].start(now);
+    end
+    for (int c = 0; c < CHANNELS; c++)
+      while (source[c][0].transactions < 2 || source[c][1].transactions < 2)
+        @(negedge ck_dfi);
+    out_ready_low = 1;
+    send_queue.push_back({OP_READ, 4'd15, ADDR_UCODE});
+
+    // into test mode at a cycle with commands or data phases at the pins
+    waited = 0;
+    do begin
+      @(negedge ck_dfi);
+      waited++;
+      active = 0;
+      foreach (phy_row[c])
+        active += (phy_row[c][CMD_BITS-1 -: 3] != 0) + (phy_row[c][2*CMD_BITS-1 -: 3] != 0)
+                  + (phy_col[c][CMD_BITS-1 -: 3] != 0) + (phy_col[c][2*CMD_BITS-1 -: 3] != 0)
+                  + $countones(phy_wrdata_en[c]) + $countones(phy_rddata_en[c]) + $countones(mc_rddata_valid[c]);
+    end while (!(active >= 2 && cfg_out_valid === 1'b1 && cfg_in_ready === 1'b1) && waited < 2000);
+    if (waited == 2000)
+      bench_fail("no cycle with traffic at the DFI pins and a response waiting, so test mode was not entered mid-traffic");
+    $display("test mode entered in cycle %0d: %0d DFI ops, enables and valids active, cfg_out_valid %b, cfg_in_ready %b",
+             now, active, cfg_out_valid, cfg_in_ready);
+
+    // The models change only once this falling edge has been handled, well before the next rising edge.
+    dfi_stopped = 1;
+    cfg_stopped = 1;
+    #(period_ns / 8.0);
+    for (int c = 0; c < CHANNELS; c++) begin
+      bypass_check[c] = CHECK_OFF;
+      for (int pc = 0; pc < 2; pc++) begin
+        source[c][pc].stop();
+        source[c][pc].after_reset();
+        memory[c][pc].partition_reset(1);
+      end
+    end
+    out_ready_low = 0;
+    wait (ck_cfg === 1'b0);
+    divider_sure = 0;
+    timed_armed = 0;
+    #1.0;
+    scan_mode = 1'b1;
+    #1.0;
+    check_held("scan_mode rose");
+    scan_patterns();
+
+    // Leave test mode: the resets and their pulses on scan_clk, then scan_mode, then the clocks
+    for (int i = 0; i < exit_pulses; i++)
+      scan_cycle($sformatf("exit pulse %0d", i + 1), 1'b0, 1'b0, 1'b0);
+    scan_en = 1'b0;
+    rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    #1.0;
+    watch_dfi = 1;
+    watch_stream = 1;
+    exit_cycle = now;
+    scan_mode = 1'b0;
+    #1.0;
+    check_held($sformatf("scan_mode fell after %0d reset pulses", exit_pulses));
+    drive_random_inputs();
+    #1.0;
+    check_held("an input change after scan_mode fell");
+    #(real'($urandom_range(4000, 1000)) / 1000.0);
+    dfi_stopped = 0;
+    #(real'($urandom_range(4000, 1)) / 1000.0);
+    cfg_stopped = 0;
+    wait_dfi(40);
+    cfg_rst_n = 1'b1;
+    #(real'($urandom_range(8, 0)));
+    rst_n = 1'b1;
+    reset_models();
+    for (int c = 0; c < CHANNELS; c++)
+      for (int pc = 0; pc < 2; pc++) begin
+        memory[c][pc].partition_reset(0);
+        source[c][pc].transactions = 0;
+        source[c][pc].reads_checked = 0;
+      end
+    wait_dfi(400);
+
+    // configuration and controller traffic afterwards
+    responses.delete();
+    watch_stream = 0;
+    top_read(ADDR_TSV_ROWS, value);
+    if (value[7:0] !== 8'd8)
+      bench_fail($sformatf("TSV_ROWS %08h after test mode", value));
+    for (int c = 0; c < CHANNELS; c++) begin
+      logic [31:0] seed;
+      seed = $urandom;
+      chan_write(c, REG_PRBS_SEED, seed);
+      chan_read(c, REG_PRBS_SEED, value);
+      if (value !== seed)
+        bench_fail($sformatf("channel %0d PRBS_SEED %08h after test mode, written %08h", c, value, seed));
+    end
+    watch_dfi = 0;
+    for (int c = 0; c < CHANNELS; c++) begin
+      bypass_check[c] = CHECK_STRICT;
+      for (int pc = 0; pc < 2; pc++)
+        source[c][pc].start(now);
+    end
+    for (int c = 0; c < CHANNELS; c++)
+      while (source[c][0].transactions < 2 || source[c][1].transactions < 2)
+        @(negedge ck_dfi);
+    for (int c = 0; c < CHANNELS; c++)
+      for (int pc = 0; pc < 2; pc++)
+        source[c][pc].stop();
+    wait_sources_idle(3000);
+    for (int c = 0; c < CHANNELS; c++) begin
+      for (int pc = 0; pc < 2; pc++)
+        if (source[c][pc].reads_checked != 4 * source[c][pc].transactions)
+          bench_fail($sformatf("channel %0d pc %0d: %0d of %0d controller reads returned after test mode", c, pc,
+                               source[c][pc].reads_checked, 4 * source[c][pc].transactions));
+      chan_read(c, REG_DROP_CMD, value);
+      if (value !== 0)
+        bench_fail($sformatf("channel %0d DROP_CMD %0d after test mode", c, value));
+    end
+    $display("held outputs checked at %0d points, %0d failed", held_checks, held_failures);
+  endtask
+
   // Sequence of a run
   initial begin
     rst_n = 1'b0;
@@ -1985,7 +2269,8 @@
     models_on = 1;
 
     started = 1;
-    if (!(test_name inside {"workload", "log_rate", "bypass", "march_prbs", "lanes", "mode_switch", "rejoin", "illegal", "turnaround", "resets", "config"})) begin
+    if (!(test_name inside {"workload", "log_rate", "bypass", "march_prbs", "lanes", "mode_switch", "rejoin", "illegal", "turnaround", "resets", "config",
+                          "scan_hold"})) begin
       bench_fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -2100,6 +2385,16 @@
       wait_dfi(40);
       finish_run();
     end
+  end
+
+  initial begin
+    while (!started)
+      @(negedge ck_dfi);
+    if (test_name == "scan_hold") begin
+      run_scan_hold();
+      wait_dfi(40);
+      finish_run();
+    end
   end
 
   function automatic void finish_run();
