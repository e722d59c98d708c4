// Mutant tests of the four-channel top at its ports
module jannu_mbist_mutant_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import jannu_pkg::*;
  import jannu_ref_pkg::*;
  import jannu_mem_pkg::*;
  import jannu_bench_pkg::*;

  localparam logic [23:0] ADDR_UCODE_START = 24'h000001;
  localparam logic [23:0] ADDR_UCODE = 24'h010000;
  localparam logic [23:0] ADDR_CHANNEL = 24'h100000;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;

  real period_ns;
  string test_name;
  int errors;
  bit finished;

  logic ck_dfi;
  logic ck_cfg;
  logic scan_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic scan_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [31:0] cfg_in_data;
  logic cfg_in_valid;
  logic cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic cfg_out_valid;
  logic cfg_out_ready;

  logic [2*CMD_BITS-1:0] mc_row [CHANNELS];
  logic [2*CMD_BITS-1:0] mc_col [CHANNELS];
  logic [DFI_BITS-1:0] mc_wrdata [CHANNELS];
  logic [1:0] mc_wrdata_en [CHANNELS];
  logic [1:0] mc_rddata_en [CHANNELS];
  logic [DFI_BITS-1:0] mc_rddata [CHANNELS];
  logic [1:0] mc_rddata_valid [CHANNELS];
  logic [2*CMD_BITS-1:0] phy_row [CHANNELS];
  logic [2*CMD_BITS-1:0] phy_col [CHANNELS];
  logic [DFI_BITS-1:0] phy_wrdata [CHANNELS];
  logic [1:0] phy_wrdata_en [CHANNELS];
  logic [1:0] phy_rddata_en [CHANNELS];
  logic [DFI_BITS-1:0] phy_rddata [CHANNELS];
  logic [1:0] phy_rddata_valid [CHANNELS];

  jannu_mbist dut (
    .ch0_mc_dfi_row(mc_row[0]),
    .ch0_mc_dfi_col(mc_col[0]),
    .ch0_mc_dfi_wrdata(mc_wrdata[0]),
    .ch0_mc_dfi_wrdata_en(mc_wrdata_en[0]),
    .ch0_mc_dfi_rddata_en(mc_rddata_en[0]),
    .ch0_mc_dfi_rddata(mc_rddata[0]),
    .ch0_mc_dfi_rddata_valid(mc_rddata_valid[0]),
    .ch0_phy_dfi_row(phy_row[0]),
    .ch0_phy_dfi_col(phy_col[0]),
    .ch0_phy_dfi_wrdata(phy_wrdata[0]),
    .ch0_phy_dfi_wrdata_en(phy_wrdata_en[0]),
    .ch0_phy_dfi_rddata_en(phy_rddata_en[0]),
    .ch0_phy_dfi_rddata(phy_rddata[0]),
    .ch0_phy_dfi_rddata_valid(phy_rddata_valid[0]),
    .ch1_mc_dfi_row(mc_row[1]),
    .ch1_mc_dfi_col(mc_col[1]),
    .ch1_mc_dfi_wrdata(mc_wrdata[1]),
    .ch1_mc_dfi_wrdata_en(mc_wrdata_en[1]),
    .ch1_mc_dfi_rddata_en(mc_rddata_en[1]),
    .ch1_mc_dfi_rddata(mc_rddata[1]),
    .ch1_mc_dfi_rddata_valid(mc_rddata_valid[1]),
    .ch1_phy_dfi_row(phy_row[1]),
    .ch1_phy_dfi_col(phy_col[1]),
    .ch1_phy_dfi_wrdata(phy_wrdata[1]),
    .ch1_phy_dfi_wrdata_en(phy_wrdata_en[1]),
    .ch1_phy_dfi_rddata_en(phy_rddata_en[1]),
    .ch1_phy_dfi_rddata(phy_rddata[1]),
    .ch1_phy_dfi_rddata_valid(phy_rddata_valid[1]),
    .ch2_mc_dfi_row(mc_row[2]),
    .ch2_mc_dfi_col(mc_col[2]),
    .ch2_mc_dfi_wrdata(mc_wrdata[2]),
    .ch2_mc_dfi_wrdata_en(mc_wrdata_en[2]),
    .ch2_mc_dfi_rddata_en(mc_rddata_en[2]),
    .ch2_mc_dfi_rddata(mc_rddata[2]),
    .ch2_mc_dfi_rddata_valid(mc_rddata_valid[2]),
    .ch2_phy_dfi_row(phy_row[2]),
    .ch2_phy_dfi_col(phy_col[2]),
    .ch2_phy_dfi_wrdata(phy_wrdata[2]),
    .ch2_phy_dfi_wrdata_en(phy_wrdata_en[2]),
    .ch2_phy_dfi_rddata_en(phy_rddata_en[2]),
    .ch2_phy_dfi_rddata(phy_rddata[2]),
    .ch2_phy_dfi_rddata_valid(phy_rddata_valid[2]),
    .ch3_mc_dfi_row(mc_row[3]),
    .ch3_mc_dfi_col(mc_col[3]),
    .ch3_mc_dfi_wrdata(mc_wrdata[3]),
    .ch3_mc_dfi_wrdata_en(mc_wrdata_en[3]),
    .ch3_mc_dfi_rddata_en(mc_rddata_en[3]),
    .ch3_mc_dfi_rddata(mc_rddata[3]),
    .ch3_mc_dfi_rddata_valid(mc_rddata_valid[3]),
    .ch3_phy_dfi_row(phy_row[3]),
    .ch3_phy_dfi_col(phy_col[3]),
    .ch3_phy_dfi_wrdata(phy_wrdata[3]),
    .ch3_phy_dfi_wrdata_en(phy_wrdata_en[3]),
    .ch3_phy_dfi_rddata_en(phy_rddata_en[3]),
    .ch3_phy_dfi_rddata(phy_rddata[3]),
    .ch3_phy_dfi_rddata_valid(phy_rddata_valid[3]),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .ck_dfi(ck_dfi),
    .ck_cfg(ck_cfg),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  realtime cfg_edges[$];

  // The divided clocks are not ports, so the bench models ck_qtr. With rst_n rising between two ck_dfi edges,
  // the first ck_qtr edge falls on the third ck_dfi edge after it and then on every fourth.
  realtime rst_released;
  realtime qtr_edges[$];
  int dfi_edges_since_release;

  initial begin
    period_ns = 0.67797;
    void'($value$plusargs("period_ns=%f", period_ns));
    ck_dfi = 1'b0;
    rst_released = -1.0;
    dfi_edges_since_release = 0;
    forever begin
      #(period_ns / 2.0);
      ck_dfi = ~ck_dfi;
      if (ck_dfi && rst_released >= 0.0) begin
        dfi_edges_since_release++;
        if (dfi_edges_since_release >= 3 && (dfi_edges_since_release - 3) % 4 == 0)
          qtr_edges.push_back($realtime);
      end
    end
  end

  initial begin
    int phase_ps;
    phase_ps = 1234;
    void'($value$plusargs("cfg_phase_ps=%d", phase_ps));
    ck_cfg = 1'b0;
    #(real'(phase_ps) / 1000.0);
    forever begin
      #2.0;
      ck_cfg = ~ck_cfg;
      if (ck_cfg)
        cfg_edges.push_back($realtime);
    end
  end

  longint now;

  function automatic void bench_fail(input string message);
    errors++;
    $error("cycle %0d: %s", now, message);
  endfunction

  // PHY models and scheduled controller words, on falling edges
  pc_memory memory [CHANNELS][2];
  engine_cfg_t cfg [CHANNELS];
  bit models_on;
  logic [2*CMD_BITS-1:0] sched_row [CHANNELS][longint];
  logic [2*CMD_BITS-1:0] sched_col [CHANNELS][longint];
  logic [1:0] sched_rden [CHANNELS][longint];
  logic [2*CMD_BITS-1:0] launched_row [CHANNELS][longint];
  logic [1:0] launched_rden [CHANNELS][longint];
  logic [1:0] driven_rden [CHANNELS][longint];

  initial begin
    now = 0;
    models_on = 0;
  end

  always @(negedge ck_dfi) begin
    now++;
    for (int c = 0; c < CHANNELS; c++) begin
      logic [DFI_BITS-1:0] rddata;
      logic [1:0] rddata_valid;
      rddata = '0;
      rddata_valid = '0;
      if (models_on)
        for (int pc = 0; pc < 2; pc++) begin
          logic valid;
          valid = 1'b0;
          memory[c][pc].cycle(now, phy_row[c][CMD_BITS*pc +: CMD_BITS], phy_col[c][CMD_BITS*pc +: CMD_BITS],
                              phy_wrdata_en[c][pc], phy_rddata_en[c][pc], phy_wrdata[c], rddata, valid);
          rddata_valid[pc] = valid;
        end
      phy_rddata[c] <= rddata;
      phy_rddata_valid[c] <= rddata_valid;
      launched_row[c][now] = phy_row[c];
      launched_rden[c][now] = phy_rddata_en[c];
      driven_rden[c][now] = sched_rden[c].exists(now) ? sched_rden[c][now] : '0;
      mc_row[c] <= sched_row[c].exists(now) ? sched_row[c][now] : '0;
      mc_col[c] <= sched_col[c].exists(now) ? sched_col[c][now] : '0;
      mc_rddata_en[c] <= driven_rden[c][now];
      mc_wrdata_en[c] <= '0;
      mc_wrdata[c] <= '0;
    end
  end

  task automatic wait_dfi(input int count);
    repeat (count)
      @(negedge ck_dfi);
  endtask

  // configuration stream, on falling edges of ck_cfg
  logic [31:0] send_queue[$];
  logic [31:0] responses[$];
  int words_sent;
  bit out_ready_low;
  bit out_ready_pulse;
  logic in_ready_last;
  logic out_valid_last;
  logic [31:0] out_data_last;

  initial begin
    words_sent = 0;
    out_ready_low = 0;
    out_ready_pulse = 0;
    in_ready_last = 1'b0;
    out_valid_last = 1'b0;
  end

  always @(negedge ck_cfg) begin
    if (cfg_in_valid === 1'b1 && in_ready_last === 1'b1 && send_queue.size() != 0) begin
      void'(send_queue.pop_front());
      words_sent++;
    end
    in_ready_last = cfg_in_ready;
    if (rst_n && cfg_rst_n && out_valid_last === 1'b1 && cfg_out_ready === 1'b1)
      responses.push_back(out_data_last);
    out_valid_last = cfg_out_valid;
    out_data_last = cfg_out_data;
    cfg_in_valid <= send_queue.size() != 0;
    cfg_in_data <= (send_queue.size() != 0) ? send_queue[0] : '0;
    cfg_out_ready <= !out_ready_low || out_ready_pulse;
    out_ready_pulse = 0;
  end

  task automatic top_write(input logic [23:0] address, input logic [31:0] data);
    int target;
    int waited;
    logic [31:0] status;
    send_queue.push_back({OP_WRITE, 4'd0, address});
    send_queue.push_back(data);
    target = words_sent + 2;
    waited = 0;
    while ((words_sent < target || responses.size() == 0) && waited < 20000) begin
      @(negedge ck_cfg);
      waited++;
    end
    if (responses.size() == 0) begin
      bench_fail($sformatf("no response to the write of %06h", address));
      return;
    end
    status = responses.pop_front();
    if (status !== {4'ha, OP_WRITE, 24'd0})
      bench_fail($sformatf("status %08h for the write of %06h", status, address));
  endtask

  task automatic chan_write(input int c, input logic [7:0] address, input logic [31:0] data);
    top_write(ADDR_CHANNEL + 24'(256 * c) + 24'(address), data);
    if (address == REG_TIMING3)
      {cfg[c].write_latency, cfg[c].read_latency, cfg[c].t_rtw} = data[23:0];
    for (int pc = 0; pc < 2; pc++)
      memory[c][pc].cfg = cfg[c];
  endtask

  // An RD without rddata_en on pc 1 of channel 2 in bypass, then the switch into test long after its window.
  // A PRE on pc 0 in every cycle shows where commands start to be blocked, and once the PHY shows it, rddata_en
  // on pc 1 is driven within RL of the block. No accepted RD owns those enables, so none may reach the PHY.
  // RL is 30 to give the window some width.
  task automatic run_unpaired_read();
    localparam int C = 2;
    logic [CMD_BITS-1:0] probe;
    longint start;
    longint first_blocked;
    longint window_end;
    int enables_blocked;
    int passed;
    probe = row_word(ROW_PRE, 0, 3, 0);
    chan_write(C, REG_TIMING3, {8'd0, 8'd8, 8'd30, 8'd8});
    start = now + 4;
    sched_col[C][start] = {col_word(COL_RD, 0, 0, 9), 24'd0};
    wait_dfi(2 * int'(cfg[C].read_latency) + 40);

    // probes for as long as the MODE write may take to arrive
    window_end = now + 3000;
    for (longint t = now + 1; t <= window_end; t++)
      sched_row[C][t] = {24'd0, probe};
    fork
      chan_write(C, REG_MODE, 32'h7);
      begin
        bit probe_seen;
        first_blocked = -1;
        probe_seen = 0;
        while (first_blocked < 0 && now < window_end - 40) begin
          @(negedge ck_dfi);
          if (launched_row[C][now][CMD_BITS-1 -: 3] === 3'(ROW_PRE))
            probe_seen = 1;
          else if (probe_seen && launched_row[C][now][CMD_BITS-1 -: 3] === 3'(ROW_NOP))
            first_blocked = now - 3;
        end
        if (first_blocked < 0)
          bench_fail("the MODE write did not block channel 2's commands");
        else
          for (longint t = now + 2; t < now + 14; t++)
            sched_rden[C][t] = 2'b10;
      end
    join
    wait_dfi(30);
    enables_blocked = 0;
    passed = 0;
    for (longint t = first_blocked; t < now - 3; t++) begin
      if (launched_row[C][t + 3][CMD_BITS-1 -: 3] === 3'(ROW_PRE))
        bench_fail($sformatf("probe of cycle %0d accepted after commands were blocked in cycle %0d", t,
                             first_blocked));
      if (driven_rden[C][t][1] === 1'b1) begin
        enables_blocked++;
        if (t - first_blocked >= int'(cfg[C].read_latency))
          bench_fail($sformatf("rddata_en of cycle %0d is past RL after the block: the window is misplaced", t));
        if (launched_rden[C][t + 3][1] !== 1'b0) begin
          passed++;
          bench_fail($sformatf("rddata_en of cycle %0d passed, %0d cycles after commands were blocked, with no RD accepted since cycle %0d",
                               t, t - first_blocked, start));
        end
      end else if (launched_rden[C][t + 3][1] !== 1'b0)
        bench_fail($sformatf("rddata_en at the PHY for cycle %0d, which the controller did not drive", t));
    end
    $display("channel %0d: commands blocked from cycle %0d, %0d controller rddata_en after it, %0d passed", C,
             first_blocked, enables_blocked, passed);
    if (enables_blocked == 0)
      bench_fail("no rddata_en was driven after the block");
    for (longint t = now + 1; t <= window_end; t++)
      sched_row[C].delete(t);
  endtask


  // A response word that waits for room in a full cfg_out FIFO, with cfg_in full behind it. When one word
  // leaves cfg_out on ck_cfg edge C, the endpoint sees the room after two ck_qtr edges of synchronizer, writes
  // the waiting word on the third and takes the next header on the fourth. The room that leaves in cfg_in
  // crosses two more ck_cfg edges, so cfg_in_ready rises on the second ck_cfg edge after the fourth ck_qtr
  // edge. Trials with two of these edges within 5 ps of each other are not counted, because either order
  // may be seen there.
  function automatic realtime nth_after(input realtime edges[$], input realtime after, input int n);
    int count;
    count = 0;
    foreach (edges[i])
      if (edges[i] > after) begin
        count++;
        if (count == n)
          return edges[i];
      end
    return -1.0;
  endfunction

  function automatic bit near(input realtime edges[$], input realtime at);
    foreach (edges[i])
      if (edges[i] - at < 0.005 && at - edges[i] < 0.005)
        return 1;
    return 0;
  endfunction

  task automatic run_out_backpressure();
    int counted;
    bit verbose;
    verbose = $test$plusargs("verbose");
    counted = 0;
    for (int trial = 0; trial < 12; trial++) begin
      realtime popped_at;
      realtime q4;
      realtime expected;
      realtime rose_at;
      int fillers;
      logic [31:0] words[$];
      out_ready_low = 1;
      // nine response words, of which the last waits
      send_queue.push_back({OP_READ, 4'd7, ADDR_UCODE + 24'(2 * trial)});
      // fill cfg_in
      fillers = 0;
      while (!(in_ready_last === 1'b0 && send_queue.size() > 1 && words_sent > 4)) begin
        if (send_queue.size() < 3) begin
          send_queue.push_back({OP_READ, 4'd0, ADDR_UCODE_START});
          fillers++;
        end
        @(negedge ck_cfg);
      end
      repeat (20 + trial)
        @(negedge ck_cfg);
      if (cfg_out_valid !== 1'b1 || cfg_in_ready !== 1'b0)
        bench_fail($sformatf("trial %0d: cfg_out_valid %b cfg_in_ready %b before the pop", trial, cfg_out_valid,
                             cfg_in_ready));
      // one word out
      @(posedge ck_cfg);
      out_ready_pulse = 1;
      @(posedge ck_cfg);
      popped_at = $realtime;
      rose_at = -1.0;
      for (int i = 0; i < 20 && rose_at < 0.0; i++) begin
        @(posedge ck_cfg);
        #0.05;
        if (cfg_in_ready === 1'b1)
          rose_at = cfg_edges[cfg_edges.size() - 1];
      end
      repeat (4)
        @(posedge ck_cfg);
      q4 = nth_after(qtr_edges, popped_at, 4);
      expected = nth_after(cfg_edges, q4, 2);
      if (near(qtr_edges, popped_at) || near(cfg_edges, q4) || near(cfg_edges, nth_after(qtr_edges, popped_at, 3))) begin
        $display("trial %0d: edges too close to order, not counted", trial);
      end else begin
        counted++;
        if (verbose)
          $display("trial %0d: word out at %.3f ns, fourth ck_qtr edge %.3f ns, cfg_in_ready after %.3f ns (expected %.3f ns)",
                   trial, popped_at, q4, rose_at, expected);
        if (rose_at != expected)
          bench_fail($sformatf("trial %0d: word out at %.3f ns, cfg_in_ready rose after the ck_cfg edge at %.3f ns, expected the one at %.3f ns",
                               trial, popped_at, rose_at, expected));
      end
      // drain
      out_ready_low = 0;
      while (send_queue.size() != 0 || responses.size() < 9 + 2 * fillers)
        @(negedge ck_cfg);
      repeat (8)
        @(negedge ck_cfg);
      if (responses.size() != 9 + 2 * fillers)
        bench_fail($sformatf("trial %0d: %0d response words, expected %0d", trial, responses.size(), 9 + 2 * fillers));
      if (responses[0] !== {4'ha, OP_READ, 24'd0})
        bench_fail($sformatf("trial %0d: status %08h of the microcode READ", trial, responses[0]));
      responses.delete();
    end
    $display("%0d trials counted", counted);
    if (counted < 6)
      bench_fail("fewer than six trials counted");
  endtask

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b0;
    errors = 0;
    finished = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      mc_row[c] = '0;
      mc_col[c] = '0;
      mc_wrdata[c] = '0;
      mc_wrdata_en[c] = '0;
      mc_rddata_en[c] = '0;
      phy_rddata[c] = '0;
      phy_rddata_valid[c] = '0;
      cfg[c] = default_cfg();
      for (int pc = 0; pc < 2; pc++)
        memory[c][pc] = new($sformatf("ch%0d pc%0d memory", c, pc), c, pc);
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "out_backpressure";

    #40.0;
    @(negedge ck_dfi);
    #0.1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rst_released = $realtime;
    wait_dfi(100);
    models_on = test_name != "unpaired_read";

    case (test_name)
      "unpaired_read": run_unpaired_read();
      "out_backpressure": run_out_backpressure();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    wait_dfi(40);
    finish_run();
  end

  function automatic void finish_run();
    int model_errors;
    model_errors = 0;
    for (int c = 0; c < CHANNELS; c++)
      for (int pc = 0; pc < 2; pc++)
        model_errors += memory[c][pc].errors;
    finished = 1;
    if (errors == 0 && model_errors == 0)
      $display("MUTANT TEST PASS %s", test_name);
    else
      $display("MUTANT TEST FAIL %s (%0d bench errors, %0d model errors)", test_name, errors, model_errors);
    $finish;
  endfunction

  initial begin
    #(300000.0);
    if (!finished) begin
      $display("watchdog: run %s did not finish", test_name);
      errors++;
      finish_run();
    end
  end

endmodule
