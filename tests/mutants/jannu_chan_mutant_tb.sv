// Mutant tests of one channel partition at its ports
module jannu_chan_mutant_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import jannu_pkg::*;
  import jannu_ref_pkg::*;
  import jannu_mem_pkg::*;
  import jannu_bench_pkg::*;

  localparam logic [1:0] CHANNEL = 2'd1;

  real period_ns;
  string test_name;
  int errors;
  bit finished;

  logic ck_dfi;
  logic ck_half;
  logic ck_qtr;
  logic rst_n;
  int unsigned divider;

  logic [2*CMD_BITS-1:0] mc_dfi_row;
  logic [2*CMD_BITS-1:0] mc_dfi_col;
  logic [DFI_BITS-1:0] mc_dfi_wrdata;
  logic [1:0] mc_dfi_wrdata_en;
  logic [1:0] mc_dfi_rddata_en;
  logic [DFI_BITS-1:0] mc_dfi_rddata;
  logic [1:0] mc_dfi_rddata_valid;
  logic [2*CMD_BITS-1:0] phy_dfi_row;
  logic [2*CMD_BITS-1:0] phy_dfi_col;
  logic [DFI_BITS-1:0] phy_dfi_wrdata;
  logic [1:0] phy_dfi_wrdata_en;
  logic [1:0] phy_dfi_rddata_en;
  logic [DFI_BITS-1:0] phy_dfi_rddata;
  logic [1:0] phy_dfi_rddata_valid;
  logic bc_valid;
  logic [63:0] bc_op;
  logic [ENGINES-1:0] st_done_tag;
  logic [ENGINES-1:0] st_busy;
  logic [ENGINES-1:0] st_fail;
  logic [31:0] st_rdata;
  logic st_rvalid;
  logic fr_valid;
  logic [RECORD_BITS-1:0] fr_data;
  logic fr_ready;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  jannu_chan dut (
    .ck_dfi(ck_dfi),
    .ck_half(ck_half),
    .ck_qtr(ck_qtr),
    .rst_n(rst_n),
    .chan_id(CHANNEL),
    .mc_dfi_row(mc_dfi_row),
    .mc_dfi_col(mc_dfi_col),
    .mc_dfi_wrdata(mc_dfi_wrdata),
    .mc_dfi_wrdata_en(mc_dfi_wrdata_en),
    .mc_dfi_rddata_en(mc_dfi_rddata_en),
    .mc_dfi_rddata(mc_dfi_rddata),
    .mc_dfi_rddata_valid(mc_dfi_rddata_valid),
    .phy_dfi_row(phy_dfi_row),
    .phy_dfi_col(phy_dfi_col),
    .phy_dfi_wrdata(phy_dfi_wrdata),
    .phy_dfi_wrdata_en(phy_dfi_wrdata_en),
    .phy_dfi_rddata_en(phy_dfi_rddata_en),
    .phy_dfi_rddata(phy_dfi_rddata),
    .phy_dfi_rddata_valid(phy_dfi_rddata_valid),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .st_done_tag(st_done_tag),
    .st_busy(st_busy),
    .st_fail(st_fail),
    .st_rdata(st_rdata),
    .st_rvalid(st_rvalid),
    .fr_valid(fr_valid),
    .fr_data(fr_data),
    .fr_ready(fr_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks as the divider's gates give them
  initial begin
    period_ns = 0.67797;
    void'($value$plusargs("period_ns=%f", period_ns));
    ck_dfi = 1'b0;
    ck_half = 1'b0;
    ck_qtr = 1'b0;
    divider = 0;
    #(period_ns);
    forever begin
      ck_dfi = 1'b1;
      ck_half = (divider % 2) == 0;
      ck_qtr = (divider % 4) == 0;
      #(period_ns / 2.0);
      ck_dfi = 1'b0;
      ck_half = 1'b0;
      ck_qtr = 1'b0;
      #(period_ns / 2.0);
      divider++;
    end
  end

  // PHY models and scheduled controller words, on falling edges
  pc_memory memory [2];
  engine_checker results [ENGINES];
  prbs_track track [2];
  engine_cfg_t cfg;
  bit models_on;
  longint now;
  logic [2*CMD_BITS-1:0] sched_row [longint];
  logic [2*CMD_BITS-1:0] sched_col [longint];
  logic [1:0] sched_wren [longint];
  logic [1:0] sched_rden [longint];

  // controller words and PHY pins by cycle
  typedef struct {
    logic [2*CMD_BITS-1:0] row;
    logic [2*CMD_BITS-1:0] col;
    logic [1:0] wren;
    logic [1:0] rden;
  } mc_words_t;
  mc_words_t driven [longint];
  mc_words_t launched [longint];

  function automatic void bench_fail(input string message);
    errors++;
    $error("cycle %0d: %s", now, message);
  endfunction

  initial begin
    now = 0;
    models_on = 0;
  end

  always @(negedge ck_dfi) begin
    logic [DFI_BITS-1:0] rddata;
    logic [1:0] rddata_valid;
    mc_words_t words;
    now++;

    rddata = '0;
    rddata_valid = '0;
    if (models_on)
      for (int pc = 0; pc < 2; pc++) begin
        logic valid;
        valid = 1'b0;
        memory[pc].cycle(now, phy_dfi_row[CMD_BITS*pc +: CMD_BITS], phy_dfi_col[CMD_BITS*pc +: CMD_BITS],
                         phy_dfi_wrdata_en[pc], phy_dfi_rddata_en[pc], phy_dfi_wrdata, rddata, valid);
        rddata_valid[pc] = valid;
      end
    phy_dfi_rddata <= rddata;
    phy_dfi_rddata_valid <= rddata_valid;

    launched[now] = '{row: phy_dfi_row, col: phy_dfi_col, wren: phy_dfi_wrdata_en, rden: phy_dfi_rddata_en};
    words.row = sched_row.exists(now) ? sched_row[now] : '0;
    words.col = sched_col.exists(now) ? sched_col[now] : '0;
    words.wren = sched_wren.exists(now) ? sched_wren[now] : '0;
    words.rden = sched_rden.exists(now) ? sched_rden[now] : '0;
    driven[now] = words;
    mc_dfi_row <= words.row;
    mc_dfi_col <= words.col;
    mc_dfi_wrdata_en <= words.wren;
    mc_dfi_rddata_en <= words.rden;
    mc_dfi_wrdata <= '0;
  end

  task automatic wait_dfi(input int count);
    repeat (count)
      @(negedge ck_dfi);
  endtask

  // broadcast bus, register answers and records
  logic [63:0] broadcast_queue[$];
  int broadcasts_sent;
  longint qcycle;
  longint answer_due[$];
  logic [31:0] answer_data;
  int answers;
  int records_seen;
  logic record_valid_last;
  logic [RECORD_BITS-1:0] fr_data_last;

  initial begin
    broadcasts_sent = 0;
    qcycle = 0;
    answers = 0;
    records_seen = 0;
    record_valid_last = 1'b0;
    errors = 0;
  end

  always @(negedge ck_qtr) begin
    qcycle++;
    if (broadcast_queue.size() != 0) begin
      logic [63:0] word;
      word = broadcast_queue.pop_front();
      bc_valid <= 1'b1;
      bc_op <= word;
      if (word[63:60] == 4'(BC_REG_READ) && word[59:58] == CHANNEL)
        answer_due.push_back(qcycle + REG_READ_LATENCY);
      broadcasts_sent++;
    end else begin
      bc_valid <= 1'b0;
      bc_op <= '0;
    end
    if (rst_n && st_rvalid === 1'b1) begin
      if (answer_due.size() == 0 || answer_due[0] != qcycle)
        bench_fail($sformatf("st_rvalid in ck_qtr cycle %0d with no answer due", qcycle));
      else begin
        answer_data = st_rdata;
        answers++;
        void'(answer_due.pop_front());
      end
    end else if (answer_due.size() != 0 && answer_due[0] <= qcycle) begin
      bench_fail($sformatf("register answer due in ck_qtr cycle %0d missing", answer_due[0]));
      void'(answer_due.pop_front());
    end
    if (rst_n && record_valid_last === 1'b1 && fr_ready) begin
      records_seen++;
      bench_fail($sformatf("record from a fault-free memory: %s", record_text(record_t'(fr_data_last))));
    end
    record_valid_last = fr_valid;
    fr_data_last = fr_data;
    if (rst_n && $isunknown({st_done_tag, st_busy, st_fail, st_rvalid, fr_valid}))
      bench_fail("unknown status or record valid after reset");
  end

  task automatic broadcast(input logic [63:0] word);
    int target;
    target = broadcasts_sent + 1;
    broadcast_queue.push_back(word);
    while (broadcasts_sent < target)
      @(negedge ck_qtr);
    @(negedge ck_qtr);
  endtask

  function automatic logic [63:0] register_word(input bc_kind_e kind, input logic [7:0] address,
                                                input logic [31:0] data);
    logic [63:0] word;
    word = '0;
    word[63:60] = kind;
    word[59:58] = CHANNEL;
    word[47:40] = address;
    word[31:0] = data;
    return word;
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    broadcast(register_word(BC_REG_WRITE, address, data));
    case (address)
      REG_ROW_RANGE: {cfg.row_hi, cfg.row_lo} = {data[30:16], data[14:0]};
      REG_COL_RANGE: {cfg.col_hi, cfg.col_lo} = {data[13:8], data[5:0]};
      REG_BANK_RANGE: {cfg.sid_hi, cfg.sid_lo, cfg.bank_hi, cfg.bank_lo} = data[11:0];
      REG_TIMING0: {cfg.t_rc, cfg.t_ras, cfg.t_rp, cfg.t_rcd} = data;
      REG_TIMING1: {cfg.t_faw, cfg.t_rrd, cfg.t_rtp, cfg.t_wr} = data;
      REG_TIMING2: {cfg.t_wtr_l, cfg.t_wtr_s, cfg.t_ccd_l, cfg.t_ccd_s} = data;
      REG_TIMING3: {cfg.write_latency, cfg.read_latency, cfg.t_rtw} = data[23:0];
      REG_REFRESH: {cfg.refresh_enable, cfg.t_rfc, cfg.t_refi} = {data[31], data[25:16], data[15:0]};
      REG_PRBS_SEED: cfg.prbs_seed = data;
      default: ;
    endcase
    if (address == REG_ROW_RANGE || address == REG_COL_RANGE || address == REG_BANK_RANGE)
      for (int pc = 0; pc < 2; pc++)
        track[pc].note_range_write();
    for (int pc = 0; pc < 2; pc++)
      memory[pc].cfg = cfg;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    int answers_before;
    answers_before = answers;
    broadcast(register_word(BC_REG_READ, address, '0));
    repeat (REG_READ_LATENCY + 1)
      @(negedge ck_qtr);
    if (answers == answers_before) begin
      bench_fail($sformatf("no answer to the read of register %02h", address));
      data = 'x;
    end else
      data = answer_data;
  endtask

  task automatic set_box(input int row_lo, input int row_hi, input int col_lo, input int col_hi, input int bank_lo,
                         input int bank_hi);
    reg_write(REG_ROW_RANGE, {1'b0, 15'(row_hi), 1'b0, 15'(row_lo)});
    reg_write(REG_COL_RANGE, {18'd0, 6'(col_hi), 2'd0, 6'(col_lo)});
    reg_write(REG_BANK_RANGE, {20'd0, 2'd0, 2'd0, 4'(bank_hi), 4'(bank_lo)});
  endtask

  task automatic enter_test();
    logic [31:0] status;
    reg_write(REG_MODE, 32'h7);
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_STATUS, status);
      if (status[0] === 1'b1 && status[1] === 1'b0)
        return;
    end
    bench_fail("channel not in test after the MODE write");
  endtask

  // one element on both pseudo-channels, done within limit ck_qtr cycles
  logic tag;
  int element_count;
  longint element_started;
  longint element_ended;

  task automatic run_element(input element_t element, input int limit);
    access_t accesses[$];
    logic [63:0] word;
    longint waited;
    tag = ~tag;
    for (int pc = 0; pc < 2; pc++) begin
      element_model::build(element, cfg, pc, 8'(element_count), track[pc], accesses);
      memory[pc].expect_accesses(accesses);
      memory[pc].arm_stream(results[engine_of_pc(pc)]);
    end
    word = element_word(4'(BC_ELEMENT), element);
    word[15] = tag;
    word[7:0] = 8'(element_count);
    element_started = now;
    broadcast(word);
    element_count++;
    waited = 0;
    while (st_done_tag !== {ENGINES{tag}}) begin
      @(negedge ck_qtr);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("element %0d not finished after %0d ck_qtr cycles", element_count - 1, limit));
        break;
      end
    end
    element_ended = now;
    for (int pc = 0; pc < 2; pc++) begin
      if (memory[pc].expected.size() != 0)
        bench_fail($sformatf("pc %0d: %0d accesses of element %0d not issued at done", pc,
                             memory[pc].expected.size(), element_count - 1));
      if (!memory[pc].idle())
        bench_fail($sformatf("pc %0d: data phases still in flight at done", pc));
      memory[pc].expected.delete();
      memory[pc].disarm_refresh();
    end
  endtask

  // tRCD 0 and 4 with refresh at the shortest allowed tREFI, max(19, tRFC + tRP + tRCD + 2)
  task automatic run_short_trcd();
    int refi;
    element_t element;
    set_box(0, 7, 0, 1, 0, 1);
    for (int round = 0; round < 2; round++) begin
      int t_rcd;
      int t_rp;
      int t_rfc;
      t_rcd = (round == 0) ? 0 : 4;
      t_rp = 7;
      t_rfc = (round == 0) ? 10 : 6;
      refi = t_rfc + t_rp + t_rcd + 2;
      if (refi < 19)
        refi = 19;
      reg_write(REG_TIMING0, {8'd24, 8'd17, 8'(t_rp), 8'(t_rcd)});
      reg_write(REG_REFRESH, {1'b1, 5'd0, 10'(t_rfc), 16'(refi)});
      if (round == 0)
        enter_test();
      $display("tRCD %0d, tRP %0d, tRFC %0d, tREFI %0d", t_rcd, t_rp, t_rfc, refi);
      element = make_element(ORDER_ROW_FAST, 1'b0, BG_CHECKER, 1, op_write(1));
      element.refresh = 1'b1;
      run_element(element, 6000);
      element = make_element(ORDER_ROW_FAST, 1'b0, BG_CHECKER, 1, op_read(1));
      element.refresh = 1'b1;
      run_element(element, 6000);
      for (int pc = 0; pc < 2; pc++)
        $display("pc %0d: %0d ACT, %0d REF, longest REF interval %0d ck_dfi cycles", pc, memory[pc].acts,
                 memory[pc].refs, memory[pc].refresh_interval_max);
    end
  endtask

  // REF bound with a long tRP. The memory model checks the bound only while an element's accesses run, so
  // the bench also checks it between the REFs of each element, which covers a refresh that falls due in the
  // tRP wait of the PREA at the end of a pass. tREFI is swept to move the due points across those waits.
  task automatic run_refresh_bound();
    int refi_values[$] = '{80, 87, 95, 103, 111, 119, 127, 136, 145, 154, 163, 172};
    element_t element;
    int checked;
    set_box(0, 0, 0, 7, 0, 3);
    reg_write(REG_TIMING0, {8'd66, 8'd4, 8'd60, 8'd2});
    reg_write(REG_TIMING1, {8'd4, 8'd1, 8'd1, 8'd1});
    enter_test();
    checked = 0;
    foreach (refi_values[i]) begin
      longint limit;
      longint previous;
      reg_write(REG_REFRESH, {1'b1, 5'd0, 10'd10, 16'(refi_values[i])});
      element = make_element(ORDER_BANK_FAST, 1'b0, BG_SOLID, 1, op_write(i % 2));
      element.refresh = 1'b1;
      run_element(element, 8000);
      limit = 2 * (longint'(cfg.t_refi) + longint'(refresh_wait_half()) + longint'(cfg.t_rp) + 2);
      previous = -1;
      foreach (memory[0].ref_log[j]) begin
        longint at;
        at = memory[0].ref_log[j];
        if (at < element_started || at > element_ended)
          continue;
        if (previous >= 0) begin
          checked++;
          if (at - previous > limit)
            bench_fail($sformatf("element %0d (tREFI %0d): REF %0d ck_dfi cycles after the one before, at most %0d",
                                 element_count - 1, cfg.t_refi, at - previous, limit));
        end
        previous = at;
      end
    end
    for (int pc = 0; pc < 2; pc++)
      $display("pc %0d: %0d REF, longest REF interval while accesses ran %0d ck_dfi cycles", pc, memory[pc].refs,
               memory[pc].refresh_interval_max);
    $display("%0d REF intervals inside elements checked", checked);
    if (checked < 3)
      bench_fail($sformatf("only %0d REF intervals inside elements", checked));
  endtask

  // max(tRAS, tRTP, tWR + ceil((WL+2)/2)) in ck_half cycles
  function automatic int refresh_wait_half();
    int wait_half;
    wait_half = int'(cfg.t_ras);
    if (int'(cfg.t_rtp) > wait_half)
      wait_half = int'(cfg.t_rtp);
    if (int'(cfg.t_wr) + (int'(cfg.write_latency) + 3) / 2 > wait_half)
      wait_half = int'(cfg.t_wr) + (int'(cfg.write_latency) + 3) / 2;
    return wait_half;
  endfunction

  // elements right after the first reset from power-up
  task automatic run_power_up();
    element_t element;
    set_box(0, 1, 0, 1, 0, 7);
    enter_test();
    element = make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 1, op_write(0));
    run_element(element, 3000);
    element = make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 1, op_read(0));
    run_element(element, 3000);
    for (int pc = 0; pc < 2; pc++)
      $display("pc %0d: %0d ACT, %0d WR, %0d RD", pc, memory[pc].acts, memory[pc].writes, memory[pc].reads);
  endtask

  // A WR without write data in bypass, then the switch into test long after its data window. A PRE on pc 1
  // in every cycle shows where commands start to be blocked, and wrdata_en on pc 0 is driven just after that,
  // within WL of the block. No accepted WR owns those enables, so none may reach the PHY. WL is 30 to give
  // the window some width.
  task automatic run_unpaired_write();
    logic [31:0] value;
    longint start;
    longint queued;
    longint window_end;
    logic [CMD_BITS-1:0] probe;
    int passed_blocked;
    int dropped;
    int enables_blocked;
    int blocked_cycles;
    longint first_blocked;
    longint first_enable;
    reg_write(REG_TIMING3, {8'd0, 8'd30, 8'd20, 8'd8});
    probe = row_word(ROW_PRE, 0, 3, 0);
    start = now + 4;
    sched_col[start] = {24'd0, col_word(COL_WR, 0, 0, 5)};
    wait_dfi(2 * int'(cfg.write_latency) + 40);

    @(negedge ck_qtr);
    queued = now;
    window_end = queued + 80;
    first_enable = queued + 22;
    for (longint t = queued + 1; t <= window_end; t++)
      sched_row[t] = {probe, 24'd0};
    for (longint t = first_enable; t < first_enable + 12; t++)
      sched_wren[t] = 2'b01;
    broadcast(register_word(BC_REG_WRITE, REG_MODE, 32'h7));
    while (now < window_end + 4)
      @(negedge ck_dfi);

    passed_blocked = 0;
    dropped = 0;
    enables_blocked = 0;
    blocked_cycles = 0;
    first_blocked = -1;
    for (longint t = queued + 1; t <= window_end; t++) begin
      bit accepted;
      logic [2:0] op;
      op = launched[t + 3].row[2*CMD_BITS-1 -: 3];
      accepted = op === 3'(ROW_PRE);
      if (!accepted && op !== 3'(ROW_NOP))
        bench_fail($sformatf("probe of cycle %0d reached the PHY as op %0d", t, op));
      if (accepted) begin
        if (first_blocked >= 0)
          bench_fail($sformatf("probe of cycle %0d accepted after commands were blocked in cycle %0d", t,
                               first_blocked));
        if (launched[t + 3].wren[0] !== driven[t].wren[0])
          bench_fail($sformatf("wrdata_en of cycle %0d changed in bypass", t));
      end else begin
        if (first_blocked < 0)
          first_blocked = t;
        blocked_cycles++;
        if (driven[t].wren[0]) begin
          enables_blocked++;
          if (launched[t + 3].wren[0] !== 1'b0) begin
            passed_blocked++;
            bench_fail($sformatf("wrdata_en of cycle %0d passed, %0d cycles after commands were blocked, with no WR accepted since cycle %0d",
                                 t, t - first_blocked, start));
          end else
            dropped++;
        end else if (launched[t + 3].wren[0] !== 1'b0)
          bench_fail($sformatf("wrdata_en at the PHY for cycle %0d, which the controller did not drive", t));
      end
    end
    $display("commands blocked from cycle %0d, enables driven from cycle %0d, %0d of them after the block, %0d passed",
             first_blocked, first_enable, enables_blocked, passed_blocked);
    if (first_blocked < 0 || first_blocked > first_enable)
      bench_fail("the enables did not start after the block: the window is misplaced");
    else if (first_enable + 12 > first_blocked + int'(cfg.write_latency))
      bench_fail("the enables reach past WL after the block: the window is misplaced");
    reg_read(REG_DROP_WR, value);
    if (value !== 32'(dropped))
      bench_fail($sformatf("DROP_WR %0d, %0d enables dropped", value, dropped));
    reg_read(REG_DROP_CMD, value);
    if (value !== 32'(blocked_cycles))
      bench_fail($sformatf("DROP_CMD %0d, %0d probe commands blocked", value, blocked_cycles));
  endtask

  // One column access every 2 ck_dfi cycles per engine in a bank-fast element of one direction with its rows
  // open, at WL 8 and RL 20 and again at the longest latencies that keep that rate: WL 54, and RL 29 with the
  // PHY's longest return of 16 cycles.
  task automatic run_column_rate();
    int latencies[2][2] = '{'{8, 20}, '{54, 29}};
    set_box(0, 0, 0, 15, 0, 15);
    enter_test();
    for (int pc = 0; pc < 2; pc++)
      memory[pc].keep_column_log = 1;
    foreach (latencies[i]) begin
      reg_write(REG_TIMING3, {8'd0, 8'(latencies[i][0]), 8'(latencies[i][1]), 8'd8});
      if (i == 1)
        for (int pc = 0; pc < 2; pc++)
          memory[pc].return_latency_min = memory[pc].return_latency_max;
      for (int direction = 0; direction < 2; direction++) begin
        element_t element;
        element = make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 1, (direction == 0) ? op_write(0) : op_read(0));
        run_element(element, 4000);
        for (int pc = 0; pc < 2; pc++) begin
          int gap;
          int columns;
          gap = column_gap(memory[pc].column_log, memory[pc].row_command_log, element_started, element_ended);
          columns = 0;
          foreach (memory[pc].column_log[j])
            if (memory[pc].column_log[j].at >= element_started && memory[pc].column_log[j].at <= element_ended)
              columns++;
          $display("WL %0d, RL %0d, %s: pc %0d, %0d column commands, longest gap %0d ck_dfi cycles",
                   cfg.write_latency, cfg.read_latency, (direction == 0) ? "writes" : "reads", pc, columns, gap);
          if (columns != 256)
            bench_fail($sformatf("pc %0d: %0d column commands in the element, expected 256", pc, columns));
          if (gap > 2)
            bench_fail($sformatf("pc %0d: %0d ck_dfi cycles between two %s with their rows open, at most 2", pc,
                                 gap, (direction == 0) ? "writes" : "reads"));
        end
      end
    end
  endtask

  initial begin
    rst_n = 1'b0;
    bc_valid = 1'b0;
    bc_op = '0;
    fr_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    mc_dfi_row = '0;
    mc_dfi_col = '0;
    mc_dfi_wrdata = '0;
    mc_dfi_wrdata_en = '0;
    mc_dfi_rddata_en = '0;
    phy_dfi_rddata = '0;
    phy_dfi_rddata_valid = '0;
    finished = 0;
    tag = 1'b0;
    element_count = 0;
    cfg = default_cfg();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "short_trcd";
    for (int pc = 0; pc < 2; pc++) begin
      memory[pc] = new($sformatf("pc%0d memory", pc), int'(CHANNEL), pc);
      track[pc] = new();
    end
    for (int e = 0; e < ENGINES; e++)
      results[e] = new(int'(CHANNEL), e);
    if (ENGINES == 1) begin
      memory[0].refresh_partner = memory[1];
      memory[1].refresh_partner = memory[0];
    end

    repeat (20)
      @(negedge ck_qtr);
    rst_n <= 1'b1;
    @(negedge ck_qtr);
    models_on = test_name != "unpaired_write";
    repeat (4)
      @(negedge ck_qtr);

    case (test_name)
      "short_trcd": run_short_trcd();
      "refresh_bound": run_refresh_bound();
      "power_up": run_power_up();
      "unpaired_write": run_unpaired_write();
      "column_rate": run_column_rate();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    wait_dfi(40);
    finish_run();
  end

  function automatic void finish_run();
    int model_errors;
    model_errors = 0;
    for (int pc = 0; pc < 2; pc++)
      model_errors += memory[pc].errors;
    finished = 1;
    if (errors == 0 && model_errors == 0)
      $display("MUTANT TEST PASS %s", test_name);
    else
      $display("MUTANT TEST FAIL %s (%0d bench errors, %0d model errors)", test_name, errors, model_errors);
    $finish;
  endfunction

  initial begin
    #(200000.0);
    if (!finished) begin
      $display("watchdog: run %s did not finish", test_name);
      errors++;
      finish_run();
    end
  end

endmodule
