// Testbench of the four-channel top level at its ports
module jannu_mbist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import jannu_pkg::*;
  import jannu_ref_pkg::*;
  import jannu_mem_pkg::*;
  import jannu_bench_pkg::*;

  localparam logic [23:0] ADDR_CTRL = 24'h000000;
  localparam logic [23:0] ADDR_UCODE_START = 24'h000001;
  localparam logic [23:0] ADDR_TOP_STATUS = 24'h000002;
  localparam logic [23:0] ADDR_TSV_ROWS = 24'h000003;
  localparam logic [23:0] ADDR_LOG_COUNT = 24'h000004;
  localparam logic [23:0] ADDR_LANE_CLASS = 24'h000100;
  localparam logic [23:0] ADDR_UCODE = 24'h010000;
  localparam logic [23:0] ADDR_LOG = 24'h020000;
  localparam logic [23:0] ADDR_CHANNEL = 24'h100000;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] CODE_OK = 4'd0;
  localparam logic [3:0] CODE_BAD_ADDRESS = 4'd1;
  localparam logic [3:0] CODE_BUSY = 4'd2;
  localparam logic [3:0] CODE_BAD_OP = 4'd3;

  real period_ns;
  string test_name;
  int errors;
  bit finished;

  // clocks, resets and static inputs
  logic ck_dfi;
  logic ck_cfg;
  logic scan_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic scan_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // configuration stream
  logic [31:0] cfg_in_data;
  logic cfg_in_valid;
  logic cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic cfg_out_valid;
  logic cfg_out_ready;

  // DFI of every channel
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

  // models
  pc_memory memory [CHANNELS][2];
  controller_source source [CHANNELS][2];
  engine_checker results [CHANNELS*ENGINES];
  prbs_track track [CHANNELS][2];
  engine_cfg_t cfg [CHANNELS];
  bit in_test [CHANNELS];
  bit models_on;
  bit started;

  // Clocks: ck_cfg is asynchronous to ck_dfi and starts at a random phase. The time of each rising edge and
  // the resets seen there are noted for the clock checks. Test mode stops both clocks low.
  bit dfi_stopped;
  bit cfg_stopped;
  realtime dfi_edge_time;
  logic rst_at_edge;
  realtime cfg_edge_time;
  logic cfg_released_at_edge;
  realtime cfg_times[$];

  initial begin
    period_ns = 0.67797;
    void'($value$plusargs("period_ns=%f", period_ns));
    ck_dfi = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (!ck_dfi && dfi_stopped)
        wait (!dfi_stopped);
      ck_dfi = ~ck_dfi;
      if (ck_dfi) begin
        dfi_edge_time = $realtime;
        rst_at_edge = rst_n;
      end
    end
  end

  initial begin
    ck_cfg = 1'b0;
    #(real'($urandom_range(3999, 1)) / 1000.0);
    forever begin
      #2.0;
      if (!ck_cfg && cfg_stopped)
        wait (!cfg_stopped);
      ck_cfg = ~ck_cfg;
      if (ck_cfg) begin
        cfg_edge_time = $realtime;
        cfg_released_at_edge = rst_n && cfg_rst_n;
        cfg_times.push_back($realtime);
        if (cfg_times.size() > 64)
          void'(cfg_times.pop_front());
      end
    end
  end

  // ck_dfi side: PHY models, controller sources, bypass checks. The bench drives and samples on falling
  // edges, because the design muxes and gates its clocks and the simulator may run those flops on either
  // side of the bench's own updates at a rising edge.
  longint now;
  typedef struct {
    logic [2*CMD_BITS-1:0] row;
    logic [2*CMD_BITS-1:0] col;
    logic [DFI_BITS-1:0] wrdata;
    logic [1:0] wrdata_en;
    logic [1:0] rddata_en;
  } mc_bundle_t;

  typedef enum int {
    CHECK_OFF = 0,
    CHECK_STRICT = 1,
    CHECK_ACCOUNT = 2
  } bypass_check_e;

  mc_bundle_t mc_history [CHANNELS][$];
  logic [DFI_BITS-1:0] phy_read_history [CHANNELS][$];
  logic [1:0] phy_valid_history [CHANNELS][$];
  bypass_check_e bypass_check [CHANNELS];
  int dropped_commands [CHANNELS];
  int dropped_write_cycles [CHANNELS];
  int forwarded_commands [CHANNELS];
  longint last_forwarded_at [CHANNELS];
  longint first_engine_at [CHANNELS];
  longint first_dropped_at [CHANNELS];
  int reads_after_block [CHANNELS];

  initial begin
    now = 0;
    models_on = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      bypass_check[c] = CHECK_OFF;
      dropped_commands[c] = 0;
      dropped_write_cycles[c] = 0;
      forwarded_commands[c] = 0;
      last_forwarded_at[c] = -1;
      first_engine_at[c] = -1;
      first_dropped_at[c] = -1;
      reads_after_block[c] = 0;
    end
  end

  always @(negedge ck_dfi) begin
    now++;
    for (int c = 0; c < CHANNELS; c++)
      channel_cycle(c);
  end

  function automatic void channel_cycle(input int c);
    logic [DFI_BITS-1:0] rddata;
    logic [1:0] rddata_valid;
    logic [2*CMD_BITS-1:0] row;
    logic [2*CMD_BITS-1:0] col;
    logic [1:0] write_en;
    logic [1:0] read_en;
    logic [DFI_BITS-1:0] wrdata;
    mc_bundle_t sampled;

    // PHY and memory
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
    if (rddata_valid == '0)
      for (int i = 0; i < DFI_BITS; i += 32)
        rddata[i +: 32] = $urandom;
    phy_rddata[c] <= rddata;
    phy_rddata_valid[c] <= rddata_valid;

    // controller side
    row = '0;
    col = '0;
    write_en = '0;
    read_en = '0;
    wrdata = '0;
    if (models_on)
      for (int pc = 0; pc < 2; pc++) begin
        source[c][pc].receive(now, mc_rddata_valid[c][pc], mc_rddata[c]);
        source[c][pc].drive(now + 1, row, col, write_en, read_en, wrdata);
      end

    // Bypass pipeline in both directions. The history holds the values driven at this falling edge, which the
    // design takes at the next rising edge, so they reach the far pins three falling edges from now.
    sampled.row = row;
    sampled.col = col;
    sampled.wrdata = wrdata;
    sampled.wrdata_en = write_en;
    sampled.rddata_en = read_en;
    mc_history[c].push_back(sampled);
    phy_read_history[c].push_back(rddata);
    phy_valid_history[c].push_back(rddata_valid);
    if (mc_history[c].size() > 4) begin
      void'(mc_history[c].pop_front());
      void'(phy_read_history[c].pop_front());
      void'(phy_valid_history[c].pop_front());
    end
    if (models_on && mc_history[c].size() == 4)
      check_bypass(c, mc_history[c][0], phy_read_history[c][0], phy_valid_history[c][0]);

    mc_row[c] <= row;
    mc_col[c] <= col;
    mc_wrdata_en[c] <= write_en;
    mc_rddata_en[c] <= read_en;
    mc_wrdata[c] <= wrdata;
  endfunction

  function automatic logic [PC_BITS-1:0] pc_slice(input logic [DFI_BITS-1:0] word, input int pc);
    logic [PC_BITS-1:0] bits;
    for (int k = 0; k < PC_LANES; k++)
      for (int p = 0; p < PHASES; p++)
        bits[PC_LANES*p + k] = word[dfi_bit(pc, k, p)];
    return bits;
  endfunction

  function automatic void bench_fail(input string message);
    errors++;
    $error("cycle %0d: %s", now, message);
  endfunction

  // scan_out carries the chains in test mode alone
  always @(negedge ck_dfi)
    if (scan_mode !== 1'b1 && scan_out !== '0)
      bench_fail($sformatf("scan_out %b while scan_mode is %b", scan_out, scan_mode));

  function automatic void check_bypass(input int c, input mc_bundle_t past, input logic [DFI_BITS-1:0] past_read,
                                       input logic [1:0] past_valid);
    if (bypass_check[c] == CHECK_STRICT) begin
      if (phy_row[c] !== past.row || phy_col[c] !== past.col)
        bench_fail($sformatf("channel %0d bypass command: row %h col %h at the PHY, %h %h from the controller", c,
                             phy_row[c], phy_col[c], past.row, past.col));
      if (phy_wrdata_en[c] !== past.wrdata_en || phy_rddata_en[c] !== past.rddata_en)
        bench_fail($sformatf("channel %0d bypass enables differ", c));
      if (phy_wrdata[c] !== past.wrdata)
        bench_fail($sformatf("channel %0d bypass write data differs", c));
      if (mc_rddata_valid[c] !== past_valid)
        bench_fail($sformatf("channel %0d bypass rddata_valid %b, PHY gave %b", c, mc_rddata_valid[c], past_valid));
      else if (past_valid != '0 && mc_rddata[c] !== past_read)
        bench_fail($sformatf("channel %0d bypass read data differs", c));
      for (int pc = 0; pc < 2; pc++)
        if (past.col[CMD_BITS*pc +: CMD_BITS] != '0)
          forwarded_commands[c]++;
    end
    if (bypass_check[c] == CHECK_ACCOUNT)
      for (int pc = 0; pc < 2; pc++) begin
        logic [CMD_BITS-1:0] past_row;
        logic [CMD_BITS-1:0] past_col;
        past_row = past.row[CMD_BITS*pc +: CMD_BITS];
        past_col = past.col[CMD_BITS*pc +: CMD_BITS];
        if (past_row[CMD_BITS-1 -: 3] != 3'd0) begin
          if (phy_row[c][CMD_BITS*pc +: CMD_BITS] === past_row) begin
            forwarded_commands[c]++;
            last_forwarded_at[c] = now;
          end else begin
            dropped_commands[c]++;
            if (first_dropped_at[c] < 0)
              first_dropped_at[c] = now;
          end
        end
        if (first_dropped_at[c] >= 0 && past.rddata_en[pc] && phy_rddata_en[c][pc] === 1'b1)
          reads_after_block[c]++;
        if (phy_row[c][CMD_BITS*pc + CMD_BITS - 1 -: 3] === 3'(ROW_PREA) && phy_row[c][CMD_BITS*pc +: CMD_BITS] !== past_row
            && first_engine_at[c] < 0)
          first_engine_at[c] = now;
        if (past_col[CMD_BITS-1 -: 3] != 3'd0) begin
          if (phy_col[c][CMD_BITS*pc +: CMD_BITS] === past_col) begin
            forwarded_commands[c]++;
            last_forwarded_at[c] = now;
          end else begin
            dropped_commands[c]++;
            if (past_col[CMD_BITS-1 -: 3] == 3'(COL_RD))
              source[c][pc].discard_read(now - 2);
          end
        end
        if (past.wrdata_en[pc] && !(phy_wrdata_en[c][pc] === 1'b1
                                     && pc_slice(phy_wrdata[c], pc) === pc_slice(past.wrdata, pc)))
          dropped_write_cycles[c]++;
        if (mc_rddata_valid[c][pc] === 1'b1 && past_valid[pc] !== 1'b1)
          bench_fail($sformatf("channel %0d: controller rddata_valid on pc %0d with no PHY burst three cycles earlier",
                               c, pc));
        if (mc_rddata_valid[c][pc] === 1'b1 && pc_slice(mc_rddata[c], pc) !== pc_slice(past_read, pc))
          bench_fail($sformatf("channel %0d: controller read data on pc %0d differs from the PHY burst", c, pc));
      end
    if (bypass_check[c] == CHECK_OFF)
      for (int pc = 0; pc < 2; pc++)
        if (mc_rddata_valid[c][pc] === 1'b1 && source[c][pc].reads.size() == 0)
          bench_fail($sformatf("channel %0d: read data reached the controller on pc %0d in test", c, pc));
  endfunction

  // Divider
  // The divided clocks are not ports, so the bench keeps its own copy of the reset synchronizer and div_count
  // from rst_n and ck_dfi. Engine commands must leave in the first ck_dfi cycle of a ck_half cycle, and
  // configuration responses follow the ck_qtr edges, which checks both phases at the pins. A reset that
  // changes in the time step of a ck_dfi edge leaves the model unsure until the next reset.
  logic [1:0] divider_sync;
  logic [1:0] divider_count;
  bit divider_sure;
  int divider_low_edges;
  realtime rst_change_time;
  bit half_first_cycle;
  bit qtr_edge_now;
  realtime qtr_times[$];
  int dfi_since_release;

  initial begin
    dfi_edge_time = -1.0;
    rst_change_time = -2.0;
    divider_sure = 0;
    divider_low_edges = 0;
    half_first_cycle = 0;
    qtr_edge_now = 0;
    dfi_since_release = 0;
  end

  always @(rst_n)
    rst_change_time = $realtime;

  always @(negedge ck_dfi)
    divider_cycle();

  function automatic void divider_cycle();
    bit ambiguous;
    if (dfi_edge_time < 0.0)
      return;
    ambiguous = (rst_change_time == dfi_edge_time);
    dfi_since_release = (rst_at_edge === 1'b1) ? dfi_since_release + 1 : 0;
    half_first_cycle = divider_sync[1] & ~divider_count[0];
    qtr_edge_now = divider_sync[1] & (divider_count == 2'd0);
    divider_count = divider_sync[1] ? divider_count + 2'd1 : 2'd0;
    divider_sync = {divider_sync[0], rst_at_edge};

    // Two clean low samples clear the synchronizer, and the count is held at 0 behind it.
    divider_low_edges = (!ambiguous && rst_at_edge === 1'b0) ? divider_low_edges + 1 : 0;
    if (ambiguous)
      divider_sure = 0;
    else if (divider_low_edges >= 2)
      divider_sure = 1;
    if (!divider_sure) begin
      half_first_cycle = 0;
      qtr_edge_now = 0;
      qtr_times.delete();
    end else if (qtr_edge_now) begin
      qtr_times.push_back(dfi_edge_time);
      if (qtr_times.size() > 64)
        void'(qtr_times.pop_front());
    end
  endfunction

  // Engine commands, in the ck_dfi cycle after each ck_half edge
  always @(negedge ck_dfi)
    if (models_on && divider_sure && dfi_since_release > 0)
      for (int c = 0; c < CHANNELS; c++)
        if (in_test[c] && bypass_check[c] == CHECK_OFF && !half_first_cycle)
          for (int pc = 0; pc < 2; pc++)
            if (phy_row[c][CMD_BITS*pc + CMD_BITS - 1 -: 3] != 3'd0 || phy_col[c][CMD_BITS*pc + CMD_BITS - 1 -: 3] != 3'd0)
              bench_fail($sformatf("channel %0d pc %0d: engine command outside the first ck_dfi cycle of a ck_half cycle",
                                   c, pc));

  // Configuration side release
  localparam int CFG_READY_EDGE = 6;

  int cfg_since_release;
  int cfg_release_slack;
  realtime cfg_change_time;

  initial begin
    cfg_since_release = 0;
    cfg_release_slack = 0;
    cfg_edge_time = -1.0;
    cfg_change_time = -2.0;
  end

  always @(rst_n or cfg_rst_n)
    cfg_change_time = $realtime;

  always @(negedge ck_cfg) begin
    if (cfg_edge_time >= 0.0) begin
      if (cfg_released_at_edge !== 1'b1) begin
        cfg_since_release = 0;
        cfg_release_slack = (cfg_change_time == cfg_edge_time && rst_n && cfg_rst_n) ? -1 : 0;
      end else begin
        if (cfg_since_release == 0 && cfg_change_time == cfg_edge_time)
          cfg_release_slack = 1;
        cfg_since_release++;
        if (cfg_since_release < CFG_READY_EDGE + cfg_release_slack && cfg_since_release < CFG_READY_EDGE
            && (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0))
          bench_fail($sformatf("cfg_in_ready %b cfg_out_valid %b %0d ck_cfg edges after the resets rose", cfg_in_ready,
                               cfg_out_valid, cfg_since_release));
        if (cfg_since_release == CFG_READY_EDGE + (cfg_release_slack > 0 ? 1 : 0) && cfg_in_ready !== 1'b1)
          bench_fail($sformatf("cfg_in_ready %b %0d ck_cfg edges after the resets rose", cfg_in_ready, cfg_since_release));
      end
    end
  end

  // Response timing
  // A one-word READ or a bad op sent to an idle endpoint is answered a fixed number of ck_qtr edges after
  // its header moved, and the status word then passes the two ck_cfg flops of the response FIFO. Edges of
  // the two clocks in one time step would make the order a race, so such packets are not timed.
  realtime timed_header_at;
  int timed_qtr_edges;
  bit timed_armed;

  initial
    timed_armed = 0;

  function automatic void time_header(input logic [31:0] word, input bit alone);
    timed_armed = 0;
    if (!alone || !divider_sure || cfg_out_valid !== 1'b0 || responses.size() != 0 || dfi_since_release < 160
        || cfg_since_release < 16)
      return;
    if (word[31:28] == OP_READ && word[27:24] == 4'd0)
      timed_qtr_edges = 5;
    else if (!(word[31:28] inside {OP_WRITE, OP_READ}))
      timed_qtr_edges = 4;
    else
      return;
    timed_header_at = cfg_edge_time;
    timed_armed = 1;
  endfunction

  // An edge in the same time step as the event may fall on either side of it.
  function automatic realtime nth_after(input realtime times[$], input realtime after, input int n, input bit same);
    int found;
    found = 0;
    foreach (times[i])
      if (times[i] > after || (same && times[i] == after)) begin
        found++;
        if (found == n)
          return times[i];
      end
    return -1.0;
  endfunction

  always @(negedge ck_cfg)
    if (timed_armed && (!rst_n || !cfg_rst_n || !divider_sure))
      timed_armed = 0;
    else if (timed_armed && cfg_out_valid === 1'b1) begin
      bit allowed;
      realtime pushed;
      timed_armed = 0;
      allowed = 0;
      for (int same_qtr = 0; same_qtr < 2; same_qtr++)
        for (int same_cfg = 0; same_cfg < 2; same_cfg++) begin
          pushed = nth_after(qtr_times, timed_header_at, timed_qtr_edges, 1'(same_qtr));
          if (pushed >= 0.0 && nth_after(cfg_times, pushed, 2, 1'(same_cfg)) == cfg_edge_time)
            allowed = 1;
        end
      if (!allowed)
        bench_fail($sformatf("status word on cfg_out at %0t for a header at %0t, expected on the second ck_cfg edge after ck_qtr edge %0d (%0t)",
                             cfg_edge_time, timed_header_at, timed_qtr_edges,
                             nth_after(qtr_times, timed_header_at, timed_qtr_edges, 0)));
    end

  // Configuration stream
  logic [31:0] responses[$];
  bit out_ready_random;
  bit out_ready_low;

  initial begin
    out_ready_random = 0;
    out_ready_low = 0;
    out_valid_last = 1'b0;
    in_ready_last = 1'b0;
    cfg_reset_edges = 0;
    errors = 0;
  end

  int cfg_reset_edges;
  logic out_valid_last;
  logic [31:0] out_data_last;
  logic in_ready_last;

  always @(negedge ck_cfg) begin
    if (!cfg_rst_n || !rst_n)
      cfg_reset_edges++;
    else
      cfg_reset_edges = 0;
    if (cfg_reset_edges > 3 && (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0))
      bench_fail($sformatf("cfg_in_ready %b cfg_out_valid %b in reset", cfg_in_ready, cfg_out_valid));
    // a word moved at the last rising edge if valid was high in the cycle before it
    if (cfg_rst_n && rst_n && out_valid_last === 1'b1 && cfg_out_ready)
      responses.push_back(out_data_last);
    out_valid_last = cfg_out_valid;
    out_data_last = cfg_out_data;
    cfg_out_ready <= out_ready_low ? 1'b0 : out_ready_random ? 1'($urandom) : 1'b1;
  end

  // The words go out from an always block, so that a word counts as sent only in the cycle it moved.
  logic [31:0] send_queue[$];
  int words_sent;

  bit single_header;

  initial begin
    words_sent = 0;
    single_header = 0;
  end

  always @(negedge ck_cfg) begin
    if (cfg_in_valid === 1'b1 && in_ready_last === 1'b1 && send_queue.size() != 0) begin
      time_header(send_queue[0], send_queue.size() == 1 && single_header);
      single_header = 0;
      void'(send_queue.pop_front());
      words_sent++;
    end
    in_ready_last = cfg_in_ready;
    if (!cfg_rst_n || !rst_n)
      send_queue.delete();
    cfg_in_valid <= send_queue.size() != 0;
    cfg_in_data <= (send_queue.size() != 0) ? send_queue[0] : '0;
  end

  task automatic send_words(input logic [31:0] words[$]);
    int target;
    int waited;
    target = words_sent + words.size();
    foreach (words[i])
      send_queue.push_back(words[i]);
    waited = 0;
    while (words_sent < target && waited < 20000) begin
      @(negedge ck_cfg);
      waited++;
    end
    if (words_sent < target)
      bench_fail("cfg_in_ready stayed low");
  endtask

  task automatic take_words(input int count, output logic [31:0] words[$]);
    int waited;
    words.delete();
    waited = 0;
    while (responses.size() < count && waited < 20000) begin
      @(negedge ck_cfg);
      waited++;
    end
    if (responses.size() < count)
      bench_fail($sformatf("%0d response words missing", count - responses.size()));
    while (words.size() < count && responses.size() != 0)
      words.push_back(responses.pop_front());
  endtask

  // One packet: the header, its data words and the whole response
  task automatic packet(input logic [3:0] op, input logic [23:0] address, input int length,
                        input logic [31:0] data[$], output logic [3:0] code, output logic [31:0] read_data[$]);
    logic [31:0] words[$];
    logic [31:0] status[$];
    words.push_back({op, 4'(length - 1), address});
    single_header = (op != OP_WRITE) && send_queue.size() == 0;
    if (op == OP_WRITE)
      foreach (data[i])
        words.push_back(data[i]);
    send_words(words);
    take_words(1, status);
    code = 4'hf;
    read_data.delete();
    if (status.size() == 0)
      return;
    if (status[0][31:28] !== 4'ha || status[0][27:24] !== op || status[0][23:4] !== '0)
      bench_fail($sformatf("status word %08h for op %0d at %06h", status[0], op, address));
    code = status[0][3:0];
    if (op == OP_READ && code == CODE_OK)
      take_words(length, read_data);
    repeat ($urandom_range(2, 0))
      @(negedge ck_cfg);
    if (responses.size() != 0)
      bench_fail($sformatf("%0d stale response words after a packet to %06h", responses.size(), address));
  endtask

  task automatic top_write(input logic [23:0] address, input logic [31:0] data, input logic [3:0] expected = CODE_OK);
    logic [3:0] code;
    logic [31:0] none[$];
    packet(OP_WRITE, address, 1, '{data}, code, none);
    if (code !== expected)
      bench_fail($sformatf("write of %06h answered %0d, expected %0d", address, code, expected));
  endtask

  task automatic top_read(input logic [23:0] address, output logic [31:0] data, input logic [3:0] expected = CODE_OK);
    logic [3:0] code;
    logic [31:0] words[$];
    packet(OP_READ, address, 1, '{}, code, words);
    if (code !== expected)
      bench_fail($sformatf("read of %06h answered %0d, expected %0d", address, code, expected));
    data = (words.size() != 0) ? words[0] : 'x;
  endtask

  // Channel registers through the broadcast bus
  task automatic chan_write(input int c, input logic [7:0] address, input logic [31:0] data);
    top_write(ADDR_CHANNEL + 24'(256 * c) + 24'(address), data);
    note_register(c, address, data);
  endtask

  task automatic chan_read(input int c, input logic [7:0] address, output logic [31:0] data);
    top_read(ADDR_CHANNEL + 24'(256 * c) + 24'(address), data);
  endtask

  function automatic void note_register(input int c, input logic [7:0] address, input logic [31:0] data);
    case (address)
      REG_ROW_RANGE: begin
        cfg[c].row_lo = data[14:0];
        cfg[c].row_hi = data[30:16];
      end
      REG_COL_RANGE: begin
        cfg[c].col_lo = data[5:0];
        cfg[c].col_hi = data[13:8];
      end
      REG_BANK_RANGE: begin
        cfg[c].bank_lo = data[3:0];
        cfg[c].bank_hi = data[7:4];
        cfg[c].sid_lo = data[9:8];
        cfg[c].sid_hi = data[11:10];
      end
      REG_TIMING0: {cfg[c].t_rc, cfg[c].t_ras, cfg[c].t_rp, cfg[c].t_rcd} = data;
      REG_TIMING1: {cfg[c].t_faw, cfg[c].t_rrd, cfg[c].t_rtp, cfg[c].t_wr} = data;
      REG_TIMING2: {cfg[c].t_wtr_l, cfg[c].t_wtr_s, cfg[c].t_ccd_l, cfg[c].t_ccd_s} = data;
      REG_TIMING3: {cfg[c].write_latency, cfg[c].read_latency, cfg[c].t_rtw} = data[23:0];
      REG_REFRESH: begin
        cfg[c].t_refi = data[15:0];
        cfg[c].t_rfc = data[25:16];
        cfg[c].refresh_enable = data[31];
      end
      REG_PRBS_SEED: cfg[c].prbs_seed = data;
      REG_GEOMETRY: begin
        cfg[c].row_bits = data[3:0];
        cfg[c].col_bits = data[6:4];
      end
      REG_CLEAR: begin
        if (data[0])
          for (int e = 0; e < ENGINES; e++)
            results[c * ENGINES + e].clear_map();
        if (data[2])
          for (int e = 0; e < ENGINES; e++)
            results[c * ENGINES + e].clear_counters();
        if (data[3])
          for (int ch = 0; ch < CHANNELS; ch++)
            for (int pc = 0; pc < 2; pc++)
              track[ch][pc].clear();
      end
      default: ;
    endcase
    if (address == REG_ROW_RANGE || address == REG_COL_RANGE || address == REG_BANK_RANGE)
      for (int ch = 0; ch < CHANNELS; ch++)
        for (int pc = 0; pc < 2; pc++)
          track[ch][pc].note_range_write();
    for (int pc = 0; pc < 2; pc++) begin
      memory[c][pc].cfg = cfg[c];
      source[c][pc].cfg = cfg[c];
    end
  endfunction

  task automatic set_box(input int c, input int row_lo, input int row_hi, input int col_lo, input int col_hi,
                         input int bank_lo, input int bank_hi, input int sid_lo, input int sid_hi);
    chan_write(c, REG_ROW_RANGE, {1'b0, 15'(row_hi), 1'b0, 15'(row_lo)});
    chan_write(c, REG_COL_RANGE, {18'd0, 6'(col_hi), 2'd0, 6'(col_lo)});
    chan_write(c, REG_BANK_RANGE, {20'd0, 2'(sid_hi), 2'(sid_lo), 4'(bank_hi), 4'(bank_lo)});
  endtask

  task automatic set_box_all(input int row_lo, input int row_hi, input int col_lo, input int col_hi,
                             input int bank_lo, input int bank_hi, input int sid_lo, input int sid_hi);
    for (int c = 0; c < CHANNELS; c++)
      set_box(c, row_lo, row_hi, col_lo, col_hi, bank_lo, bank_hi, sid_lo, sid_hi);
  endtask

  task automatic wait_status(input int c, input int bit_index, input logic value, input int limit, input string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      chan_read(c, REG_STATUS, status);
      if (status[bit_index] === value)
        return;
    end
    bench_fail($sformatf("channel %0d timed out waiting for %s", c, what));
  endtask

  task automatic set_mode(input int c, input bit test);
    chan_write(c, REG_MODE, test ? 32'h7 : 32'h6);
    wait_status(c, 0, test, 200, test ? "test_active" : "test_active to fall");
    in_test[c] = test;
  endtask

  // Sequencer runs
  element_t program_elements[$];
  access_t planned [CHANNELS][2][$];
  logic last_tag;
  longint run_started;
  longint run_ended;

  function automatic void expect_program(input bit participates [CHANNELS]);
    access_t accesses[$];
    for (int c = 0; c < CHANNELS; c++)
      for (int pc = 0; pc < 2; pc++) begin
        memory[c][pc].disarm_stream();
        memory[c][pc].element_first.delete();
        memory[c][pc].element_last.delete();
        planned[c][pc].delete();
      end
    foreach (program_elements[i])
      for (int c = 0; c < CHANNELS; c++)
        if (participates[c])
          for (int pc = 0; pc < 2; pc++) begin
            element_model::build(program_elements[i], cfg[c], pc, 8'(i), track[c][pc], accesses);
            memory[c][pc].expect_accesses(accesses);
            foreach (accesses[j])
              planned[c][pc].push_back(accesses[j]);
          end
    for (int c = 0; c < CHANNELS; c++)
      if (participates[c])
        for (int pc = 0; pc < 2; pc++)
          memory[c][pc].arm_stream(results[c * ENGINES + engine_of_pc(pc)]);
    last_tag ^= 1'(program_elements.size());
  endfunction

  task automatic load_program(input logic [63:0] words[$]);
    for (int i = 0; i < words.size(); i += 8) begin
      logic [31:0] data[$];
      logic [3:0] code;
      logic [31:0] none[$];
      for (int j = i; j < i + 8 && j < words.size(); j++) begin
        data.push_back(words[j][31:0]);
        data.push_back(words[j][63:32]);
      end
      packet(OP_WRITE, ADDR_UCODE + 24'(2 * i), data.size(), data, code, none);
      if (code !== CODE_OK)
        bench_fail($sformatf("microcode write at %0d answered %0d", i, code));
    end
  endtask

  task automatic start_run();
    top_write(ADDR_UCODE_START, 32'h0);
    top_write(ADDR_CTRL, 32'h1);
    run_started = now;
  endtask

  task automatic wait_run(output logic [31:0] status, input int limit = 4000);
    for (int i = 0; i < limit; i++) begin
      top_read(ADDR_TOP_STATUS, status);
      if (status[0] === 1'b0 && (status[1] === 1'b1 || status[2] === 1'b1))
        break;
      if (i == limit - 1)
        bench_fail($sformatf("sequencer still busy, TOP_STATUS %08h", status));
    end
    run_ended = now;
  endtask

  task automatic start_and_wait(output logic [31:0] status, input int limit = 4000);
    start_run();
    wait_run(status, limit);
  endtask

  // Elements of a run on the participating channels, then the model's and the log's checks
  task automatic run_program(input bit participates [CHANNELS], input int log_limit = 256);
    logic [63:0] words[$];
    logic [31:0] status;
    foreach (program_elements[i])
      words.push_back(element_word(4'(INS_ELEMENT), program_elements[i]));
    words.push_back('0);
    expect_program(participates);
    load_program(words);
    start_and_wait(status);
    if (status[2] !== 1'b0)
      bench_fail($sformatf("illegal instruction at %0d in a legal program", status[10:3]));
    check_run_end(participates);
    check_logs(log_limit);
  endtask

  // A channel left out of the run may still be carrying controller traffic in bypass.
  task automatic check_run_end(input bit participates [CHANNELS]);
    for (int c = 0; c < CHANNELS; c++)
      for (int pc = 0; pc < 2; pc++) begin
        if (memory[c][pc].expected.size() != 0)
          bench_fail($sformatf("channel %0d pc %0d: %0d accesses not issued when the run ended", c, pc,
                               memory[c][pc].expected.size()));
        if (participates[c] && !memory[c][pc].idle())
          bench_fail($sformatf("channel %0d pc %0d: data phases in flight when the run ended", c, pc));
        memory[c][pc].disarm_stream();
        memory[c][pc].disarm_refresh();
      end

    // every element ends on every channel before the next one starts anywhere
    for (int i = 1; i < program_elements.size(); i++) begin
      longint last_end;
      longint next_start;
      last_end = -1;
      next_start = -1;
      for (int c = 0; c < CHANNELS; c++)
        for (int pc = 0; pc < 2; pc++) begin
          if (memory[c][pc].element_last.exists(i - 1) && memory[c][pc].element_last[i - 1] > last_end)
            last_end = memory[c][pc].element_last[i - 1];
          if (memory[c][pc].element_first.exists(i)
              && (next_start < 0 || memory[c][pc].element_first[i] < next_start))
            next_start = memory[c][pc].element_first[i];
        end
      if (last_end >= 0 && next_start >= 0 && next_start <= last_end)
        bench_fail($sformatf("element %0d started in cycle %0d before element %0d ended in cycle %0d", i,
                             next_start, i - 1, last_end));
    end
  endtask

  record_t logged [CHANNELS][$];

  // Log counts, then up to limit records of each channel against the model, in engine order. With one
  // engine the log keeps the model's order, so the last stored record is read as well and the model stands
  // in for the records between, which lane classing needs. With two engines only the first limit are known.
  task automatic check_logs(input int limit);
    logic [31:0] value;
    for (int c = 0; c < CHANNELS; c++) begin
      int total;
      int stored;
      logged[c].delete();
      total = 0;
      for (int e = 0; e < ENGINES; e++)
        total += results[c * ENGINES + e].expected.size();
      top_read(ADDR_LOG_COUNT + 24'(c), value);
      stored = (total > 256) ? 256 : total;
      $display("channel %0d: %0d records expected, LOG_COUNT %08h", c, total, value);
      if (value[8:0] !== 9'(stored) || value[31:16] !== 16'(total - stored))
        bench_fail($sformatf("channel %0d LOG_COUNT %08h, expected %0d stored and %0d discarded", c, value, stored,
                             total - stored));
      for (int r = 0; r < stored; r++) begin
        logic [3:0] code;
        logic [31:0] words[$];
        record_t record;
        if (r >= limit && (ENGINES != 1 || r != stored - 1)) begin
          engine_checker model_results;
          if (ENGINES != 1)
            break;
          model_results = results[c * ENGINES];
          logged[c].push_back(model_results.expected[0]);
          void'(model_results.expected.pop_front());
          continue;
        end
        packet(OP_READ, ADDR_LOG + 24'(4096 * c + 8 * r), 6, '{}, code, words);
        if (code !== CODE_OK || words.size() != 6) begin
          bench_fail($sformatf("log read of channel %0d record %0d answered %0d", c, r, code));
          break;
        end
        record = record_t'({words[5], words[4], words[3], words[2], words[1], words[0]});
        logged[c].push_back(record);
        check_record(c, record);
      end
      for (int e = 0; e < ENGINES; e++)
        results[c * ENGINES + e].expected.delete();
    end
  endtask

  // The queue is popped through a local handle. Popping it through an indexed element of results made the
  // simulator pop an empty copy and write that back, which emptied the whole queue.
  function automatic void check_record(input int c, input record_t record);
    int engine;
    engine_checker engine_results;
    engine = int'(record.engine);
    if (engine >= ENGINES) begin
      bench_fail($sformatf("channel %0d: record not expected: %s", c, record_text(record)));
      return;
    end
    engine_results = results[c * ENGINES + engine];
    if (engine_results.expected.size() == 0) begin
      bench_fail($sformatf("channel %0d: record not expected: %s", c, record_text(record)));
      return;
    end
    if (record !== engine_results.expected[0])
      bench_fail($sformatf("channel %0d record\n  got      %s\n  expected %s", c, record_text(record),
                           record_text(engine_results.expected[0])));
    void'(engine_results.expected.pop_front());
  endfunction

  // Fail map words in packets of up to 16 channel registers
  task automatic check_maps(input int c);
    for (int e = 0; e < ENGINES; e++)
      for (int first = 0; first < MAP_WORDS * PCS_PER_ENGINE; first += 16) begin
        logic [3:0] code;
        logic [31:0] words[$];
        int count;
        count = MAP_WORDS * PCS_PER_ENGINE - first;
        if (count > 16)
          count = 16;
        packet(OP_READ, ADDR_CHANNEL + 24'(256 * c) + 24'(REG_FAILMAP + 16 * e + first), count, '{}, code, words);
        if (code !== CODE_OK || words.size() != count) begin
          bench_fail($sformatf("channel %0d fail map read at word %0d answered %0d", c, first, code));
          continue;
        end
        for (int w = first; w < first + count; w++) begin
          logic [31:0] expected;
          expected = '0;
          for (int b = 0; b < 32; b++)
            if (32 * w + b < MAP_BITS * PCS_PER_ENGINE)
              expected[b] = results[c * ENGINES + e].map[32 * w + b];
          if (words[w - first] !== expected)
            bench_fail($sformatf("channel %0d fail map engine %0d word %0d: %08h, expected %08h", c, e, w,
                                 words[w - first], expected));
        end
      end
  endtask

  // Lane analysis against the model's classes, from the model's maps and the records in the log
  task automatic check_lane_classes();
    logic [31:0] status;
    top_write(ADDR_CTRL, 32'h4);
    for (int i = 0; i < 4000; i++) begin
      top_read(ADDR_TOP_STATUS, status);
      if (status[11] === 1'b0 && status[12] === 1'b1)
        break;
      if (i == 3999)
        bench_fail($sformatf("lane analysis not done, TOP_STATUS %08h", status));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      logic [1:0] classes [SIDS][LANES];
      logic [MAP_BITS*PCS_PER_ENGINE-1:0] maps [ENGINES];
      logic [31:0] words[$];
      logic [3:0] code;
      for (int e = 0; e < ENGINES; e++)
        maps[e] = results[c * ENGINES + e].map;
      lane_classifier::classify(maps, logged[c], 8, classes);
      packet(OP_READ, ADDR_LANE_CLASS + 24'(32 * c), 16, '{}, code, words);
      begin
        logic [31:0] more[$];
        packet(OP_READ, ADDR_LANE_CLASS + 24'(32 * c + 16), 2, '{}, code, more);
        foreach (more[i])
          words.push_back(more[i]);
      end
      if (words.size() != 18) begin
        bench_fail($sformatf("channel %0d: LANE_CLASS read gave %0d words", c, words.size()));
        continue;
      end
      for (int s = 0; s < SIDS; s++)
        for (int lane = 0; lane < LANES; lane++) begin
          int entry;
          logic [1:0] got;
          entry = s * LANES + lane;
          got = words[entry / 16][2 * (entry % 16) +: 2];
          if (got !== classes[s][lane])
            bench_fail($sformatf("channel %0d sid %0d lane %0d: class %0d, expected %0d", c, s, lane, got,
                                 classes[s][lane]));
          else if (got != 0)
            $display("channel %0d sid %0d lane %0d: class %0d", c, s, lane, got);
        end
    end
  endtask

  task automatic wait_dfi(input int count);
    repeat (count)
      @(negedge ck_dfi);
  endtask

  task automatic wait_sources_idle(input int limit);
    for (int i = 0; i < limit; i++) begin
      bit busy;
      busy = 0;
      for (int c = 0; c < CHANNELS; c++)
        for (int pc = 0; pc < 2; pc++)
          if (source[c][pc].busy(now) || !memory[c][pc].idle())
            busy = 1;
      if (!busy)
        return;
      @(negedge ck_dfi);
    end
    bench_fail("controller traffic did not drain");
  endtask

  function automatic void reset_models();
    last_tag = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      cfg[c] = default_cfg();
      in_test[c] = 0;
      for (int pc = 0; pc < 2; pc++) begin
        track[c][pc].clear();
        memory[c][pc].cfg = cfg[c];
        source[c][pc].cfg = cfg[c];
      end
      for (int e = 0; e < ENGINES; e++) begin
        results[c * ENGINES + e].clear_map();
        results[c * ENGINES + e].clear_counters();
        results[c * ENGINES + e].expected.delete();
      end
    end
  endfunction

  function automatic void march_c_minus(input background_e background, input order_e order);
    program_elements.delete();
    program_elements.push_back(make_element(order, 1'b0, background, 1, op_write(0)));
    program_elements.push_back(make_element(order, 1'b0, background, 2, op_read(0), op_write(1)));
    program_elements.push_back(make_element(order, 1'b0, background, 2, op_read(1), op_write(0)));
    program_elements.push_back(make_element(order, 1'b1, background, 2, op_read(0), op_write(1)));
    program_elements.push_back(make_element(order, 1'b1, background, 2, op_read(1), op_write(0)));
    program_elements.push_back(make_element(order, 1'b0, background, 1, op_read(0)));
  endfunction

  function automatic void all_channels(output bit participates [CHANNELS]);
    for (int c = 0; c < CHANNELS; c++)
      participates[c] = 1;
  endfunction

  task automatic all_into_test();
    for (int c = 0; c < CHANNELS; c++)
      if (!in_test[c])
        set_mode(c, 1);
  endtask

  // A microcode WRITE to all channels, noted in the model when the program is built
  function automatic logic [63:0] write_all_word(input logic [7:0] address, input logic [31:0] data);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'(INS_WRITE);
    word[57] = 1'b1;
    word[47:40] = address;
    word[31:0] = data;
    for (int c = 0; c < CHANNELS; c++)
      note_register(c, address, data);
    return word;
  endfunction

  // Runs
  task automatic run_workload();
    bit everyone [CHANNELS];
    int gap;
    all_channels(everyone);

    // one row with most of the upper row bits set
    set_box_all('h5a5a, 'h5a5a, 0, 63, 0, 15, 0, 0);
    all_into_test();
    for (int c = 0; c < CHANNELS; c++)
      for (int pc = 0; pc < 2; pc++)
        memory[c][pc].keep_column_log = 1;
    program_elements.delete();
    program_elements.push_back(make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 1, op_write(0)));
    program_elements.push_back(make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 1, op_read(0)));
    run_program(everyone);
    gap = 0;
    for (int c = 0; c < CHANNELS; c++)
      for (int pc = 0; pc < 2; pc++) begin
        int pc_gap;
        pc_gap = column_gap(memory[c][pc].column_log, memory[c][pc].row_command_log, 0, now);
        if (pc_gap > gap)
          gap = pc_gap;
      end
    $display("FIGURE column_gap_cycles %0d", gap);
  endtask

  // The log's acceptance cannot be seen at the top's ports. Once the fail FIFOs and tag queues are full, each
  // accepted record lets its engine issue one more read, so the gaps between a channel's reads at the PHY pins
  // in that stretch, in ck_qtr cycles, bound the log's gaps from above.
  task automatic run_log_rate();
    bit everyone [CHANNELS];
    int gap_dfi;
    all_channels(everyone);
    set_box_all(0, 0, 0, 7, 0, 15, 0, 0);
    all_into_test();
    for (int c = 0; c < CHANNELS; c++)
      for (int pc = 0; pc < 2; pc++) begin
        memory[c][pc].set_lane_fault(3 + 9 * c, LANE_STUCK1);
        memory[c][pc].keep_column_log = 1;
      end
    program_elements.delete();
    program_elements.push_back(make_element(ORDER_BANK_FAST, 1'b0, BG_SOLID, 1, op_write(0)));
    program_elements.push_back(make_element(ORDER_BANK_FAST, 1'b0, BG_SOLID, 1, op_read(0)));
    run_program(everyone, 8);
    gap_dfi = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      longint reads[$];
      longint rows[$];
      for (int pc = 0; pc < 2; pc++) begin
        foreach (memory[c][pc].column_log[i])
          if (!memory[c][pc].column_log[i].write)
            reads.push_back(memory[c][pc].column_log[i].at);
        foreach (memory[c][pc].row_command_log[i])
          rows.push_back(memory[c][pc].row_command_log[i]);
      end
      reads.sort();
      rows.sort();
      for (int i = 2 * (32 + 8) + 8; i < reads.size(); i++) begin
        bit row_between;
        row_between = 0;
        foreach (rows[j])
          if (rows[j] > reads[i-1] && rows[j] < reads[i])
            row_between = 1;
        if (!row_between && reads[i] - reads[i-1] > gap_dfi)
          gap_dfi = int'(reads[i] - reads[i-1]);
      end
    end
    $display("longest gap between paced reads of one channel: %0d ck_dfi cycles", gap_dfi);
    $display("FIGURE log_gap_cycles %0d", (gap_dfi + 3) / 4);
  endtask

  task automatic run_bypass();
    for (int c = 0; c < CHANNELS; c++) begin
      bypass_check[c] = CHECK_STRICT;
      for (int pc = 0; pc < 2; pc++)
        source[c][pc].start(now);
    end
    for (int c = 0; c < CHANNELS; c++)
      while (source[c][0].transactions < 6 || source[c][1].transactions < 6)
        @(negedge ck_dfi);
    for (int c = 0; c < CHANNELS; c++)
      for (int pc = 0; pc < 2; pc++)
        source[c][pc].stop();
    wait_sources_idle(3000);
    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] value;
      for (int pc = 0; pc < 2; pc++)
        if (source[c][pc].reads_checked != 4 * source[c][pc].transactions)
          bench_fail($sformatf("channel %0d pc %0d: %0d of %0d controller reads returned", c, pc,
                               source[c][pc].reads_checked, 4 * source[c][pc].transactions));
      chan_read(c, REG_DROP_CMD, value);
      if (value !== 0)
        bench_fail($sformatf("channel %0d DROP_CMD %0d in bypass", c, value));
    end
  endtask

  // One March C- run: channel 0 fault-free, one stuck cell per pseudo-channel on the others, each in its
  // own place
  task automatic run_march_prbs();
    bit everyone [CHANNELS];
    mem_addr_t a;
    all_channels(everyone);
    set_box_all(0, 3, 0, 1, 0, 1, 0, 0);
    for (int c = 0; c < CHANNELS; c++)
      chan_write(c, REG_PRBS_SEED, $urandom);
    all_into_test();
    for (int c = 1; c < CHANNELS; c++) begin
      a = '{sid: 0, bank: BANK_BITS'(c % 2), row: ROW_BITS'(c), col: COL_BITS'(c % 2)};
      memory[c][0].add_stuck_cell(a, 5 + c, c, 1'b1);
      a = '{sid: 0, bank: 1, row: ROW_BITS'(3 - c), col: COL_BITS'((c + 1) % 2)};
      memory[c][1].add_stuck_cell(a, 32 + c, 7 - c, 1'b0);
    end
    march_c_minus(BG_PRBS, ORDER_ROW_FAST);
    run_program(everyone);
    for (int e = 0; e < ENGINES; e++)
      if (results[e].fails_seen != 0)
        bench_fail($sformatf("channel 0 engine %0d: fails on a fault-free memory", e));
    for (int c = 1; c < CHANNELS; c++)
      if (results[c * ENGINES].fails_seen == 0)
        bench_fail($sformatf("channel %0d: no stuck cell was seen", c));
    for (int c = 0; c < CHANNELS; c++)
      check_maps(c);

    // maps cleared in bypass, where the engine clocks are stopped
    for (int c = 0; c < CHANNELS; c++)
      set_mode(c, 0);
    for (int c = 0; c < CHANNELS; c++) begin
      chan_write(c, REG_CLEAR, 32'h1);
      check_maps(c);
    end
  endtask

  // Every read fails on the stuck lanes, so the 288 records of each channel overfill the log. Lane analysis
  // compares each failing record with the earlier ones, so its time grows with the log position of the
  // records it has to walk: the lane with stuck cells in eight rows sits at the front of the log.
  task automatic run_lanes();
    bit everyone [CHANNELS];
    mem_addr_t a;
    all_channels(everyone);
    set_box_all(0, 8, 4, 5, 0, 1, 0, 1);
    all_into_test();
    for (int c = 0; c < CHANNELS; c++) begin
      memory[c][0].set_lane_fault(7, LANE_STUCK0);
      memory[c][0].set_lane_fault(34, LANE_STUCK1);
      memory[c][0].set_lane_fault(31, LANE_STUCK1);
      memory[c][1].set_lane_fault(12 + c, LANE_STUCK1);
      memory[c][1].set_lane_fault(35, LANE_STUCK0);

      // A cell fault in stack ID 1, and a lane that fails in TSV_ROWS rows of stack ID 0, twice in some rows
      // so that the row count meets rows it has already counted.
      a = '{sid: 1, bank: 0, row: 2, col: 5};
      memory[c][0].add_stuck_cell(a, 20, 3, 1'b1);
      for (int row = 0; row < 8; row++) begin
        a = '{sid: 0, bank: 0, row: ROW_BITS'(row), col: 4};
        memory[c][0].add_stuck_cell(a, 24 + c, 0, 1'b1);
        if (row % 4 == 0) begin
          a.col = 5;
          memory[c][0].add_stuck_cell(a, 24 + c, 0, 1'b1);
        end
      end
    end
    program_elements.delete();
    program_elements.push_back(make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 1, op_write(0)));
    program_elements.push_back(make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 3, op_read(0), op_write(1), op_read(1)));
    run_program(everyone, (ENGINES == 1) ? 8 : 256);
    for (int c = 0; c < CHANNELS; c++)
      check_maps(c);
    check_lane_classes();

    // the model must see both outcomes of the log rule, or the run proves less than it should
    for (int c = 0; c < CHANNELS; c++) begin
      logic [1:0] classes [SIDS][LANES];
      logic [MAP_BITS*PCS_PER_ENGINE-1:0] maps [ENGINES];
      for (int e = 0; e < ENGINES; e++)
        maps[e] = results[c * ENGINES + e].map;
      lane_classifier::classify(maps, logged[c], 8, classes);
      if (classes[0][pc_lane(0, 24 + c)] != 2'd2 || classes[1][pc_lane(0, 20)] != 2'd1)
        bench_fail($sformatf("channel %0d: the lane scenario gives no TSV fault by rows or no cell fault", c));
    end
  endtask

  task automatic run_rejoin();
    bit participates [CHANNELS];
    logic [31:0] value;
    set_box_all(0, 1, 0, 3, 0, 1, 0, 0);
    for (int c = 0; c < CHANNELS - 1; c++)
      set_mode(c, 1);
    memory[3][1].set_lane_fault(9, LANE_STUCK1);
    source[3][1].lane_mask[9] = 1'b0;
    for (int c = 0; c < CHANNELS; c++)
      participates[c] = (c != 3);

    // channel 3 in bypass carries controller traffic meanwhile
    bypass_check[3] = CHECK_STRICT;
    for (int pc = 0; pc < 2; pc++)
      source[3][pc].start(now);
    march_c_minus(BG_CHECKER, ORDER_BANK_FAST);
    run_program(participates);
    for (int pc = 0; pc < 2; pc++)
      source[3][pc].stop();
    wait_sources_idle(3000);
    bypass_check[3] = CHECK_OFF;
    for (int pc = 0; pc < 2; pc++)
      if (source[3][pc].transactions == 0 || source[3][pc].reads_checked != 4 * source[3][pc].transactions)
        bench_fail($sformatf("channel 3 pc %0d: %0d of %0d controller reads returned during the run", pc,
                             source[3][pc].reads_checked, 4 * source[3][pc].transactions));
    chan_read(3, REG_STATUS, value);
    if (value[7 +: ENGINES] !== {ENGINES{last_tag}})
      bench_fail($sformatf("channel 3 in bypass: done tags %b, last tag sent %b", value[7 +: ENGINES], last_tag));

    // Back into test for the next run, in stack ID 3 and with a second failing lane on channel 3. Lane
    // analysis afterwards must keep each channel's classes apart.
    set_mode(3, 1);
    set_box_all(0, 1, 0, 3, 0, 1, 3, 3);
    memory[3][1].set_lane_fault(32, LANE_STUCK0);
    all_channels(participates);
    run_program(participates, 16);
    check_lane_classes();
  endtask

  task automatic run_illegal();
    bit everyone [CHANNELS];
    logic [63:0] words[$];
    logic [31:0] status;
    element_t prbs_up;
    element_t prbs_down;
    element_t solid_up;
    element_t changed;
    all_channels(everyone);
    set_box_all(0, 1, 0, 1, 0, 0, 0, 0);
    all_into_test();
    prbs_up = make_element(ORDER_ROW_FAST, 1'b0, BG_PRBS, 1, op_write(0));
    prbs_down = make_element(ORDER_ROW_FAST, 1'b1, BG_PRBS, 1, op_read(0));
    solid_up = make_element(ORDER_ROW_FAST, 1'b0, BG_SOLID, 1, op_write(0));

    for (int variant = 0; variant < 6; variant++) begin
      int legal;
      words.delete();
      program_elements.delete();
      program_elements.push_back(solid_up);
      program_elements.push_back(prbs_up);
      case (variant)
        0: begin
          changed = prbs_up;
          changed.butterfly = 1'b1;
          changed.op_count_m1 = 2'd1;
        end
        1: begin
          changed = prbs_down;
          changed.order = ORDER_COL_FAST;
        end
        2: begin
          changed = prbs_down;
          changed.complement = 1'b1;
        end
        default: changed = prbs_down;
      endcase
      legal = 2;
      foreach (program_elements[i])
        words.push_back(element_word(4'(INS_ELEMENT), program_elements[i]));
      if (variant == 3) begin
        logic [63:0] write_word;
        write_word = '0;
        write_word[63:60] = 4'(INS_WRITE);
        write_word[57] = 1'b1;
        write_word[47:40] = REG_ROW_RANGE;
        write_word[31:0] = cfg_register(cfg[0], REG_ROW_RANGE);
        words.push_back(write_word);
      end
      if (variant == 4) begin
        program_elements.delete();
        program_elements.push_back(solid_up);
        words.delete();
        words.push_back(element_word(4'(INS_ELEMENT), solid_up));
        legal = 1;
      end
      if (variant == 5)
        words.push_back({4'd9, 60'd0});
      else
        words.push_back(element_word(4'(INS_ELEMENT), changed));
      words.push_back('0);
      expect_program(everyone);
      load_program(words);
      start_and_wait(status);
      if (status[2] !== 1'b1 || status[10:3] !== 8'(words.size() - 2))
        bench_fail($sformatf("illegal case %0d: TOP_STATUS %08h, expected illegal at %0d", variant, status,
                             words.size() - 2));
      check_run_end(everyone);
      check_logs(0);
    end

    // A write of bit 3 to FAILMAP word 2, one address bit away from CLEAR, is ignored and leaves the chain whole.
    words.delete();
    program_elements.delete();
    program_elements.push_back(solid_up);
    program_elements.push_back(prbs_up);
    program_elements.push_back(prbs_down);
    words.push_back(element_word(4'(INS_ELEMENT), solid_up));
    words.push_back(element_word(4'(INS_ELEMENT), prbs_up));
    words.push_back(write_all_word(REG_FAILMAP + 8'd2, 32'hf));
    words.push_back(element_word(4'(INS_ELEMENT), prbs_down));
    words.push_back('0);
    expect_program(everyone);
    load_program(words);
    start_and_wait(status);
    if (status[1] !== 1'b1 || status[2] !== 1'b0)
      bench_fail($sformatf("PRBS chain across a FAILMAP write: TOP_STATUS %08h, expected done", status));
    check_run_end(everyone);
    check_logs(0);
    run_legal_instructions();
    run_abort();
  endtask

  // The other instructions: register writes to all channels, a loop over a butterfly element, and a pause with
  // refresh between elements. The loop runs its body twice, so the model sees it twice.
  task automatic run_legal_instructions();
    bit everyone [CHANNELS];
    logic [63:0] words[$];
    logic [63:0] loop_word;
    logic [63:0] pause_word;
    logic [31:0] status;
    element_t butterfly;
    all_channels(everyone);
    words.push_back(write_all_word(REG_ROW_RANGE, {1'b0, 15'd1, 1'b0, 15'd0}));
    words.push_back(write_all_word(REG_COL_RANGE, {18'd0, 6'd2, 2'd0, 6'd0}));
    words.push_back(write_all_word(REG_REFRESH, {1'b1, 5'd0, 10'd10, 16'd40}));
    butterfly = make_element(ORDER_ROW_FAST, 1'b0, BG_CHECKER, 3, op_write(1), op_read(0), op_write(0));
    butterfly.butterfly = 1'b1;
    program_elements.delete();
    program_elements.push_back(make_element(ORDER_ROW_FAST, 1'b0, BG_CHECKER, 1, op_write(0)));
    program_elements.push_back(butterfly);
    program_elements.push_back(butterfly);
    program_elements.push_back(make_element(ORDER_COL_FAST, 1'b1, BG_CHECKER, 1, op_read(0)));
    words.push_back(element_word(4'(INS_ELEMENT), program_elements[0]));
    words.push_back(element_word(4'(INS_ELEMENT), butterfly));
    words.push_back(write_all_word(REG_TIMING0, cfg_register(default_cfg(), REG_TIMING0)));
    loop_word = '0;
    loop_word[63:60] = 4'(INS_LOOP);
    loop_word[59:52] = 8'd4;
    loop_word[47:32] = 16'd1;
    words.push_back(loop_word);
    pause_word = '0;
    pause_word[63:60] = 4'(INS_PAUSE);
    pause_word[59] = 1'b1;
    pause_word[31:0] = 32'd200;
    words.push_back(pause_word);
    words.push_back(element_word(4'(INS_ELEMENT), program_elements[3]));
    words.push_back('0);
    for (int c = 0; c < CHANNELS; c++)
      for (int pc = 0; pc < 2; pc++)
        memory[c][pc].ref_log.delete();
    expect_program(everyone);
    load_program(words);
    start_and_wait(status);
    if (status[1] !== 1'b1 || status[2] !== 1'b0 || status[10:3] !== 8'(words.size() - 1))
      bench_fail($sformatf("loop and pause program: TOP_STATUS %08h, expected done at %0d", status, words.size() - 1));
    check_run_end(everyone);
    check_logs(0);
    for (int c = 0; c < CHANNELS; c++)
      for (int pc = 0; pc < 2; pc++)
        if (memory[c][pc].ref_log.size() < 2)
          bench_fail($sformatf("channel %0d pc %0d: %0d REF in a pause of 200 ck_qtr cycles at tREFI 40", c, pc,
                               memory[c][pc].ref_log.size()));
  endtask

  // Abort while an element runs: that element finishes, the next is never sent, and pc names the instruction
  // after the element. The element's 16 rows in one bank keep it running well past the abort.
  task automatic run_abort();
    bit everyone [CHANNELS];
    logic [63:0] words[$];
    logic [31:0] status;
    bit early;
    all_channels(everyone);
    set_box_all(0, 15, 0, 0, 0, 0, 0, 0);
    program_elements.delete();
    program_elements.push_back(make_element(ORDER_ROW_FAST, 1'b0, BG_SOLID, 1, op_write(1)));
    words.push_back(element_word(4'(INS_ELEMENT), program_elements[0]));
    words.push_back(element_word(4'(INS_ELEMENT), make_element(ORDER_ROW_FAST, 1'b0, BG_SOLID, 1, op_write(0))));
    words.push_back('0);
    expect_program(everyone);
    load_program(words);
    top_write(ADDR_UCODE_START, 32'h0);
    top_write(ADDR_CTRL, 32'h1);
    top_write(ADDR_CTRL, 32'h2);
    early = 0;
    for (int i = 0; i < 4000; i++) begin
      top_read(ADDR_TOP_STATUS, status);
      if (status[0] === 1'b0)
        break;
    end
    for (int c = 0; c < CHANNELS; c++)
      for (int pc = 0; pc < 2; pc++)
        if (memory[c][pc].expected.size() != 0)
          early = 1;
    if (early)
      bench_fail($sformatf("abort: the sequencer stopped (TOP_STATUS %08h) before the element it had sent finished",
                           status));
    if (status[2:0] !== 3'b000 || status[10:3] !== 8'd1)
      bench_fail($sformatf("abort: TOP_STATUS %08h, expected neither done nor illegal and pc 1", status));
    for (int i = 0; i < 3000; i++) begin
      bit pending;
      pending = 0;
      for (int c = 0; c < CHANNELS; c++)
        for (int pc = 0; pc < 2; pc++)
          if (memory[c][pc].expected.size() != 0 || !memory[c][pc].idle())
            pending = 1;
      if (!pending)
        break;
      @(negedge ck_dfi);
    end
    wait_dfi(200);
    check_run_end(everyone);
    check_logs(0);
  endtask

  task automatic run_turnaround();
    bit everyone [CHANNELS];
    bit refresh_between;
    int refi_values[4] = '{40, 53, 70, 91};
    all_channels(everyone);
    set_box_all(0, 0, 0, 15, 0, 0, 0, 0);
    all_into_test();
    for (int c = 0; c < CHANNELS; c++)
      for (int pc = 0; pc < 2; pc++)
        memory[c][pc].keep_column_log = 1;
    refresh_between = 0;
    foreach (refi_values[i]) begin
      element_t element;
      longint last_read;
      longint last_write;
      for (int c = 0; c < CHANNELS; c++) begin
        chan_write(c, REG_REFRESH, {1'b1, 5'd0, 10'd10, 16'(refi_values[i])});
        for (int pc = 0; pc < 2; pc++) begin
          memory[c][pc].column_log.delete();
          memory[c][pc].ref_log.delete();
        end
      end
      program_elements.delete();
      program_elements.push_back(make_element(ORDER_COL_FAST, 1'b0, BG_ROW_STRIPE, 1, op_write(0)));
      element = make_element(ORDER_COL_FAST, 1'b0, BG_ROW_STRIPE, 2, op_read(0), op_write(1));
      element.refresh = 1'b1;
      program_elements.push_back(element);
      element = make_element(ORDER_COL_FAST, 1'b0, BG_ROW_STRIPE, 1, op_write(0));
      element.refresh = 1'b1;
      program_elements.push_back(element);
      run_program(everyone);
      last_read = -1;
      last_write = -1;
      foreach (memory[0][0].column_log[j])
        if (memory[0][0].column_log[j].element != 1)
          continue;
        else if (memory[0][0].column_log[j].write)
          last_write = memory[0][0].column_log[j].at;
        else
          last_read = memory[0][0].column_log[j].at;
      foreach (memory[0][0].ref_log[j])
        if (memory[0][0].ref_log[j] > last_read && memory[0][0].ref_log[j] < last_write)
          refresh_between = 1;
      $display("tREFI %0d: %0d refreshes, refresh between last read and last write: %0d", refi_values[i],
               memory[0][0].ref_log.size(), refresh_between);
      for (int pc = 0; pc < 2; pc++) begin
        $display("channel 0 pc%0d: %0d REF, longest REF interval %0d cycles, bound %0d", pc,
                 memory[0][pc].ref_log.size(), memory[0][pc].refresh_interval_max,
                 memory[0][pc].cycles(refi_values[i]) + memory[0][pc].refresh_slack());
        if (memory[0][pc].ref_log.size() < 2)
          bench_fail($sformatf("channel 0 pc %0d: too few REF to check the interval", pc));
      end
      if (refresh_between)
        break;
    end
    if (!refresh_between)
      bench_fail("no refresh fell between the last read and the last write of an element");

    // Write-to-read turns inside each of the four bank groups, at a WL that puts the write data tap near the
    // end of its delay line
    set_box_all(0, 0, 0, 3, 0, 3, 0, 0);
    for (int c = 0; c < CHANNELS; c++)
      chan_write(c, REG_TIMING3, {8'd0, 8'd32, 8'd20, 8'd8});
    program_elements.delete();
    program_elements.push_back(make_element(ORDER_COL_FAST, 1'b0, BG_SOLID, 1, op_write(0)));
    program_elements.push_back(make_element(ORDER_COL_FAST, 1'b0, BG_SOLID, 2, op_read(0), op_write(1)));
    program_elements.push_back(make_element(ORDER_COL_FAST, 1'b1, BG_SOLID, 2, op_read(1), op_write(0)));
    run_program(everyone);
  endtask

  // Into test with controller reads outstanding. With an offset, the MODE write is sent that many cycles after
  // a transaction starts, which lands it between the RD and the rddata_en of the transaction's last read.
  // The engines' PREA at the hand-over must come no earlier than the drain time D after the last controller
  // command, both seen at the PHY, with D in ck_dfi cycles as the interface gives it.
  task automatic switch_attempt(input int c, input int offset);
    logic [31:0] value;
    int drain;
    int count;
    int write_rules [3];
    int other_rules [9];
    write_rules = '{int'(cfg[c].t_wr), int'(cfg[c].t_wtr_s), int'(cfg[c].t_wtr_l)};
    other_rules = '{int'(cfg[c].t_ras), int'(cfg[c].t_rc), int'(cfg[c].t_rrd), int'(cfg[c].t_faw), int'(cfg[c].t_rtp),
                    int'(cfg[c].t_ccd_s), int'(cfg[c].t_ccd_l), int'(cfg[c].t_rtw), int'(cfg[c].t_rfc)};
    drain = 0;
    foreach (write_rules[i])
      if (write_rules[i] > drain)
        drain = write_rules[i];
    drain = int'(cfg[c].write_latency) + 1 + 2 * drain;
    foreach (other_rules[i])
      if (2 * other_rules[i] > drain)
        drain = 2 * other_rules[i];
    last_forwarded_at[c] = -1;
    first_engine_at[c] = -1;
    first_dropped_at[c] = -1;
    reads_after_block[c] = 0;
    bypass_check[c] = CHECK_STRICT;
    for (int pc = 0; pc < 2; pc++)
      source[c][pc].start(now);
    while (source[c][0].transactions < 3)
      @(negedge ck_dfi);
    while (!(source[c][0].reads.size() != 0 && source[c][0].col_at.num() != 0))
      @(negedge ck_dfi);
    if (offset >= 0) begin
      count = source[c][0].transactions;
      while (source[c][0].transactions == count)
        @(negedge ck_dfi);
      wait_dfi(offset);
    end
    bypass_check[c] = CHECK_ACCOUNT;
    chan_write(c, REG_MODE, 32'h7);
    wait_dfi(60);
    for (int pc = 0; pc < 2; pc++)
      source[c][pc].stop();
    wait_status(c, 0, 1'b1, 200, "test_active");
    in_test[c] = 1;
    wait_sources_idle(3000);
    bypass_check[c] = CHECK_OFF;
    $display("channel %0d: last controller command in cycle %0d, engine PREA in cycle %0d, drain %0d cycles", c,
             last_forwarded_at[c], first_engine_at[c], drain);
    $display("channel %0d: first dropped command in cycle %0d, %0d rddata_en cycles passed after it", c,
             first_dropped_at[c], reads_after_block[c]);

    if (last_forwarded_at[c] < 0 || first_engine_at[c] < 0)
      bench_fail($sformatf("channel %0d: no controller command or no engine PREA seen around the switch", c));
    else if (first_engine_at[c] - last_forwarded_at[c] < drain)
      bench_fail($sformatf("channel %0d: engine PREA %0d cycles after the last controller command, drain is %0d", c,
                           first_engine_at[c] - last_forwarded_at[c], drain));
    chan_read(c, REG_DROP_CMD, value);
    if (value !== 32'(dropped_commands[c]))
      bench_fail($sformatf("channel %0d DROP_CMD %0d, %0d commands dropped", c, value, dropped_commands[c]));
    chan_read(c, REG_DROP_WR, value);
    if (value !== 32'(dropped_write_cycles[c]))
      bench_fail($sformatf("channel %0d DROP_WR %0d, %0d write data cycles dropped", c, value,
                           dropped_write_cycles[c]));
  endtask

  // The packet's latency moves the landing, so a few offsets are tried until one catches a read in flight.
  task automatic into_test_with_reads(input int c, input int offset);
    int offsets[10] = '{0, -12, 12, -24, 24, -6, 6, -18, 18, -30};
    if (offset < 0) begin
      switch_attempt(c, offset);
      return;
    end
    foreach (offsets[i]) begin
      if (i != 0)
        set_mode(c, 0);
      switch_attempt(c, offset + offsets[i]);
      if (reads_after_block[c] != 0)
        return;
    end
    bench_fail($sformatf("channel %0d: no switch caught a controller read between its RD and its rddata_en", c));
  endtask

  task automatic run_mode_switch();
    bit participates [CHANNELS];
    logic [31:0] value;
    for (int c = 0; c < CHANNELS; c++)
      participates[c] = (c == 1);

    // channels 2 and 3 first and back to bypass, then channel 1, which stays in test
    for (int c = 2; c < CHANNELS; c++) begin
      into_test_with_reads(c, 32);
      set_mode(c, 0);
    end
    into_test_with_reads(1, -1);

    // Refused while busy: an element on channel 1 alone. Its 32 row changes in one bank take about 1,500
    // cycles, several times the three packets that must arrive while it runs.
    set_box(1, 0, 15, 0, 0, 0, 0, 0, 0);
    program_elements.delete();
    program_elements.push_back(make_element(ORDER_ROW_FAST, 1'b0, BG_CHECKER, 1, op_write(1)));
    expect_program(participates);
    begin
      logic [63:0] words[$];
      words.push_back(element_word(4'(INS_ELEMENT), program_elements[0]));
      words.push_back('0);
      load_program(words);
    end
    top_write(ADDR_UCODE_START, 32'h0);
    top_write(ADDR_CTRL, 32'h1);
    top_write(ADDR_CHANNEL + 24'(256 + REG_MODE), 32'h6);
    chan_read(1, REG_STATUS, value);
    if (value[6] !== 1'b1)
      bench_fail($sformatf("mode write while busy not refused, STATUS %08h", value));
    chan_read(1, REG_MODE, value);
    if (value[0] !== 1'b1)
      bench_fail($sformatf("MODE %08h after a refused write", value));
    for (int i = 0; i < 4000; i++) begin
      top_read(ADDR_TOP_STATUS, value);
      if (value[0] === 1'b0)
        break;
    end
    check_run_end(participates);
    check_logs(0);

    // into bypass, then controller traffic at once
    set_mode(1, 0);
    bypass_check[1] = CHECK_STRICT;
    for (int pc = 0; pc < 2; pc++) begin
      source[1][pc].transactions = 0;
      source[1][pc].start(now);
    end
    while (source[1][0].transactions < 3 || source[1][1].transactions < 3)
      @(negedge ck_dfi);
    for (int pc = 0; pc < 2; pc++)
      source[1][pc].stop();
    wait_sources_idle(3000);
  endtask

  task automatic run_config();
    logic [31:0] value;
    logic [3:0] code;
    logic [31:0] words[$];
    logic [63:0] program_words[$];
    out_ready_random = 1;

    // reset values and read-write registers of the top
    top_read(ADDR_TSV_ROWS, value);
    if (value[7:0] !== 8'd8)
      bench_fail($sformatf("TSV_ROWS reset value %08h", value));
    top_read(ADDR_UCODE_START, value);
    if (value[7:0] !== 8'd0)
      bench_fail($sformatf("UCODE_START reset value %08h", value));
    top_write(ADDR_TSV_ROWS, 32'h5);
    top_read(ADDR_TSV_ROWS, value);
    if (value[7:0] !== 8'd5)
      bench_fail($sformatf("TSV_ROWS reads %08h after writing 5", value));
    top_write(ADDR_TSV_ROWS, 32'h8);
    top_read(ADDR_CTRL, value);
    if (value !== 0)
      bench_fail($sformatf("CTRL reads %08h", value));

    // microcode words back
    for (int i = 0; i < 12; i++)
      program_words.push_back({$urandom, $urandom});
    load_program(program_words);
    packet(OP_READ, ADDR_UCODE, 16, '{}, code, words);
    if (code !== CODE_OK || words.size() != 16)
      bench_fail($sformatf("microcode read answered %0d", code));
    else
      for (int i = 0; i < 8; i++)
        if ({words[2*i+1], words[2*i]} !== program_words[i])
          bench_fail($sformatf("microcode word %0d reads %h, written %h", i, {words[2*i+1], words[2*i]},
                               program_words[i]));

    // channel registers through the broadcast bus
    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] seed;
      seed = $urandom;
      chan_write(c, REG_ROW_RANGE, 32'h7a5a25a5);
      chan_write(c, REG_PRBS_SEED, seed);
      chan_read(c, REG_PRBS_SEED, value);
      if (value !== seed)
        bench_fail($sformatf("channel %0d PRBS_SEED %08h, written %08h", c, value, seed));
      chan_read(c, REG_ROW_RANGE, value);
      if (value !== 32'h7a5a25a5)
        bench_fail($sformatf("channel %0d ROW_RANGE %08h after another register write, written 7a5a25a5", c, value));
      chan_read(c, REG_MODE, value);
      if (value !== 32'h6)
        bench_fail($sformatf("channel %0d MODE reset value %08h", c, value));
      chan_read(c, REG_TIMING3, value);
      if (value !== cfg_register(default_cfg(), REG_TIMING3))
        bench_fail($sformatf("channel %0d TIMING3 %08h", c, value));
    end

    // bad addresses, bad op, read-only address
    top_read(24'h000040, value, CODE_BAD_ADDRESS);
    top_write(24'h030000, 32'h1, CODE_BAD_ADDRESS);
    top_write(ADDR_TOP_STATUS, 32'h1, CODE_BAD_ADDRESS);
    packet(OP_READ, ADDR_LANE_CLASS + 24'(16), 4, '{}, code, words);
    if (code !== CODE_BAD_ADDRESS)
      bench_fail($sformatf("LANE_CLASS read past word 17 answered %0d", code));

    // A start in a WRITE that runs on into TOP_STATUS is refused with the rest of the packet.
    packet(OP_WRITE, ADDR_CTRL, 3, '{32'h5, 32'h0, 32'h0}, code, words);
    if (code !== CODE_BAD_ADDRESS)
      bench_fail($sformatf("WRITE from CTRL into TOP_STATUS answered %0d", code));
    top_read(ADDR_TOP_STATUS, value);
    if (value[0] !== 1'b0 || value[11] !== 1'b0)
      bench_fail($sformatf("TOP_STATUS %08h after a refused start", value));
    packet(4'd5, 24'h000000, 1, '{}, code, words);
    if (code !== CODE_BAD_OP)
      bench_fail($sformatf("op 5 answered %0d", code));
    packet(4'd0, 24'h000003, 1, '{}, code, words);
    if (code !== CODE_BAD_OP)
      bench_fail($sformatf("op 0 answered %0d", code));
    top_read(ADDR_TSV_ROWS, value);
    if (value[7:0] !== 8'd8)
      bench_fail("the word after a bad op was not taken as a header");

    // busy answers while the sequencer runs, on an element of 16 rows in one bank
    set_box_all(0, 15, 0, 0, 0, 0, 0, 0);
    all_into_test();
    program_elements.delete();
    program_elements.push_back(make_element(ORDER_ROW_FAST, 1'b0, BG_SOLID, 1, op_write(0)));
    begin
      bit everyone [CHANNELS];
      logic [63:0] ucode[$];
      all_channels(everyone);
      expect_program(everyone);
      ucode.push_back(element_word(4'(INS_ELEMENT), program_elements[0]));
      ucode.push_back('0);
      load_program(ucode);
      top_write(ADDR_UCODE_START, 32'h0);
      top_write(ADDR_CTRL, 32'h1);
      top_write(ADDR_UCODE + 24'd4, 32'h0, CODE_BUSY);
      top_read(ADDR_UCODE, value, CODE_BUSY);
      top_read(ADDR_LOG, value, CODE_BUSY);
      top_read(ADDR_TOP_STATUS, value);
      if (value[0] !== 1'b1)
        bench_fail($sformatf("TOP_STATUS %08h while running", value));
      for (int i = 0; i < 4000; i++) begin
        top_read(ADDR_TOP_STATUS, value);
        if (value[0] === 1'b0)
          break;
      end
      if (value[1] !== 1'b1)
        bench_fail($sformatf("TOP_STATUS %08h after the run", value));
      check_run_end(everyone);
      check_logs(0);
    end
    out_ready_random = 0;
  endtask

  // Resets: each alone and both, mid-packet and mid-element, at the minimum length of 12 ns
  task automatic pulse_reset(input bit core, input bit configuration, input real offset_ns);
    #(offset_ns);
    if (core) begin
      rst_n = 1'b0;
      for (int c = 0; c < CHANNELS; c++)
        for (int pc = 0; pc < 2; pc++)
          memory[c][pc].partition_reset(1);
    end
    if (configuration)
      cfg_rst_n = 1'b0;
    #12.0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic check_idle_in_reset(input longint from);
    while (now < from + 6)
      @(negedge ck_dfi);
    while (!rst_n || now < from + 20) begin
      for (int c = 0; c < CHANNELS; c++)
        for (int pc = 0; pc < 2; pc++)
          if (phy_row[c][CMD_BITS*pc + CMD_BITS - 1 -: 3] !== 3'd0 || phy_col[c][CMD_BITS*pc + CMD_BITS - 1 -: 3] !== 3'd0
              || phy_wrdata_en[c][pc] !== 1'b0 || phy_rddata_en[c][pc] !== 1'b0)
            bench_fail($sformatf("channel %0d DFI not idle %0d cycles after rst_n fell", c, now - from));
      @(negedge ck_dfi);
    end
  endtask

  task automatic run_resets();
    bit everyone [CHANNELS];
    logic [31:0] value;
    all_channels(everyone);

    // each reset alone and both, started at each ck_dfi offset after a header word moved
    for (int variant = 0; variant < 9; variant++) begin
      bit core;
      bit configuration;
      longint fell;
      core = (variant % 3) != 1;
      configuration = (variant % 3) != 0;
      all_into_test();
      program_elements.delete();
      program_elements.push_back(make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 1, op_write(0)));

      // The box goes in with the program, so that a reset of the core costs no extra packets.
      begin
        logic [63:0] ucode[$];
        ucode.push_back(write_all_word(REG_ROW_RANGE, {1'b0, 15'd3, 1'b0, 15'd0}));
        ucode.push_back(write_all_word(REG_COL_RANGE, {18'd0, 6'd7, 2'd0, 6'd0}));
        ucode.push_back(write_all_word(REG_BANK_RANGE, {20'd0, 2'd0, 2'd0, 4'd3, 4'd0}));
        ucode.push_back(element_word(4'(INS_ELEMENT), program_elements[0]));
        ucode.push_back('0);
        expect_program(everyone);
        load_program(ucode);
      end
      top_write(ADDR_UCODE_START, 32'h0);
      top_write(ADDR_CTRL, 32'h1);

      // A WRITE header with no data: a stale packet would take the next header as its data.
      begin
        int target;
        target = words_sent + 1;
        send_queue.push_back({OP_WRITE, 4'd3, ADDR_TSV_ROWS});
        while (words_sent < target)
          @(negedge ck_cfg);
      end
      fell = now;
      pulse_reset(core, configuration, real'(variant) * period_ns);
      if (core)
        check_idle_in_reset(fell);
      if (core) begin
        reset_models();
        for (int c = 0; c < CHANNELS; c++)
          for (int pc = 0; pc < 2; pc++)
            memory[c][pc].partition_reset(0);
      end

      // the first access afterwards
      responses.delete();
      top_read(ADDR_TSV_ROWS, value);
      if (value[7:0] !== 8'd8)
        bench_fail($sformatf("reset case %0d: TSV_ROWS %08h, the cut packet was applied", variant, value));
      if (core) begin
        chan_read(variant % CHANNELS, REG_TIMING0, value);
        if (value !== cfg_register(default_cfg(), REG_TIMING0))
          bench_fail($sformatf("reset case %0d: TIMING0 %08h after reset", variant, value));
        chan_read(variant % CHANNELS, REG_STATUS, value);
        if (value !== 0)
          bench_fail($sformatf("reset case %0d: STATUS %08h after reset", variant, value));
        top_read(ADDR_TOP_STATUS, value);
        if (value[2:0] !== 3'b000)
          bench_fail($sformatf("reset case %0d: TOP_STATUS %08h after reset", variant, value));
        for (int c = 0; c < CHANNELS; c++)
          for (int pc = 0; pc < 2; pc++)
            memory[c][pc].disarm_stream();
      end else begin
        for (int i = 0; i < 4000; i++) begin
          top_read(ADDR_TOP_STATUS, value);
          if (value[0] === 1'b0)
            break;
        end
        if (value[1] !== 1'b1)
          bench_fail($sformatf("reset case %0d: the run did not survive cfg_rst_n, TOP_STATUS %08h", variant, value));
        check_run_end(everyone);
        check_logs(0);
      end
      $display("reset case %0d (core %0d, configuration %0d, offset %0d ck_dfi) done", variant, core, configuration,
               variant);
    end

    // a full run afterwards
    set_box_all(0, 1, 0, 3, 0, 1, 0, 0);
    all_into_test();
    march_c_minus(BG_CHECKER, ORDER_BANK_FAST);
    run_program(everyone);
  endtask

  // Test mode
  // While scan_mode is high every domain runs on scan_clk, and the DFI ops, enables and valids and both stream
  // handshakes must stay idle. While it is low scan_out must stay 0. The port registers still hold scan data
  // when scan_mode falls, so the exit first asserts both resets and gives exit_pulses scan_clk pulses. On the
  // ck_dfi side rst_n needs five edges to clear a port register: the two synchronizer stages, core_rst_n, the
  // partition's reset pipeline and the register itself.
  localparam int EXIT_PULSES = 5;
  localparam int SCAN_CYCLES = 240;
  localparam int HELD_REPORTS = 8;

  int exit_pulses;
  int held_checks;
  int held_failures;
  bit watch_dfi;
  bit watch_stream;
  longint exit_cycle;

  initial begin
    exit_pulses = EXIT_PULSES;
    void'($value$plusargs("exit_pulses=%d", exit_pulses));
    held_checks = 0;
    held_failures = 0;
    watch_dfi = 0;
    watch_stream = 0;
    exit_cycle = 0;
  end

  function automatic logic [DFI_BITS-1:0] random_bits();
    logic [DFI_BITS-1:0] bits;
    for (int i = 0; i < DFI_BITS; i += 32)
      bits[i +: 32] = $urandom;
    return bits;
  endfunction

  function automatic void drive_random_inputs();
    for (int c = 0; c < CHANNELS; c++) begin
      mc_row[c] = (2*CMD_BITS)'(random_bits());
      mc_col[c] = (2*CMD_BITS)'(random_bits());
      mc_wrdata[c] = random_bits();
      mc_wrdata_en[c] = 2'($urandom);
      mc_rddata_en[c] = 2'($urandom);
      phy_rddata[c] = random_bits();
      phy_rddata_valid[c] = 2'($urandom);
    end
    cfg_in_data = $urandom;
    cfg_in_valid = 1'($urandom);
    cfg_out_ready = 1'($urandom);
  endfunction

  // held outputs away from their idle value, as "name=value" items
  function automatic string busy_outputs(input bit dfi, input bit stream, input bit ready, input bit scan);
    string found;
    found = "";
    for (int c = 0; c < CHANNELS; c++)
      for (int pc = 0; pc < 2; pc++) begin
        int op_hi;
        op_hi = CMD_BITS*pc + CMD_BITS - 1;
        if (dfi && phy_row[c][op_hi -: 3] !== 3'd0)
          found = {found, $sformatf(" ch%0d_phy_dfi_row[%0d:%0d]=%b", c, op_hi, op_hi - 2, phy_row[c][op_hi -: 3])};
        if (dfi && phy_col[c][op_hi -: 3] !== 3'd0)
          found = {found, $sformatf(" ch%0d_phy_dfi_col[%0d:%0d]=%b", c, op_hi, op_hi - 2, phy_col[c][op_hi -: 3])};
        if (dfi && phy_wrdata_en[c][pc] !== 1'b0)
          found = {found, $sformatf(" ch%0d_phy_dfi_wrdata_en[%0d]=%b", c, pc, phy_wrdata_en[c][pc])};
        if (dfi && phy_rddata_en[c][pc] !== 1'b0)
          found = {found, $sformatf(" ch%0d_phy_dfi_rddata_en[%0d]=%b", c, pc, phy_rddata_en[c][pc])};
        if (dfi && mc_rddata_valid[c][pc] !== 1'b0)
          found = {found, $sformatf(" ch%0d_mc_dfi_rddata_valid[%0d]=%b", c, pc, mc_rddata_valid[c][pc])};
      end
    if (stream && cfg_out_valid !== 1'b0)
      found = {found, $sformatf(" cfg_out_valid=%b", cfg_out_valid)};
    if (ready && cfg_in_ready !== 1'b0)
      found = {found, $sformatf(" cfg_in_ready=%b", cfg_in_ready)};
    if (scan && scan_out !== '0)
      found = {found, $sformatf(" scan_out=%b", scan_out)};
    return found;
  endfunction

  // Every held output in test mode, and after it those that must stay idle until the bench's first command
  function automatic void check_held(input string when);
    string found;
    held_checks++;
    if (scan_mode === 1'b1)
      found = busy_outputs(1, 1, 1, 0);
    else
      found = busy_outputs(watch_dfi, watch_stream, watch_stream && !(rst_n && cfg_rst_n), 1);
    if (found == "")
      return;
    held_failures++;
    if (held_failures <= HELD_REPORTS)
      bench_fail($sformatf("%s, scan_mode %b: held outputs not idle:%s", when, scan_mode, found));
    else
      errors++;
  endfunction

  always @(negedge ck_dfi)
    if (watch_dfi || watch_stream)
      check_held($sformatf("ck_dfi cycle %0d after test mode", now - exit_cycle));

  always @(negedge ck_cfg)
    if (watch_dfi || watch_stream)
      check_held("ck_cfg edge after test mode");

  // One scan_clk cycle of 10 ns. The inputs change 2.5 ns ahead of the rising edge, and the held outputs are
  // checked after the change and after each edge.
  task automatic scan_cycle(input string name, input bit shift, input logic core_reset_n, input logic cfg_reset_n);
    scan_en = shift;
    scan_in = SCAN_CHAINS'($urandom);
    rst_n = core_reset_n;
    cfg_rst_n = cfg_reset_n;
    drive_random_inputs();
    #1.0;
    check_held({name, " after an input change"});
    #1.5;
    scan_clk = 1'b1;
    #1.0;
    check_held({name, " after the rising edge"});
    #4.0;
    scan_clk = 1'b0;
    #1.0;
    check_held({name, " after the falling edge"});
    #1.5;
  endtask

  // Shift runs of random length, each followed by a few capture cycles. A run asserts either reset now and
  // then, so the reset pipelines are left in assorted states.
  task automatic scan_patterns();
    int cycle;
    cycle = 0;
    while (cycle < SCAN_CYCLES) begin
      int shift_cycles;
      int capture_cycles;
      logic core_reset_n;
      logic cfg_reset_n;
      shift_cycles = $urandom_range(40, 8);
      capture_cycles = $urandom_range(4, 1);
      core_reset_n = ($urandom_range(15, 0) != 0);
      cfg_reset_n = ($urandom_range(7, 0) != 0);
      for (int i = 0; i < shift_cycles + capture_cycles; i++) begin
        scan_cycle($sformatf("scan_clk cycle %0d", cycle), i < shift_cycles, core_reset_n, cfg_reset_n);
        cycle++;
      end
    end
  endtask

  task automatic run_scan_hold();
    logic [31:0] value;
    int waited;
    int active;

    // controller traffic on every channel, and a response held in the FIFO
    for (int c = 0; c < CHANNELS; c++) begin
      bypass_check[c] = CHECK_STRICT;
      for (int pc = 0; pc < 2; pc++)
        source[c][pc].start(now);
    end
    for (int c = 0; c < CHANNELS; c++)
      while (source[c][0].transactions < 2 || source[c][1].transactions < 2)
        @(negedge ck_dfi);
    out_ready_low = 1;
    send_queue.push_back({OP_READ, 4'd15, ADDR_UCODE});

    // into test mode at a cycle with commands or data phases at the pins
    waited = 0;
    do begin
      @(negedge ck_dfi);
      waited++;
      active = 0;
      foreach (phy_row[c])
        active += (phy_row[c][CMD_BITS-1 -: 3] != 0) + (phy_row[c][2*CMD_BITS-1 -: 3] != 0)
                  + (phy_col[c][CMD_BITS-1 -: 3] != 0) + (phy_col[c][2*CMD_BITS-1 -: 3] != 0)
                  + $countones(phy_wrdata_en[c]) + $countones(phy_rddata_en[c]) + $countones(mc_rddata_valid[c]);
    end while (!(active >= 2 && cfg_out_valid === 1'b1 && cfg_in_ready === 1'b1) && waited < 2000);
    if (waited == 2000)
      bench_fail("no cycle with traffic at the DFI pins and a response waiting, so test mode was not entered mid-traffic");
    $display("test mode entered in cycle %0d: %0d DFI ops, enables and valids active, cfg_out_valid %b, cfg_in_ready %b",
             now, active, cfg_out_valid, cfg_in_ready);

    // The models change only once this falling edge has been handled, well before the next rising edge.
    dfi_stopped = 1;
    cfg_stopped = 1;
    #(period_ns / 8.0);
    for (int c = 0; c < CHANNELS; c++) begin
      bypass_check[c] = CHECK_OFF;
      for (int pc = 0; pc < 2; pc++) begin
        source[c][pc].stop();
        source[c][pc].after_reset();
        memory[c][pc].partition_reset(1);
      end
    end
    out_ready_low = 0;
    wait (ck_cfg === 1'b0);
    divider_sure = 0;
    timed_armed = 0;
    #1.0;
    scan_mode = 1'b1;
    #1.0;
    check_held("scan_mode rose");
    scan_patterns();

    // Leave test mode: the resets and their pulses on scan_clk, then scan_mode, then the clocks
    for (int i = 0; i < exit_pulses; i++)
      scan_cycle($sformatf("exit pulse %0d", i + 1), 1'b0, 1'b0, 1'b0);
    scan_en = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #1.0;
    watch_dfi = 1;
    watch_stream = 1;
    exit_cycle = now;
    scan_mode = 1'b0;
    #1.0;
    check_held($sformatf("scan_mode fell after %0d reset pulses", exit_pulses));
    drive_random_inputs();
    #1.0;
    check_held("an input change after scan_mode fell");
    #(real'($urandom_range(4000, 1000)) / 1000.0);
    dfi_stopped = 0;
    #(real'($urandom_range(4000, 1)) / 1000.0);
    cfg_stopped = 0;
    wait_dfi(40);
    cfg_rst_n = 1'b1;
    #(real'($urandom_range(8, 0)));
    rst_n = 1'b1;
    reset_models();
    for (int c = 0; c < CHANNELS; c++)
      for (int pc = 0; pc < 2; pc++) begin
        memory[c][pc].partition_reset(0);
        source[c][pc].transactions = 0;
        source[c][pc].reads_checked = 0;
      end
    wait_dfi(400);

    // configuration and controller traffic afterwards
    responses.delete();
    watch_stream = 0;
    top_read(ADDR_TSV_ROWS, value);
    if (value[7:0] !== 8'd8)
      bench_fail($sformatf("TSV_ROWS %08h after test mode", value));
    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] seed;
      seed = $urandom;
      chan_write(c, REG_PRBS_SEED, seed);
      chan_read(c, REG_PRBS_SEED, value);
      if (value !== seed)
        bench_fail($sformatf("channel %0d PRBS_SEED %08h after test mode, written %08h", c, value, seed));
    end
    watch_dfi = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      bypass_check[c] = CHECK_STRICT;
      for (int pc = 0; pc < 2; pc++)
        source[c][pc].start(now);
    end
    for (int c = 0; c < CHANNELS; c++)
      while (source[c][0].transactions < 2 || source[c][1].transactions < 2)
        @(negedge ck_dfi);
    for (int c = 0; c < CHANNELS; c++)
      for (int pc = 0; pc < 2; pc++)
        source[c][pc].stop();
    wait_sources_idle(3000);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int pc = 0; pc < 2; pc++)
        if (source[c][pc].reads_checked != 4 * source[c][pc].transactions)
          bench_fail($sformatf("channel %0d pc %0d: %0d of %0d controller reads returned after test mode", c, pc,
                               source[c][pc].reads_checked, 4 * source[c][pc].transactions));
      chan_read(c, REG_DROP_CMD, value);
      if (value !== 0)
        bench_fail($sformatf("channel %0d DROP_CMD %0d after test mode", c, value));
    end
    $display("held outputs checked at %0d points, %0d failed", held_checks, held_failures);
  endtask

  // Runs with a check in the middle: the model's accesses, the program, then the start
  int fails_before [CHANNELS*ENGINES];

  task automatic start_program(input bit participates [CHANNELS]);
    logic [63:0] words[$];
    foreach (program_elements[i])
      words.push_back(element_word(4'(INS_ELEMENT), program_elements[i]));
    words.push_back('0);
    expect_program(participates);
    load_program(words);
    for (int i = 0; i < CHANNELS * ENGINES; i++)
      fails_before[i] = results[i].fails_seen;
    start_run();
  endtask

  task automatic end_program(input bit participates [CHANNELS]);
    logic [31:0] status;
    wait_run(status, 1000);
    if (status[1] !== 1'b1 || status[2] !== 1'b0)
      bench_fail($sformatf("TOP_STATUS %08h at the end of a legal program", status));
    check_run_end(participates);
    check_logs(0);
  endtask

  // accesses of an element that a pseudo-channel has still to issue
  function automatic int accesses_left(input int c, input int pc, input int element);
    int count;
    count = 0;
    foreach (memory[c][pc].expected[i])
      if (int'(memory[c][pc].expected[i].element_index) == element)
        count++;
    return count;
  endfunction

  task automatic wait_element_start(input int c, input int pc, input int element);
    for (int i = 0; i < 20000 && !memory[c][pc].element_first.exists(element); i++)
      @(negedge ck_dfi);
    if (!memory[c][pc].element_first.exists(element))
      bench_fail($sformatf("channel %0d pc %0d never started element %0d", c, pc, element));
  endtask

  // Done tags after a skipped element
  // The first access of element 1 on another channel shows that the sequencer has broadcast it.
  localparam int SKIPPING = 2;

  bit tag_watch;
  int tag_watch_channel;

  initial
    tag_watch = 0;

  always @(negedge ck_dfi)
    if (tag_watch)
      for (int c = 0; c < CHANNELS; c++)
        for (int pc = 0; pc < 2; pc++)
          if (tag_watch && c != tag_watch_channel && memory[c][pc].element_first.exists(1)) begin
            int left0;
            int left1;
            tag_watch = 0;
            left0 = accesses_left(tag_watch_channel, 0, 0);
            left1 = accesses_left(tag_watch_channel, 1, 0);
            if (left0 + left1 != 0)
              bench_fail($sformatf("element 1 reached the PHY of channel %0d while channel %0d had %0d + %0d accesses of element 0 still to issue: the sequencer must wait until every done tag equals the tag of element 0",
                                   c, tag_watch_channel, left0, left1));
          end

  // Channel 2 skips a one-element run, in bypass or in test with both engines disabled, so it has copied one
  // tag more than its engines have finished. In the next run its first element has 64 accesses on each
  // pseudo-channel against 4 on the others, so the sequencer must wait for it.
  task automatic run_tag_skip(input bit disabled);
    bit others [CHANNELS];
    bit everyone [CHANNELS];
    logic [31:0] status;
    logic copied;
    int polls;
    all_channels(everyone);
    for (int c = 0; c < CHANNELS; c++) begin
      others[c] = (c != SKIPPING);
      if (c == SKIPPING)
        set_box(c, 0, 1, 0, 3, 0, 1, 0, 0);
      else begin
        set_box(c, 0, 0, 0, 0, 0, 0, 0, 0);
        set_mode(c, 1);
      end
    end
    if (disabled) begin
      chan_write(SKIPPING, REG_MODE, 32'h1);
      wait_status(SKIPPING, 0, 1'b1, 200, "test_active with both engines disabled");
      in_test[SKIPPING] = 1;
    end

    // the skipped run
    program_elements.delete();
    program_elements.push_back(make_element(ORDER_ROW_FAST, 1'b0, BG_SOLID, 1, op_write(0)));
    run_program(others);
    copied = last_tag;
    chan_read(SKIPPING, REG_STATUS, status);
    if (status[7 +: ENGINES] !== {ENGINES{copied}})
      bench_fail($sformatf("channel %0d STATUS %08h after skipping element 0 of tag %b: its engines must copy the tag",
                           SKIPPING, status, copied));

    // channel 2 joins with its copied tags
    if (disabled)
      chan_write(SKIPPING, REG_MODE, 32'h7);
    else
      set_mode(SKIPPING, 1);
    chan_read(SKIPPING, REG_STATUS, status);
    if (status[0] !== 1'b1 || status[7 +: ENGINES] !== {ENGINES{copied}})
      bench_fail($sformatf("channel %0d STATUS %08h after joining, expected test_active and done tags %b", SKIPPING,
                           status, copied));

    program_elements.delete();
    program_elements.push_back(make_element(ORDER_ROW_FAST, 1'b0, BG_SOLID, 4, op_write(1), op_read(1), op_write(0),
                                            op_read(0)));
    program_elements.push_back(make_element(ORDER_COL_FAST, 1'b1, BG_SOLID, 1, op_read(0)));
    tag_watch_channel = SKIPPING;
    tag_watch = 1;
    start_program(everyone);

    // The answer comes after the read, so accesses still to go then were still to go at the read.
    polls = 0;
    while (accesses_left(SKIPPING, 0, 0) + accesses_left(SKIPPING, 1, 0) != 0 && polls < 200) begin
      int left;
      chan_read(SKIPPING, REG_STATUS, status);
      polls++;
      left = accesses_left(SKIPPING, 0, 0) + accesses_left(SKIPPING, 1, 0);
      if (left != 0 && status[7 +: ENGINES] !== {ENGINES{copied}}) begin
        bench_fail($sformatf("channel %0d STATUS %08h (busy %b): done tags %b while element 0 of tag %b has %0d accesses to go; an engine that runs an element copies its tag only when it has finished, so they must stay %b",
                             SKIPPING, status, status[2 +: ENGINES], status[7 +: ENGINES], ~copied, left,
                             {ENGINES{copied}}));
        break;
      end
    end
    if (polls == 0)
      bench_fail($sformatf("channel %0d finished element 0 before its STATUS was read", SKIPPING));
    end_program(everyone);
    tag_watch = 0;
  endtask

  // PRBS data after CLEAR[3]
  function automatic logic [PC_LANES-1:0] beat_lanes(input burst_t data, input int beat);
    logic [PC_LANES-1:0] lanes;
    for (int k = 0; k < PC_LANES; k++)
      lanes[k] = data[8*k + beat];
    return lanes;
  endfunction

  // On the fault-free memory each address must hold the last write that the model planned for it in the run,
  // every read must return the model's data, and the log must stay empty. The first differing write is named
  // in issue order, and the rule goes on one line for the cleared channel.
  task automatic check_prbs_run(input int cleared, input string rule);
    bit broken [CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] value;
      broken[c] = 0;
      for (int pc = 0; pc < 2; pc++) begin
        int last_write [int unsigned];
        int writes;
        int differ;
        int first;
        foreach (planned[c][pc][i])
          if (planned[c][pc][i].write)
            last_write[address_key(planned[c][pc][i].addr)] = i;
        writes = 0;
        differ = 0;
        first = -1;
        foreach (planned[c][pc][i])
          if (planned[c][pc][i].write && last_write[address_key(planned[c][pc][i].addr)] == i) begin
            writes++;
            if (memory[c][pc].stored(planned[c][pc][i].addr) !== planned[c][pc][i].data) begin
              differ++;
              if (first < 0)
                first = i;
            end
          end
        if (differ != 0) begin
          access_t access;
          access = planned[c][pc][first];
          broken[c] = 1;
          bench_fail($sformatf("channel %0d pc %0d: %0d of %0d addresses hold other data than the model's PRBS beats; the first WR that differs is element %0d at sid %0d bank %0d row %0d col %0d, beat 0 %09h where the model gives %09h",
                               c, pc, differ, writes, access.element_index, access.addr.sid, access.addr.bank,
                               access.addr.row, access.addr.col, beat_lanes(memory[c][pc].stored(access.addr), 0),
                               beat_lanes(access.data, 0)));
        end
      end
      for (int e = 0; e < ENGINES; e++)
        if (results[c * ENGINES + e].fails_seen != fails_before[c * ENGINES + e]) begin
          broken[c] = 1;
          bench_fail($sformatf("channel %0d engine %0d: %0d read bursts returned other data than the model's PRBS beats",
                               c, e, results[c * ENGINES + e].fails_seen - fails_before[c * ENGINES + e]));
        end
      top_read(ADDR_LOG_COUNT + 24'(c), value);
      if (value !== 32'h0) begin
        broken[c] = 1;
        bench_fail($sformatf("channel %0d LOG_COUNT %08h: fail records on a fault-free memory", c, value));
      end
    end
    if (broken[cleared])
      bench_fail($sformatf("channel %0d: %s", cleared, rule));
  endtask

  // A chain over 32 addresses in two stack IDs, with CLEAR[3] written to one channel while the pc0 pass of the
  // descending element has more than 8 accesses to go. With one engine its pc1 pass must still start from HIGH.
  localparam int CLEARED = 3;

  task automatic run_prbs_clear_pass();
    bit everyone [CHANNELS];
    int left;
    all_channels(everyone);
    set_box_all(90, 91, 4, 7, 8, 9, 0, 1);
    for (int c = 0; c < CHANNELS; c++)
      chan_write(c, REG_PRBS_SEED, $urandom);
    all_into_test();
    program_elements.delete();
    program_elements.push_back(make_element(ORDER_ROW_FAST, 1'b0, BG_PRBS, 1, op_write(0)));
    program_elements.push_back(make_element(ORDER_ROW_FAST, 1'b1, BG_PRBS, 3, op_read(0), op_write(1), op_read(1)));
    start_program(everyone);
    wait_element_start(CLEARED, 0, 1);
    chan_write(CLEARED, REG_CLEAR, 32'h8);
    left = accesses_left(CLEARED, 0, 1);
    $display("CLEAR[3] to channel %0d answered with %0d accesses of the descending element's pc0 pass to go", CLEARED,
             left);
    if (left <= 8)
      bench_fail($sformatf("CLEAR[3] reached channel %0d with only %0d accesses of the pc0 pass to go, too late to test the pass",
                           CLEARED, left));
    end_program(everyone);
    check_prbs_run(CLEARED, "CLEAR[3] arrived during the descending element, which must still finish on the states it started with, because a clear during an element takes effect when the element has finished");
  endtask

  // Each channel in turn gets CLEAR[3] during a run's descending element, with a new seed every second time,
  // and the others get theirs between the runs. The second run is a new chain everywhere, so its descending
  // element must start from the HIGH states that its first element saved.
  task automatic run_prbs_clear_chain();
    bit everyone [CHANNELS];
    all_channels(everyone);
    set_box_all(90, 91, 4, 7, 8, 9, 0, 0);
    for (int c = 0; c < CHANNELS; c++)
      chan_write(c, REG_PRBS_SEED, $urandom);
    all_into_test();
    for (int cleared = 0; cleared < CHANNELS; cleared++) begin
      int watched;
      bit new_seed;

      // with one engine, the pc0 pass for channels 0 and 1 and the pc1 pass for 2 and 3
      watched = cleared / 2;
      new_seed = (cleared % 2) == 1;
      program_elements.delete();
      program_elements.push_back(make_element(ORDER_ROW_FAST, 1'b0, BG_PRBS, 1, op_write(0)));
      program_elements.push_back(make_element(ORDER_ROW_FAST, 1'b1, BG_PRBS, 2, op_read(0), op_write(1)));
      start_program(everyone);
      wait_element_start(cleared, watched, 1);
      chan_write(cleared, REG_CLEAR, 32'h8);
      if (new_seed)
        chan_write(cleared, REG_PRBS_SEED, $urandom);
      if (accesses_left(cleared, 0, 1) + accesses_left(cleared, 1, 1) == 0)
        bench_fail($sformatf("channel %0d finished the descending element before CLEAR[3] was answered", cleared));
      end_program(everyone);
      check_prbs_run(cleared, $sformatf("CLEAR[3]%s arrived during the descending element, which must still finish on the states it started with, because a clear during an element takes effect when the element has finished",
                                        new_seed ? " and a new seed" : ""));

      for (int c = 0; c < CHANNELS; c++)
        if (c != cleared)
          chan_write(c, REG_CLEAR, 32'h8);
      program_elements.delete();
      program_elements.push_back(make_element(ORDER_ROW_FAST, 1'b0, BG_PRBS, 1, op_write(1)));
      program_elements.push_back(make_element(ORDER_ROW_FAST, 1'b1, BG_PRBS, 2, op_read(1), op_write(0)));
      program_elements.push_back(make_element(ORDER_ROW_FAST, 1'b0, BG_PRBS, 1, op_read(0)));
      start_program(everyone);
      end_program(everyone);
      check_prbs_run(cleared, "CLEAR[3] arrived during the last run's descending element and takes effect when it has finished, so this run's first PRBS element starts from the seed and saves LOW and HIGH, and the descending element must start from HIGH");
    end
  endtask

  // Configuration answers against the address map
  // A one-word READ and every word that comes back for it. A malformed status word gives code 4'hf.
  task automatic read_words(input logic [23:0] address, output logic [3:0] code, output int data_words);
    logic [31:0] header[$];
    logic [31:0] status[$];
    header.push_back({OP_READ, 4'd0, address});
    single_header = send_queue.size() == 0;
    send_words(header);
    take_words(1, status);
    code = 4'hf;
    if (status.size() != 0 && status[0][31:28] === 4'ha && status[0][27:24] === OP_READ && status[0][23:4] === '0)
      code = status[0][3:0];
    else if (status.size() != 0)
      bench_fail($sformatf("status word %08h for a READ of %06h", status[0], address));
    repeat (8)
      @(negedge ck_cfg);
    data_words = responses.size();
    responses.delete();
  endtask

  function automatic string code_name(input logic [3:0] code);
    case (code)
      CODE_OK: return "OK";
      CODE_BAD_ADDRESS: return "bad address";
      CODE_BUSY: return "busy";
      CODE_BAD_OP: return "bad op";
      default: return "no status";
    endcase
  endfunction

  // code of a one-word READ while the sequencer is idle
  function automatic logic [3:0] map_read_code(input logic [23:0] address, input bit analysis_busy);
    int offset;
    if (address < ADDR_LOG_COUNT + 24'(CHANNELS))
      return CODE_OK;
    if (address >= ADDR_LANE_CLASS && address < ADDR_LANE_CLASS + 24'(32 * CHANNELS)) begin
      offset = int'(address) - int'(ADDR_LANE_CLASS);
      if (offset % 32 >= 18)
        return CODE_BAD_ADDRESS;
      return analysis_busy ? CODE_BUSY : CODE_OK;
    end
    if (address >= ADDR_UCODE && address < ADDR_UCODE + 24'd512)
      return CODE_OK;
    if (address >= ADDR_LOG && address < ADDR_LOG + 24'(4096 * CHANNELS)) begin
      offset = int'(address) - int'(ADDR_LOG);
      if (offset % 4096 >= 8 * 256 || offset % 8 >= 6)
        return CODE_BAD_ADDRESS;
      return analysis_busy ? CODE_BUSY : CODE_OK;
    end
    if (address >= ADDR_CHANNEL && address < ADDR_CHANNEL + 24'(256 * CHANNELS))
      return CODE_OK;
    return CODE_BAD_ADDRESS;
  endfunction

  // One READ against the map, reporting the first few wrong answers
  localparam int ANSWER_REPORTS = 8;

  int answers_wrong;

  task automatic check_answer(input logic [23:0] address, input bit analysis_busy, output bit wrong);
    logic [3:0] code;
    logic [3:0] expected;
    int data_words;
    read_words(address, code, data_words);
    expected = map_read_code(address, analysis_busy);
    wrong = code !== expected || data_words != ((expected == CODE_OK) ? 1 : 0);
    if (!wrong)
      return;
    answers_wrong++;
    if (answers_wrong <= ANSWER_REPORTS)
      bench_fail($sformatf("READ of %06h%s answered code %0d (%s) with %0d data words; the map and code table give code %0d (%s) with %0d",
                           address, analysis_busy ? " while lane analysis runs" : "", code, code_name(code), data_words,
                           expected, code_name(expected), (expected == CODE_OK) ? 1 : 0));
    else
      errors++;
  endtask

  function automatic string address_ranges(input logic [23:0] addresses[$]);
    string text;
    int first;
    text = "";
    first = 0;
    while (first < addresses.size()) begin
      int last;
      last = first;
      while (last + 1 < addresses.size() && addresses[last + 1] == addresses[last] + 24'd1)
        last++;
      if (text != "")
        text = {text, ", "};
      if (last == first)
        text = {text, $sformatf("%h", 12'(addresses[first]))};
      else
        text = {text, $sformatf("%h to %h", 12'(addresses[first]), 12'(addresses[last]))};
      first = last + 1;
    end
    return text;
  endfunction

  // Lane analysis from reset, then the map. The log and LANE_CLASS answer busy while analysis runs, LANE_CLASS
  // has words for channels 0 to 3 only, and every address from 0 to 0x3ff and at the edges of the other
  // regions must get the code that the map gives.
  task automatic run_cfg_codes();
    logic [23:0] during[6] = '{ADDR_LANE_CLASS, ADDR_LOG, ADDR_LANE_CLASS + 24'(32 * 3 + 17),
                               ADDR_LOG + 24'(4096 * 3 + 8 * 255 + 5), ADDR_LOG_COUNT, ADDR_UCODE};
    logic [23:0] edges[$] = '{24'h00ffff, 24'h010000, 24'h0101ff, 24'h010200, 24'h01ffff, 24'h020005, 24'h020006,
                              24'h0207fd, 24'h020800, 24'h0237fd, 24'h023800, 24'h024000, 24'h0fffff, 24'h100000,
                              24'h1003ff, 24'h100400, 24'h1fffff, 24'h200000, 24'hffffff};
    logic [23:0] wrong_addresses[$];
    logic [31:0] value;
    bit wrong;
    answers_wrong = 0;

    top_write(ADDR_CTRL, 32'h4);
    foreach (during[i])
      check_answer(during[i], 1'b1, wrong);
    top_read(ADDR_TOP_STATUS, value);
    $display("TOP_STATUS %08h after the reads during lane analysis", value);
    if (value[11] !== 1'b1)
      bench_fail($sformatf("TOP_STATUS %08h: lane analysis had ended before the last read, so the busy answers are untested",
                           value));
    for (int i = 0; i < 4000; i++) begin
      top_read(ADDR_TOP_STATUS, value);
      if (value[11] === 1'b0)
        break;
    end
    if (value[11] !== 1'b0 || value[12] !== 1'b1)
      bench_fail($sformatf("lane analysis not done, TOP_STATUS %08h", value));

    check_answer(24'h000180, 1'b0, wrong);
    for (int a = 0; a < 'h400; a++) begin
      check_answer(24'(a), 1'b0, wrong);
      if (wrong)
        wrong_addresses.push_back(24'(a));
    end
    if (wrong_addresses.size() != 0)
      bench_fail($sformatf("%0d of the 1024 addresses from 000 to 3ff got another code than the address map gives: %s",
                           wrong_addresses.size(), address_ranges(wrong_addresses)));
    foreach (edges[i])
      check_answer(edges[i], 1'b0, wrong);
    $display("%0d answers checked against the address map, %0d wrong", 1024 + 1 + $size(during) + edges.size(),
             answers_wrong);
  endtask

  // Models and the run state
  int retired_model_errors;

  function automatic int model_errors();
    int count;
    count = retired_model_errors;
    for (int c = 0; c < CHANNELS; c++)
      for (int pc = 0; pc < 2; pc++)
        count += memory[c][pc].errors + source[c][pc].errors;
    return count;
  endfunction

  // The errors of models that are replaced still count for the run.
  function automatic void new_models();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int pc = 0; pc < 2; pc++) begin
        if (memory[c][pc] != null)
          retired_model_errors += memory[c][pc].errors + source[c][pc].errors;
        memory[c][pc] = new($sformatf("channel %0d pc%0d memory", c, pc), c, pc);
        source[c][pc] = new($sformatf("channel %0d pc%0d controller", c, pc), pc);
        track[c][pc] = new();
      end
      for (int e = 0; e < ENGINES; e++)
        results[c * ENGINES + e] = new(c, e);
      if (ENGINES == 1) begin
        memory[c][0].refresh_partner = memory[c][1];
        memory[c][1].refresh_partner = memory[c][0];
      end
    end
  endfunction

  function automatic void clear_run_state();
    for (int c = 0; c < CHANNELS; c++) begin
      bypass_check[c] = CHECK_OFF;
      dropped_commands[c] = 0;
      dropped_write_cycles[c] = 0;
      forwarded_commands[c] = 0;
      last_forwarded_at[c] = -1;
      first_engine_at[c] = -1;
      first_dropped_at[c] = -1;
      reads_after_block[c] = 0;
    end
    responses.delete();
    single_header = 0;
    out_ready_random = 0;
    out_ready_low = 0;
    tag_watch = 0;
  endfunction

  // Parts of a run
  // A run may hold several parts. Each part after the first starts as a run of its own does, from both
  // resets with new models, so a failing part leaves nothing behind for the next one.
  string parts[$];
  string verdicts[$];
  string part_name;
  int part_bench_before;
  int part_model_before;

  task automatic restart();
    models_on = 0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(real'($urandom_range(30, 15)));
    new_models();
    reset_models();
    clear_run_state();
    cfg_rst_n = 1'b1;
    #(real'($urandom_range(8, 0)));
    rst_n = 1'b1;
    wait_dfi(400);
    models_on = 1;
  endtask

  task automatic begin_part(input string name);
    if (verdicts.size() != 0)
      restart();
    part_name = name;
    part_bench_before = errors;
    part_model_before = model_errors();
    $display("part %s", name);
  endtask

  function automatic void close_part();
    int bench_count;
    int model_count;
    bench_count = errors - part_bench_before;
    model_count = model_errors() - part_model_before;
    if (bench_count == 0 && model_count == 0)
      verdicts.push_back("pass");
    else
      verdicts.push_back($sformatf("fail (%0d bench errors, %0d model errors)", bench_count, model_count));
    part_name = "";
  endfunction

  task automatic end_part();
    wait_dfi(40);
    close_part();
  endtask

  // Sequence of a run
  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b1;
    finished = 0;
    started = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      mc_row[c] = '0;
      mc_col[c] = '0;
      mc_wrdata[c] = '0;
      mc_wrdata_en[c] = '0;
      mc_rddata_en[c] = '0;
      phy_rddata[c] = '0;
      phy_rddata_valid[c] = '0;
    end
    retired_model_errors = 0;
    part_name = "";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "rejoin": parts = '{"rejoin", "tag_skip_bypass", "tag_skip_disabled"};
      "march_prbs": parts = '{"march_prbs", "prbs_clear_pass", "prbs_clear_chain"};
      "config": parts = '{"config", "cfg_codes"};
      default: parts = '{test_name};
    endcase
    new_models();
    reset_models();

    #(real'($urandom_range(30, 15)));
    cfg_rst_n = 1'b1;
    #(real'($urandom_range(8, 0)));
    rst_n = 1'b1;
    wait_dfi(400);
    models_on = 1;

    started = 1;
    if (!(test_name inside {"workload", "log_rate", "bypass", "march_prbs", "lanes", "mode_switch", "rejoin", "illegal",
                            "turnaround", "resets", "config", "scan_hold"})) begin
      bench_fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // One process per run keeps each simulated process small
  initial begin
    while (!started)
      @(negedge ck_dfi);
    if (test_name == "workload") begin
      run_workload();
      wait_dfi(40);
      finish_run();
    end
  end

  initial begin
    while (!started)
      @(negedge ck_dfi);
    if (test_name == "log_rate") begin
      run_log_rate();
      wait_dfi(40);
      finish_run();
    end
  end

  initial begin
    while (!started)
      @(negedge ck_dfi);
    if (test_name == "bypass") begin
      run_bypass();
      wait_dfi(40);
      finish_run();
    end
  end

  initial begin
    while (!started)
      @(negedge ck_dfi);
    if (test_name == "march_prbs") begin
      begin_part("march_prbs");
      run_march_prbs();
      end_part();
      begin_part("prbs_clear_pass");
      run_prbs_clear_pass();
      end_part();
      begin_part("prbs_clear_chain");
      run_prbs_clear_chain();
      end_part();
      finish_run();
    end
  end

  initial begin
    while (!started)
      @(negedge ck_dfi);
    if (test_name == "lanes") begin
      run_lanes();
      wait_dfi(40);
      finish_run();
    end
  end

  initial begin
    while (!started)
      @(negedge ck_dfi);
    if (test_name == "mode_switch") begin
      run_mode_switch();
      wait_dfi(40);
      finish_run();
    end
  end

  initial begin
    while (!started)
      @(negedge ck_dfi);
    if (test_name == "rejoin") begin
      begin_part("rejoin");
      run_rejoin();
      end_part();
      begin_part("tag_skip_bypass");
      run_tag_skip(0);
      end_part();
      begin_part("tag_skip_disabled");
      run_tag_skip(1);
      end_part();
      finish_run();
    end
  end

  initial begin
    while (!started)
      @(negedge ck_dfi);
    if (test_name == "illegal") begin
      run_illegal();
      wait_dfi(40);
      finish_run();
    end
  end

  initial begin
    while (!started)
      @(negedge ck_dfi);
    if (test_name == "turnaround") begin
      run_turnaround();
      wait_dfi(40);
      finish_run();
    end
  end

  initial begin
    while (!started)
      @(negedge ck_dfi);
    if (test_name == "resets") begin
      run_resets();
      wait_dfi(40);
      finish_run();
    end
  end

  initial begin
    while (!started)
      @(negedge ck_dfi);
    if (test_name == "config") begin
      begin_part("config");
      run_config();
      end_part();
      begin_part("cfg_codes");
      run_cfg_codes();
      end_part();
      finish_run();
    end
  end

  initial begin
    while (!started)
      @(negedge ck_dfi);
    if (test_name == "scan_hold") begin
      run_scan_hold();
      wait_dfi(40);
      finish_run();
    end
  end

  function automatic void finish_run();
    int model_count;
    if (part_name != "")
      close_part();
    model_count = model_errors();
    finished = 1;
    while (verdicts.size() < parts.size())
      verdicts.push_back("not reached");
    if (parts.size() > 1)
      foreach (parts[i])
        $display("part %s: %s", parts[i], verdicts[i]);
    if (errors == 0 && model_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d bench errors, %0d model errors)", errors, model_count);
    $finish;
  endfunction

  // watchdog
  initial begin
    #(2000000.0);
    if (!finished) begin
      if (part_name != "")
        $display("watchdog: run %s did not finish, part %s was running", test_name, part_name);
      else
        $display("watchdog: run %s did not finish", test_name);
      errors++;
      finish_run();
    end
  end

endmodule
