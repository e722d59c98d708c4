// Testbench of one channel partition at its ports
module jannu_chan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import jannu_pkg::*;
  import jannu_ref_pkg::*;
  import jannu_mem_pkg::*;
  import jannu_bench_pkg::*;

  localparam logic [1:0] CHANNEL = 2'd2;

  real period_ns;
  string test_name;
  int errors;
  bit finished;

  // clocks and reset
  logic ck_dfi;
  logic ck_half;
  logic ck_qtr;
  logic rst_n;
  int unsigned divider;

  // partition ports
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

  // models
  pc_memory memory [2];
  controller_source source [2];
  engine_checker results [ENGINES];
  prbs_track track [2];
  engine_cfg_t cfg;
  bit models_on;

  // Clocks: ck_half and ck_qtr pulse with ck_dfi on every second and fourth rising edge, as the divider's gates do.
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

  // ck_dfi side: PHY models, controller sources, bypass checks. The bench drives and samples on falling
  // edges, because the partition gates its engine clocks and the simulator may run those flops on either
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

  mc_bundle_t mc_history[$];
  logic [DFI_BITS-1:0] phy_read_history[$];
  logic [1:0] phy_valid_history[$];
  bypass_check_e bypass_check;
  int dropped_commands;
  int dropped_write_cycles;
  int forwarded_commands;
  longint read_forwarded_at[2][$];

  initial begin
    now = 0;
    bypass_check = CHECK_OFF;
    models_on = 0;
  end

  always @(negedge ck_dfi) begin
    logic [DFI_BITS-1:0] rddata;
    logic [1:0] rddata_valid;
    logic [2*CMD_BITS-1:0] row;
    logic [2*CMD_BITS-1:0] col;
    logic [1:0] write_en;
    logic [1:0] read_en;
    logic [DFI_BITS-1:0] wrdata;
    mc_bundle_t sampled;
    now++;

    // PHY and memory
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
    for (int i = 0; i < DFI_BITS; i += 32)
      if (rddata_valid == '0)
        rddata[i +: 32] = $urandom;
    phy_dfi_rddata <= rddata;
    phy_dfi_rddata_valid <= rddata_valid;

    // controller side
    if (models_on)
      for (int pc = 0; pc < 2; pc++)
        source[pc].receive(now, mc_dfi_rddata_valid[pc], mc_dfi_rddata);
    row = '0;
    col = '0;
    write_en = '0;
    read_en = '0;
    wrdata = '0;
    if (models_on)
      for (int pc = 0; pc < 2; pc++)
        source[pc].drive(now, row, col, write_en, read_en, wrdata);

    // bypass pipeline in both directions, from the inputs driven for this cycle
    sampled.row = row;
    sampled.col = col;
    sampled.wrdata = wrdata;
    sampled.wrdata_en = write_en;
    sampled.rddata_en = read_en;
    mc_history.push_back(sampled);
    phy_read_history.push_back(rddata);
    phy_valid_history.push_back(rddata_valid);
    if (mc_history.size() > 4) begin
      void'(mc_history.pop_front());
      void'(phy_read_history.pop_front());
      void'(phy_valid_history.pop_front());
    end
    if (models_on && mc_history.size() == 4)
      check_bypass(mc_history[0], phy_read_history[0], phy_valid_history[0]);

    mc_dfi_row <= row;
    mc_dfi_col <= col;
    mc_dfi_wrdata_en <= write_en;
    mc_dfi_rddata_en <= read_en;
    mc_dfi_wrdata <= wrdata;
  end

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

  // Controller words three cycles old against the PHY pins now, and PHY read data three cycles old at the controller
  function automatic void check_bypass(input mc_bundle_t past, input logic [DFI_BITS-1:0] past_read,
                                       input logic [1:0] past_valid);
    if (bypass_check == CHECK_STRICT) begin
      if (phy_dfi_row !== past.row || phy_dfi_col !== past.col)
        bench_fail($sformatf("bypass command: row %h col %h at the PHY, %h %h from the controller", phy_dfi_row,
                             phy_dfi_col, past.row, past.col));
      if (phy_dfi_wrdata_en !== past.wrdata_en || phy_dfi_rddata_en !== past.rddata_en)
        bench_fail("bypass enables differ");
      if (phy_dfi_wrdata !== past.wrdata)
        bench_fail("bypass write data differs");
      if (mc_dfi_rddata_valid !== past_valid)
        bench_fail($sformatf("bypass rddata_valid %b, PHY gave %b", mc_dfi_rddata_valid, past_valid));
      else if (past_valid != '0 && mc_dfi_rddata !== past_read)
        bench_fail("bypass read data differs");
      for (int pc = 0; pc < 2; pc++)
        if (past.col[CMD_BITS*pc +: CMD_BITS] != '0)
          forwarded_commands++;
    end
    if (bypass_check == CHECK_ACCOUNT)
      for (int pc = 0; pc < 2; pc++) begin
        logic [CMD_BITS-1:0] past_row;
        logic [CMD_BITS-1:0] past_col;
        past_row = past.row[CMD_BITS*pc +: CMD_BITS];
        past_col = past.col[CMD_BITS*pc +: CMD_BITS];
        if (past_row[CMD_BITS-1 -: 3] != 3'd0) begin
          if (phy_dfi_row[CMD_BITS*pc +: CMD_BITS] === past_row)
            forwarded_commands++;
          else
            dropped_commands++;
        end
        if (past_col[CMD_BITS-1 -: 3] != 3'd0) begin
          if (phy_dfi_col[CMD_BITS*pc +: CMD_BITS] === past_col) begin
            forwarded_commands++;
            if (past_col[CMD_BITS-1 -: 3] == 3'(COL_RD))
              read_forwarded_at[pc].push_back(now - 3);
          end else begin
            dropped_commands++;
            if (past_col[CMD_BITS-1 -: 3] == 3'(COL_RD))
              source[pc].discard_read(now - 3);
            if (past_col[CMD_BITS-1 -: 3] == 3'(COL_WR))
              source[pc].discard_write(now - 3);
          end
        end
        if (past.wrdata_en[pc]) begin
          if (phy_dfi_wrdata_en[pc] === 1'b1 && pc_slice(phy_dfi_wrdata, pc) === pc_slice(past.wrdata, pc))
            ;
          else
            dropped_write_cycles++;
        end
        if (mc_dfi_rddata_valid[pc] === 1'b1 && past_valid[pc] !== 1'b1)
          bench_fail($sformatf("controller rddata_valid on pc %0d with no PHY burst three cycles earlier", pc));
        if (mc_dfi_rddata_valid[pc] === 1'b1 && pc_slice(mc_dfi_rddata, pc) !== pc_slice(past_read, pc))
          bench_fail($sformatf("controller read data on pc %0d differs from the PHY burst", pc));
      end
    if (bypass_check == CHECK_OFF)
      for (int pc = 0; pc < 2; pc++)
        if (mc_dfi_rddata_valid[pc] === 1'b1 && source[pc].reads.size() == 0)
          bench_fail($sformatf("read data reached the controller on pc %0d in test", pc));
  endfunction

  // ck_qtr side: broadcast, register answers, records
  longint qcycle;
  longint answer_due[$];
  logic [31:0] answer_data;
  int answers;
  longint accepted_last;
  bit waiting_run;
  int log_gap;
  bit measure_log_gap;
  int records_seen;
  logic [63:0] broadcast_queue[$];
  int broadcasts_sent;
  logic record_valid_last;
  logic [RECORD_BITS-1:0] record_data_last;
  bit ready_stalls;
  bit ready_held;
  int stall_left;

  initial begin
    ready_stalls = 0;
    ready_held = 0;
    stall_left = 0;
    broadcasts_sent = 0;
    record_valid_last = 1'b0;
    qcycle = 0;
    answers = 0;
    accepted_last = -1;
    waiting_run = 0;
    log_gap = 0;
    measure_log_gap = 0;
    records_seen = 0;
    errors = 0;
  end

  always @(negedge ck_qtr) begin
    qcycle++;

    // broadcast operations, one per cycle; a read is answered exactly REG_READ_LATENCY cycles later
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

    // register read answers
    if (rst_n && st_rvalid === 1'b1) begin
      if (answer_due.size() == 0 || answer_due[0] != qcycle)
        bench_fail($sformatf("st_rvalid in ck_qtr cycle %0d, answer due %0d", qcycle,
                             answer_due.size() ? answer_due[0] : -1));
      else begin
        answer_data = st_rdata;
        answers++;
      end
      if (answer_due.size() != 0 && answer_due[0] == qcycle)
        void'(answer_due.pop_front());
    end else if (answer_due.size() != 0 && answer_due[0] <= qcycle) begin
      bench_fail($sformatf("register answer due in ck_qtr cycle %0d missing", answer_due[0]));
      void'(answer_due.pop_front());
    end

    // records: a record moved at the last rising edge if valid was high in the cycle before it
    if (rst_n && record_valid_last === 1'b1 && fr_ready) begin
      record_t record;
      record = record_t'(record_data_last);
      records_seen++;
      check_record(record);
      if (measure_log_gap && accepted_last >= 0 && waiting_run && qcycle - accepted_last > log_gap)
        log_gap = int'(qcycle - accepted_last);
      accepted_last = qcycle;
      waiting_run = 1;
    end else if (record_valid_last !== 1'b1) begin
      waiting_run = 0;
    end
    record_valid_last = fr_valid;
    record_data_last = fr_data;

    // Back-pressure: stalls of 1 to 24 cycles, long enough to fill a fail FIFO and pause its engine. They end
    // once the element's last command is out, and test=record_hold covers a stall at the element's end.
    if (!commands_due())
      stall_left = 0;
    else if (ready_stalls && stall_left == 0 && $urandom_range(5, 0) == 0)
      stall_left = $urandom_range(24, 1);
    fr_ready <= stall_left == 0 && !ready_held;
    if (stall_left != 0)
      stall_left--;
    if (rst_n && $isunknown({st_done_tag, st_busy, st_fail, st_rvalid, fr_valid}))
      bench_fail("unknown status or record valid after reset");
  end

  function automatic bit commands_due();
    return models_on && (memory[0].expected.size() != 0 || memory[1].expected.size() != 0);
  endfunction

  // The queue is popped through a local handle. Popping it through results[engine] made the simulator pop an
  // empty copy and write that back, which emptied the whole queue.
  function automatic void check_record(input record_t record);
    int engine;
    engine_checker engine_results;
    engine = int'(record.engine);
    if (engine >= ENGINES) begin
      bench_fail($sformatf("record from engine %0d: %s", engine, record_text(record)));
      return;
    end
    engine_results = results[engine];
    if (engine_results.expected.size() == 0) begin
      bench_fail($sformatf("record not expected: %s", record_text(record)));
      return;
    end
    if (record !== engine_results.expected[0])
      bench_fail($sformatf("record\n  got      %s\n  expected %s", record_text(record),
                           record_text(engine_results.expected[0])));
    void'(engine_results.expected.pop_front());
  endfunction

  // Broadcast and registers
  // The operations go out from the ck_qtr always block, so that the answer check and the bus agree on the cycle.
  task automatic broadcast(input logic [63:0] word);
    int target;
    target = broadcasts_sent + 1;
    broadcast_queue.push_back(word);
    while (broadcasts_sent < target)
      @(negedge ck_qtr);
    @(negedge ck_qtr);
  endtask

  function automatic logic [63:0] register_word(input bc_kind_e kind, input logic [1:0] channel, input logic all,
                                                input logic [7:0] address, input logic [31:0] data);
    logic [63:0] word;
    word = '0;
    word[63:60] = kind;
    word[59:58] = channel;
    word[57] = all;
    word[47:40] = address;
    word[31:0] = data;
    return word;
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    broadcast(register_word(BC_REG_WRITE, CHANNEL, 1'b0, address, data));
    note_register(address, data);
  endtask

  function automatic void note_register(input logic [7:0] address, input logic [31:0] data);
    case (address)
      REG_ROW_RANGE: begin
        cfg.row_lo = data[14:0];
        cfg.row_hi = data[30:16];
      end
      REG_COL_RANGE: begin
        cfg.col_lo = data[5:0];
        cfg.col_hi = data[13:8];
      end
      REG_BANK_RANGE: begin
        cfg.bank_lo = data[3:0];
        cfg.bank_hi = data[7:4];
        cfg.sid_lo = data[9:8];
        cfg.sid_hi = data[11:10];
      end
      REG_TIMING0: {cfg.t_rc, cfg.t_ras, cfg.t_rp, cfg.t_rcd} = data;
      REG_TIMING1: {cfg.t_faw, cfg.t_rrd, cfg.t_rtp, cfg.t_wr} = data;
      REG_TIMING2: {cfg.t_wtr_l, cfg.t_wtr_s, cfg.t_ccd_l, cfg.t_ccd_s} = data;
      REG_TIMING3: {cfg.write_latency, cfg.read_latency, cfg.t_rtw} = data[23:0];
      REG_REFRESH: begin
        cfg.t_refi = data[15:0];
        cfg.t_rfc = data[25:16];
        cfg.refresh_enable = data[31];
      end
      REG_PRBS_SEED: cfg.prbs_seed = data;
      REG_GEOMETRY: begin
        cfg.row_bits = data[3:0];
        cfg.col_bits = data[6:4];
      end
      REG_CLEAR: begin
        if (data[0])
          for (int e = 0; e < ENGINES; e++)
            results[e].clear_map();
        if (data[2])
          for (int e = 0; e < ENGINES; e++)
            results[e].clear_counters();
        if (data[3])
          for (int pc = 0; pc < 2; pc++)
            track[pc].clear();
      end
      default: ;
    endcase
    if (address == REG_ROW_RANGE || address == REG_COL_RANGE || address == REG_BANK_RANGE)
      for (int pc = 0; pc < 2; pc++)
        track[pc].note_range_write();
    for (int pc = 0; pc < 2; pc++) begin
      memory[pc].cfg = cfg;
      source[pc].cfg = cfg;
    end
  endfunction

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    int answers_before;
    answers_before = answers;
    broadcast(register_word(BC_REG_READ, CHANNEL, 1'b0, address, '0));
    repeat (REG_READ_LATENCY + 1)
      @(negedge ck_qtr);
    if (answers == answers_before) begin
      bench_fail($sformatf("no answer to the read of register %02h", address));
      data = 'x;
    end else
      data = answer_data;
  endtask

  task automatic set_box(input int row_lo, input int row_hi, input int col_lo, input int col_hi, input int bank_lo,
                         input int bank_hi, input int sid_lo, input int sid_hi);
    reg_write(REG_ROW_RANGE, {1'b0, 15'(row_hi), 1'b0, 15'(row_lo)});
    reg_write(REG_COL_RANGE, {18'd0, 6'(col_hi), 2'd0, 6'(col_lo)});
    reg_write(REG_BANK_RANGE, {20'd0, 2'(sid_hi), 2'(sid_lo), 4'(bank_hi), 4'(bank_lo)});
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit, input string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] === value)
        return;
    end
    bench_fail($sformatf("timed out waiting for %s", what));
  endtask

  task automatic enter_test();
    reg_write(REG_MODE, 32'h7);
    wait_status(0, 1'b1, 400, "test_active");
    wait_status(1, 1'b0, 50, "changing to fall");
  endtask

  task automatic enter_bypass();
    reg_write(REG_MODE, 32'h6);
    wait_status(0, 1'b0, 400, "test_active to fall");
    wait_status(1, 1'b0, 50, "changing to fall");
    for (int pc = 0; pc < 2; pc++)
      memory[pc].disarm_stream();
  endtask

  // Elements
  logic tag;
  int element_count;
  longint element_started;
  longint element_ended;

  task automatic run_element(input element_t element, input int limit = 60000, input bit [1:0] pcs = 2'b11);
    access_t accesses[$];
    logic [63:0] word;
    logic [ENGINES-1:0] busy_seen;
    longint waited;
    tag = ~tag;
    for (int pc = 0; pc < 2; pc++) begin
      if (!pcs[pc])
        continue;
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
    busy_seen = '0;
    waited = 0;
    while (st_done_tag !== {ENGINES{tag}}) begin
      @(negedge ck_qtr);
      busy_seen |= st_busy;
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("element %0d not finished after %0d ck_qtr cycles", element_count - 1, limit));
        break;
      end
    end
    element_ended = now;
    if (st_busy !== '0)
      bench_fail($sformatf("busy %b after done", st_busy));
    for (int pc = 0; pc < 2; pc++) begin
      if (memory[pc].expected.size() != 0)
        bench_fail($sformatf("pc %0d: %0d accesses of the element not issued at done", pc,
                             memory[pc].expected.size()));
      if (!memory[pc].idle())
        bench_fail($sformatf("pc %0d: data phases still in flight at done", pc));
      memory[pc].disarm_refresh();
    end
    for (int e = 0; e < ENGINES; e++)
      if (results[e].expected.size() != 0)
        bench_fail($sformatf("engine %0d: %0d records missing at done, next %s", e, results[e].expected.size(),
                             record_text(results[e].expected[0])));
  endtask

  task automatic check_maps();
    logic [31:0] word;
    for (int e = 0; e < ENGINES; e++) begin
      for (int w = 0; w < MAP_WORDS * PCS_PER_ENGINE; w++) begin
        logic [31:0] expected;
        expected = '0;
        for (int b = 0; b < 32; b++)
          if (32 * w + b < MAP_BITS * PCS_PER_ENGINE)
            expected[b] = results[e].map[32 * w + b];
        reg_read(8'(REG_FAILMAP + 16 * e + w), word);
        if (word !== expected)
          bench_fail($sformatf("fail map engine %0d word %0d: %08h, expected %08h", e, w, word, expected));
      end
      if (st_fail[e] !== |fail_bits(e))
        bench_fail($sformatf("st_fail[%0d] is %b", e, st_fail[e]));
    end
  endtask

  function automatic logic [MAP_BITS*PCS_PER_ENGINE-1:0] fail_bits(input int e);
    logic [MAP_BITS*PCS_PER_ENGINE-1:0] bits;
    bits = '0;
    for (int j = 0; j < PCS_PER_ENGINE; j++)
      for (int s = 0; s < SIDS; s++)
        for (int k = 0; k < PC_LANES; k++)
          bits[j * MAP_BITS + s * MAP_KINDS * PC_LANES + k] = results[e].map[j * MAP_BITS + s * MAP_KINDS * PC_LANES + k];
    return bits;
  endfunction

  function automatic bit dfi_idle();
    for (int pc = 0; pc < 2; pc++)
      if (phy_dfi_row[CMD_BITS*pc + CMD_BITS - 1 -: 3] !== 3'd0 || phy_dfi_col[CMD_BITS*pc + CMD_BITS - 1 -: 3] !== 3'd0)
        return 0;
    return phy_dfi_wrdata_en === '0 && phy_dfi_rddata_en === '0;
  endfunction

  task automatic wait_dfi(input int count);
    repeat (count)
      @(negedge ck_dfi);
  endtask

  task automatic wait_sources_idle(input int limit);
    for (int i = 0; i < limit; i++) begin
      if (!source[0].busy(now) && !source[1].busy(now) && memory[0].idle() && memory[1].idle())
        return;
      @(negedge ck_dfi);
    end
    bench_fail($sformatf("controller traffic did not drain: pc0 %0d reads %0d scheduled, pc1 %0d reads %0d scheduled, memory idle %0d %0d",
                         source[0].reads.size(), source[0].col_at.num() + source[0].row_at.num(), source[1].reads.size(),
                         source[1].col_at.num() + source[1].row_at.num(), memory[0].idle(), memory[1].idle()));
  endtask

  function automatic void reset_models();
    tag = 1'b0;
    element_count = 0;
    cfg = default_cfg();
    for (int pc = 0; pc < 2; pc++) begin
      track[pc].clear();
      memory[pc].element_first.delete();
      memory[pc].element_last.delete();
      memory[pc].cfg = cfg;
      source[pc].cfg = cfg;
    end
    for (int e = 0; e < ENGINES; e++) begin
      results[e].clear_map();
      results[e].clear_counters();
      results[e].expected.delete();
    end
    answer_due.delete();
  endfunction

  // Runs
  element_t march[$];

  function automatic void march_c_minus(input background_e background, input order_e order);
    march.delete();
    march.push_back(make_element(order, 1'b0, background, 1, op_write(0)));
    march.push_back(make_element(order, 1'b0, background, 2, op_read(0), op_write(1)));
    march.push_back(make_element(order, 1'b0, background, 2, op_read(1), op_write(0)));
    march.push_back(make_element(order, 1'b1, background, 2, op_read(0), op_write(1)));
    march.push_back(make_element(order, 1'b1, background, 2, op_read(1), op_write(0)));
    march.push_back(make_element(order, 1'b0, background, 1, op_read(0)));
  endfunction

  task automatic run_workload();
    element_t write_all;
    element_t read_all;
    int gap;
    set_box(0, 0, 0, 63, 0, 15, 0, 0);
    enter_test();
    for (int pc = 0; pc < 2; pc++)
      memory[pc].keep_column_log = 1;
    write_all = make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 1, op_write(0));
    read_all = make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 1, op_read(0));
    run_element(write_all);

    // the PHY's longest return on every read, which fills the read owner queues
    for (int pc = 0; pc < 2; pc++)
      memory[pc].return_latency_min = memory[pc].return_latency_max;
    run_element(read_all);
    gap = 0;
    for (int pc = 0; pc < 2; pc++) begin
      int pc_gap;
      pc_gap = column_gap(memory[pc].column_log, memory[pc].row_command_log, 0, now);
      $display("pc %0d: %0d column commands, longest same-direction gap %0d", pc, memory[pc].column_log.size(),
               pc_gap);
      if (pc_gap > gap)
        gap = pc_gap;
    end
    $display("FIGURE column_gap_cycles %0d", gap);
    if (records_seen != 0)
      bench_fail($sformatf("%0d records from a fault-free workload", records_seen));
    check_maps();
  endtask

  // Full column rate with RL + R at 47, the most that the read tag queue covers
  task automatic run_long_read_latency();
    int read_latencies[3] = '{31, 30, 29};
    int returns[3] = '{1, 8, 16};
    string names[4] = '{"ascending w0", "ascending r0", "descending w1", "descending r1"};
    element_t read_all;
    enter_test();
    for (int pc = 0; pc < 2; pc++)
      memory[pc].keep_column_log = 1;
    return_latency(16);
    foreach (read_latencies[i]) begin
      int columns;
      columns = 10 - i;
      set_box(0, 0, 0, columns - 1, 0, 15, 0, 0);
      reg_write(REG_TIMING3, {8'd0, 8'd8, 8'(read_latencies[i]), cfg.t_rtw});
      march.delete();
      march.push_back(make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 1, op_write(0)));
      march.push_back(make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 1, op_read(0)));
      march.push_back(make_element(ORDER_BANK_FAST, 1'b1, BG_CHECKER, 1, op_write(1)));
      march.push_back(make_element(ORDER_BANK_FAST, 1'b1, BG_CHECKER, 1, op_read(1)));
      foreach (march[j]) begin
        int reads_before;
        reads_before = reads_checked();
        run_element(march[j]);
        full_rate($sformatf("RL %0d, %s", read_latencies[i], names[j]), columns);
        if (!march[j].ops[0].write && reads_checked() - reads_before != 2 * 16 * columns)
          bench_fail($sformatf("RL %0d, %s: %0d reads compared of %0d", read_latencies[i], names[j],
                               reads_checked() - reads_before, 2 * 16 * columns));
      end
    end
    if (records_seen != 0)
      bench_fail($sformatf("%0d records from a fault-free memory", records_seen));

    // Longest gaps just inside and just beyond the read loop, printed only
    set_box(0, 0, 0, 9, 0, 15, 0, 0);
    run_element(make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 1, op_write(0)));
    read_all = make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 1, op_read(0));
    foreach (returns[i])
      for (int loop = 47; loop <= 48; loop++) begin
        int gap;
        return_latency(returns[i]);
        reg_write(REG_TIMING3, {8'd0, 8'd8, 8'(loop - returns[i]), cfg.t_rtw});
        run_element(read_all);
        gap = 0;
        for (int pc = 0; pc < 2; pc++) begin
          int pc_gap;
          pc_gap = column_gap(memory[pc].column_log, memory[pc].row_command_log, element_started, element_ended);
          if (pc_gap > gap)
            gap = pc_gap;
        end
        $display("RL %0d R %0d (RL + R %0d): longest read gap %0d", loop - returns[i], returns[i], loop, gap);
      end
    if (records_seen != 0)
      bench_fail($sformatf("%0d records from a fault-free memory", records_seen));
  endtask

  function automatic void return_latency(input int cycles);
    for (int pc = 0; pc < 2; pc++) begin
      memory[pc].return_latency_min = cycles;
      memory[pc].return_latency_max = cycles;
    end
  endfunction

  function automatic int reads_checked();
    int count;
    count = 0;
    for (int e = 0; e < ENGINES; e++)
      count += results[e].reads_checked;
    return count;
  endfunction

  // Every same-direction gap of the last element is 2, after the ACTs of a bank-fast box of 16 banks
  function automatic void full_rate(input string what, input int columns);
    for (int pc = 0; pc < 2; pc++) begin
      int gap;
      int pairs;
      gap = column_gap_pairs(memory[pc].column_log, memory[pc].row_command_log, element_started, element_ended,
                             pairs);
      if (gap != 2 || pairs < 16 * (columns - 1))
        bench_fail($sformatf("%s: pc %0d longest column gap %0d over %0d pairs, expected 2 over at least %0d", what,
                             pc, gap, pairs, 16 * (columns - 1)));
    end
  endfunction

  task automatic run_bypass();
    logic [31:0] value;
    bypass_check = CHECK_STRICT;
    for (int pc = 0; pc < 2; pc++)
      source[pc].start(now);
    while (!(source[0].transactions >= 10 && source[1].transactions >= 10))
      @(negedge ck_dfi);
    for (int pc = 0; pc < 2; pc++)
      source[pc].stop();
    wait_sources_idle(2000);
    for (int pc = 0; pc < 2; pc++)
      if (source[pc].reads_checked != 4 * source[pc].transactions)
        bench_fail($sformatf("pc %0d: %0d of %0d controller reads returned", pc, source[pc].reads_checked,
                             4 * source[pc].transactions));
    reg_read(REG_DROP_CMD, value);
    if (value !== 0)
      bench_fail($sformatf("DROP_CMD %0d in bypass", value));
    reg_read(REG_DROP_WR, value);
    if (value !== 0)
      bench_fail($sformatf("DROP_WR %0d in bypass", value));
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0)
      bench_fail("test_active in bypass");
    $display("bypass: %0d commands forwarded", forwarded_commands);

    // elements in bypass are echoed at once, with controller traffic still passing
    for (int pc = 0; pc < 2; pc++)
      source[pc].start(now);
    for (int i = 0; i < 3; i++) begin
      logic [63:0] word;
      tag = ~tag;
      word = element_word(4'(BC_ELEMENT), make_element(ORDER_ROW_FAST, 1'b0, BG_SOLID, 1, op_write(0)));
      word[15] = tag;
      broadcast(word);
      @(negedge ck_qtr);
      if (st_done_tag !== {ENGINES{tag}} || st_busy !== '0)
        bench_fail($sformatf("element in bypass: done tag %b busy %b two cycles after it, tag %b", st_done_tag,
                             st_busy, tag));
      repeat (4)
        @(negedge ck_qtr);
    end
    for (int pc = 0; pc < 2; pc++)
      source[pc].stop();
    wait_sources_idle(2000);
  endtask

  task automatic run_march_prbs();
    mem_addr_t a;
    set_box(0, 3, 0, 3, 0, 1, 0, 0);
    reg_write(REG_PRBS_SEED, $urandom);
    enter_test();
    march_c_minus(BG_PRBS, ORDER_ROW_FAST);
    foreach (march[i])
      run_element(march[i]);
    if (records_seen != 0)
      bench_fail($sformatf("%0d records from a fault-free March C-", records_seen));
    check_maps();

    // stuck cells
    a = '{sid: 0, bank: 1, row: 2, col: 3};
    memory[0].add_stuck_cell(a, 5, 3, 1'b1);
    a = '{sid: 0, bank: 0, row: 1, col: 0};
    memory[0].add_stuck_cell(a, 33, 6, 1'b0);
    a = '{sid: 0, bank: 0, row: 3, col: 1};
    memory[1].add_stuck_cell(a, 20, 0, 1'b1);
    foreach (march[i])
      run_element(march[i]);
    for (int e = 0; e < ENGINES; e++)
      $display("engine %0d: %0d reads, %0d failing", e, results[e].reads_checked, results[e].fails_seen);
    if (records_seen == 0)
      bench_fail("stuck cells gave no record");
    check_maps();
    reg_write(REG_CLEAR, 32'h1);
    check_maps();

    // New chain after CLEAR[3], from a seed whose state comes out 0 on pc lane 5 of pc 1 and is replaced by 1
    reg_write(REG_CLEAR, 32'h8);
    reg_write(REG_PRBS_SEED, 32'(15'((pc_lane(1, 5) + 1) * 15'h2f1b)));
    run_element(make_element(ORDER_ROW_FAST, 1'b0, BG_PRBS, 1, op_write(1)));
    run_element(make_element(ORDER_ROW_FAST, 1'b0, BG_PRBS, 1, op_read(1)));
    run_element(make_element(ORDER_ROW_FAST, 1'b1, BG_PRBS, 1, op_read(1)));
    check_maps();
  endtask

  task automatic run_lanes();
    logic [1:0] classes [SIDS][LANES];
    logic [MAP_BITS*PCS_PER_ENGINE-1:0] maps [ENGINES];
    record_t none[$];
    element_t butterfly;
    set_box(0, 1, 0, 3, 0, 1, 0, 1);
    enter_test();
    ready_stalls = 1;
    memory[0].set_lane_fault(7, LANE_STUCK0);
    memory[0].set_lane_fault(34, LANE_STUCK1);
    memory[1].set_lane_fault(12, LANE_OPEN);
    memory[1].set_lane_fault(35, LANE_STUCK0);
    run_element(make_element(ORDER_ROW_FAST, 1'b0, BG_CHECKER, 1, op_write(0)));
    run_element(make_element(ORDER_ROW_FAST, 1'b0, BG_CHECKER, 3, op_read(0), op_write(1), op_read(1)));
    check_maps();
    for (int e = 0; e < ENGINES; e++)
      maps[e] = results[e].map;
    lane_classifier::classify(maps, none, 8, classes);
    for (int s = 0; s < 2; s++)
      for (int lane = 0; lane < LANES; lane++)
        if (classes[s][lane] != 0)
          $display("sid %0d lane %0d: class %0d", s, lane, classes[s][lane]);
    if (records_seen == 0)
      bench_fail("failing lanes gave no record");

    // butterfly over the same cells, which still hold ones: failing reads at a neighbour carry its address
    butterfly = make_element(ORDER_ROW_FAST, 1'b0, BG_CHECKER, 4, op_read(1), op_read(1), op_write(1), op_read(1));
    butterfly.butterfly = 1'b1;
    run_element(butterfly);
    butterfly = make_element(ORDER_COL_FAST, 1'b1, BG_CHECKER, 2, op_read(1), op_read(1));
    butterfly.butterfly = 1'b1;
    run_element(butterfly);

    // A long tRAS leaves a write soon after its ACT with the longer precharge wait.
    reg_write(REG_TIMING0, {8'd48, 8'd40, 8'd7, 8'd7});
    butterfly = make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 1, op_write(0));
    butterfly.butterfly = 1'b1;
    run_element(butterfly);

    // complemented addresses
    butterfly = make_element(ORDER_ROW_FAST, 1'b0, BG_ROW_STRIPE, 1, op_write(1));
    butterfly.complement = 1'b1;
    run_element(butterfly);
    butterfly = make_element(ORDER_ROW_FAST, 1'b0, BG_ROW_STRIPE, 2, op_read(1), op_read(1));
    butterfly.complement = 1'b1;
    butterfly.butterfly = 1'b1;
    run_element(butterfly);
    check_maps();
    ready_stalls = 0;

    // Each map kind on every lane of all four stack IDs: reads of 1 from zeros set only the fail bits, then
    // reads of 0 and of 1 set the two right-value bits.
    reg_write(REG_CLEAR, 32'h1);
    for (int pc = 0; pc < 2; pc++)
      memory[pc].clear_faults();
    set_box(0, 0, 0, 0, 0, 0, 0, 3);
    run_element(make_element(ORDER_ROW_FAST, 1'b0, BG_SOLID, 2, op_write(0), op_read(1)));
    check_maps();
    run_element(make_element(ORDER_ROW_FAST, 1'b0, BG_SOLID, 3, op_read(0), op_write(1), op_read(1)));
    check_maps();
  endtask

  task automatic run_log_rate();
    logic [31:0] value;
    set_box(0, 1, 0, 15, 4, 7, 0, 0);
    enter_test();
    memory[0].set_lane_fault(3, LANE_STUCK1);
    memory[1].set_lane_fault(3, LANE_STUCK1);
    run_element(make_element(ORDER_BANK_FAST, 1'b0, BG_SOLID, 1, op_write(0)));
    measure_log_gap = 1;
    run_element(make_element(ORDER_BANK_FAST, 1'b0, BG_SOLID, 1, op_read(0)));
    measure_log_gap = 0;
    $display("%0d records accepted", records_seen);
    $display("FIGURE log_gap_cycles %0d", log_gap);
    if (records_seen != 2 * 128)
      bench_fail($sformatf("%0d records, expected 256", records_seen));
    reg_read(REG_RECORDS, value);
    if (value !== {16'(ENGINES > 1 ? results[ENGINES - 1].fails_seen : 0), 16'(results[0].fails_seen)})
      bench_fail($sformatf("RECORDS %08h after %0d records", value, records_seen));
  endtask

  // fr_ready held low from the element's last command until well after its last read: done must wait for the
  // last record to be accepted
  task automatic run_record_hold();
    element_t read_all;
    mem_addr_t last;
    set_box(0, 0, 0, 3, 0, 1, 0, 0);
    enter_test();
    last = '{sid: 0, bank: 1, row: 0, col: 3};
    memory[0].add_stuck_cell(last, 9, 2, 1'b1);
    memory[1].add_stuck_cell(last, 30, 5, 1'b1);
    run_element(make_element(ORDER_COL_FAST, 1'b0, BG_SOLID, 1, op_write(0)));
    read_all = make_element(ORDER_COL_FAST, 1'b0, BG_SOLID, 1, op_read(0));
    fork
      run_element(read_all);
      begin
        while (commands_due())
          @(negedge ck_qtr);
        ready_held = 1;
        repeat (200)
          @(negedge ck_qtr);
        ready_held = 0;
      end
    join
    if (records_seen != 2)
      bench_fail($sformatf("%0d records, expected 2", records_seen));
  endtask

  task automatic run_mode_switch();
    logic [31:0] value;
    int drops_before;
    int write_drops_before;
    int transactions_before;
    bypass_check = CHECK_STRICT;
    for (int pc = 0; pc < 2; pc++)
      source[pc].start(now);
    while (!(source[0].transactions >= 3))
      @(negedge ck_dfi);

    // into test with controller reads outstanding
    while (!(source[0].reads.size() != 0 && source[0].col_at.num() != 0))
      @(negedge ck_dfi);
    bypass_check = CHECK_ACCOUNT;
    reg_write(REG_MODE, 32'h7);
    wait_dfi(60);
    for (int pc = 0; pc < 2; pc++)
      source[pc].stop();
    wait_status(0, 1'b1, 400, "test_active");
    wait_sources_idle(2000);
    bypass_check = CHECK_OFF;
    reg_read(REG_DROP_CMD, value);
    $display("into test: %0d controller commands forwarded, %0d dropped, DROP_CMD %0d", forwarded_commands,
             dropped_commands, value);
    if (value !== 32'(dropped_commands))
      bench_fail($sformatf("DROP_CMD %0d, %0d commands dropped", value, dropped_commands));
    reg_read(REG_DROP_WR, value);
    if (value !== 32'(dropped_write_cycles))
      bench_fail($sformatf("DROP_WR %0d, %0d write data cycles dropped", value, dropped_write_cycles));
    if (dropped_commands == 0)
      bench_fail("no controller command was dropped after the switch into test");

    // refused while busy
    set_box(0, 7, 0, 7, 0, 1, 0, 0);
    run_element(make_element(ORDER_ROW_FAST, 1'b0, BG_CHECKER, 1, op_write(1)));
    fork
      run_element(make_element(ORDER_ROW_FAST, 1'b0, BG_CHECKER, 1, op_read(1)));
      begin
        while (!(st_busy != '0))
          @(negedge ck_dfi);
        broadcast(register_word(BC_REG_WRITE, CHANNEL, 1'b0, REG_MODE, 32'h6));
        broadcast(register_word(BC_REG_WRITE, CHANNEL, 1'b0, REG_COL_RANGE, 32'h0000_0200));
        reg_read(REG_STATUS, value);
        if (value[6] !== 1'b1)
          bench_fail($sformatf("mode write while busy not refused, STATUS %08h", value));
        reg_read(REG_MODE, value);
        if (value[0] !== 1'b1)
          bench_fail($sformatf("MODE changed to %08h while busy", value));
      end
    join
    reg_write(REG_COL_RANGE, cfg_register(cfg, REG_COL_RANGE));
    reg_write(REG_CLEAR, 32'h2);
    reg_read(REG_STATUS, value);
    if (value[6] !== 1'b0)
      bench_fail("refused bit not cleared by CLEAR[1]");

    // into bypass right after an element, with idle refresh running
    broadcast({4'(BC_REFRESH), 1'b1, 59'd0});
    run_element(make_element(ORDER_ROW_FAST, 1'b0, BG_CHECKER, 2, op_read(1), op_write(0)));
    reg_write(REG_MODE, 32'h6);
    wait_status(0, 1'b0, 400, "test_active to fall");
    for (int pc = 0; pc < 2; pc++)
      memory[pc].disarm_stream();
    broadcast({4'(BC_REFRESH), 1'b0, 59'd0});
    drops_before = dropped_commands;
    write_drops_before = dropped_write_cycles;
    bypass_check = CHECK_STRICT;
    for (int pc = 0; pc < 2; pc++) begin
      source[pc].transactions = 0;
      source[pc].start(now);
    end
    while (!(source[0].transactions >= 4 && source[1].transactions >= 4))
      @(negedge ck_dfi);
    for (int pc = 0; pc < 2; pc++)
      source[pc].stop();
    wait_sources_idle(2000);
    if (dropped_commands != drops_before || dropped_write_cycles != write_drops_before)
      bench_fail("controller traffic dropped in bypass");

    // into test again in the write phase of a transaction, so that the data of accepted writes is still owed
    reg_write(REG_CLEAR, 32'h4);
    dropped_commands = 0;
    dropped_write_cycles = 0;
    bypass_check = CHECK_STRICT;
    for (int pc = 0; pc < 2; pc++)
      source[pc].start(now);
    transactions_before = source[0].transactions + 1;
    while (source[0].transactions <= transactions_before)
      @(negedge ck_dfi);
    wait_dfi(2 * int'(cfg.t_rcd));
    bypass_check = CHECK_ACCOUNT;
    reg_write(REG_MODE, 32'h7);
    wait_dfi(60);
    for (int pc = 0; pc < 2; pc++)
      source[pc].stop();
    wait_status(0, 1'b1, 400, "test_active");
    wait_sources_idle(2000);
    bypass_check = CHECK_OFF;
    reg_read(REG_DROP_CMD, value);
    if (value !== 32'(dropped_commands))
      bench_fail($sformatf("DROP_CMD %0d, %0d commands dropped", value, dropped_commands));
    reg_read(REG_DROP_WR, value);
    if (value !== 32'(dropped_write_cycles))
      bench_fail($sformatf("DROP_WR %0d, %0d write data cycles dropped", value, dropped_write_cycles));
    $display("into test in the write phase: %0d commands dropped, %0d write data cycles dropped", dropped_commands,
             dropped_write_cycles);

    // MODE[0] changed back in the next cycle, before the quiet point: the channel stays in test
    broadcast_queue.push_back(register_word(BC_REG_WRITE, CHANNEL, 1'b0, REG_MODE, 32'h6));
    broadcast(register_word(BC_REG_WRITE, CHANNEL, 1'b0, REG_MODE, 32'h7));
    wait_status(1, 1'b0, 50, "changing to fall after an abandoned switch into bypass");
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1)
      bench_fail($sformatf("abandoned switch into bypass left STATUS %08h", value));
    run_element(make_element(ORDER_ROW_FAST, 1'b0, BG_CHECKER, 1, op_read(0)));

    // into test in the read phase of a transaction, so that the read enables of accepted RDs are still owed
    enter_bypass();
    reg_write(REG_CLEAR, 32'h4);
    dropped_commands = 0;
    dropped_write_cycles = 0;
    bypass_check = CHECK_STRICT;
    for (int pc = 0; pc < 2; pc++)
      source[pc].start(now);
    transactions_before = source[0].transactions + 1;
    while (source[0].transactions <= transactions_before)
      @(negedge ck_dfi);
    wait_dfi(2 * int'(cfg.t_rcd) + 3 * (2 * int'(cfg.t_ccd_l) + 2) + int'(cfg.write_latency) + 1 + 2 * int'(cfg.t_wtr_l) + 2);
    bypass_check = CHECK_ACCOUNT;
    reg_write(REG_MODE, 32'h7);
    wait_dfi(60);
    for (int pc = 0; pc < 2; pc++)
      source[pc].stop();
    wait_status(0, 1'b1, 400, "test_active");
    wait_sources_idle(2000);
    bypass_check = CHECK_OFF;
    reg_read(REG_DROP_CMD, value);
    if (value !== 32'(dropped_commands))
      bench_fail($sformatf("DROP_CMD %0d, %0d commands dropped", value, dropped_commands));
    $display("into test in the read phase: %0d commands dropped", dropped_commands);
  endtask

  // MODE[0] set and cleared again in the next cycle, in the write phase of a controller transaction: the
  // channel stays in bypass, and a WR dropped meanwhile must not leave its data phases at the PHY
  task automatic run_mode_abandon();
    logic [31:0] value;
    int transactions_before;
    bypass_check = CHECK_STRICT;
    for (int pc = 0; pc < 2; pc++)
      source[pc].start(now);
    transactions_before = source[0].transactions + 1;
    while (source[0].transactions <= transactions_before)
      @(negedge ck_dfi);
    wait_dfi(2 * int'(cfg.t_rcd));
    bypass_check = CHECK_ACCOUNT;
    broadcast_queue.push_back(register_word(BC_REG_WRITE, CHANNEL, 1'b0, REG_MODE, 32'h7));
    broadcast(register_word(BC_REG_WRITE, CHANNEL, 1'b0, REG_MODE, 32'h6));
    wait_status(1, 1'b0, 50, "changing to fall after an abandoned switch into test");
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0)
      bench_fail($sformatf("abandoned switch into test left STATUS %08h", value));
    wait_dfi(100);
    for (int pc = 0; pc < 2; pc++)
      source[pc].stop();
    wait_sources_idle(2000);
    bypass_check = CHECK_OFF;
    reg_read(REG_DROP_CMD, value);
    if (value !== 32'(dropped_commands))
      bench_fail($sformatf("DROP_CMD %0d, %0d commands dropped", value, dropped_commands));
    reg_read(REG_DROP_WR, value);
    if (value !== 32'(dropped_write_cycles))
      bench_fail($sformatf("DROP_WR %0d, %0d write data cycles dropped", value, dropped_write_cycles));
    $display("abandoned switch into test: %0d commands dropped, %0d write data cycles dropped", dropped_commands,
             dropped_write_cycles);
  endtask

  task automatic run_turnaround();
    bit refresh_between;
    int refi_values[6] = '{40, 47, 53, 61, 70, 83};
    set_box(0, 0, 0, 15, 0, 3, 0, 0);
    enter_test();
    for (int pc = 0; pc < 2; pc++)
      memory[pc].keep_column_log = 1;
    run_element(make_element(ORDER_COL_FAST, 1'b0, BG_ROW_STRIPE, 1, op_write(0)));
    refresh_between = 0;
    foreach (refi_values[i]) begin
      element_t element;
      longint last_read;
      longint last_write;
      reg_write(REG_REFRESH, {1'b1, 5'd0, 10'd10, 16'(refi_values[i])});
      for (int pc = 0; pc < 2; pc++) begin
        memory[pc].column_log.delete();
        memory[pc].ref_log.delete();
      end
      element = make_element(ORDER_COL_FAST, 1'b0, BG_ROW_STRIPE, 2, op_read(0), op_write(1));
      element.refresh = 1'b1;
      run_element(element);
      element = make_element(ORDER_COL_FAST, 1'b0, BG_ROW_STRIPE, 1, op_write(0));
      element.refresh = 1'b1;
      run_element(element);
      last_read = -1;
      last_write = -1;
      foreach (memory[0].column_log[j])
        if (memory[0].column_log[j].at < element_started) begin
          if (memory[0].column_log[j].write)
            last_write = memory[0].column_log[j].at;
          else
            last_read = memory[0].column_log[j].at;
        end
      foreach (memory[0].ref_log[j])
        if (memory[0].ref_log[j] > last_read && memory[0].ref_log[j] < last_write)
          refresh_between = 1;
      $display("tREFI %0d: %0d refreshes, refresh between last read and last write: %0d", refi_values[i],
               memory[0].ref_log.size(), refresh_between);
      if (refresh_between)
        break;
    end
    if (!refresh_between)
      bench_fail("no refresh fell between the last read and the last write of an element");
  endtask

  task automatic run_config();
    logic [31:0] value;
    logic [7:0] rw_registers[$] = '{REG_ROW_RANGE, REG_COL_RANGE, REG_BANK_RANGE, REG_TIMING0, REG_TIMING1,
                                    REG_TIMING2, REG_TIMING3, REG_REFRESH, REG_PRBS_SEED, REG_GEOMETRY};
    logic [31:0] masks[$] = '{32'h7fff7fff, 32'h00003f3f, 32'h00000fff, 32'hffffffff, 32'hffffffff, 32'hffffffff,
                              32'h00ffffff, 32'h83ffffff, 32'hffffffff, 32'h0000007f};
    logic [7:0] unused[$] = '{8'h03, 8'h04, 8'h0f, 8'h13, 8'h3f, 8'hff};
    engine_cfg_t defaults;
    defaults = default_cfg();

    // reset values
    reg_read(REG_MODE, value);
    if (value[2:0] !== 3'b110)
      bench_fail($sformatf("MODE reset value %08h", value));
    reg_read(REG_STATUS, value);
    if (value !== 32'h0)
      bench_fail($sformatf("STATUS reset value %08h", value));
    foreach (rw_registers[i]) begin
      reg_read(rw_registers[i], value);
      if ((value & masks[i]) !== cfg_register(defaults, rw_registers[i]))
        bench_fail($sformatf("register %02h reset value %08h, expected %08h", rw_registers[i], value,
                             cfg_register(defaults, rw_registers[i])));
    end

    // write and read back
    foreach (rw_registers[i]) begin
      logic [31:0] data;
      data = $urandom & masks[i];
      reg_write(rw_registers[i], data);
      reg_read(rw_registers[i], value);
      if ((value & masks[i]) !== data)
        bench_fail($sformatf("register %02h read %08h after writing %08h", rw_registers[i], value, data));
    end

    // another channel, and all channels
    broadcast(register_word(BC_REG_WRITE, CHANNEL + 2'd1, 1'b0, REG_PRBS_SEED, 32'h1234_5678));
    reg_read(REG_PRBS_SEED, value);
    if (value === 32'h1234_5678)
      bench_fail("register write for another channel taken");
    broadcast(register_word(BC_REG_WRITE, CHANNEL + 2'd1, 1'b1, REG_PRBS_SEED, 32'h8765_4321));
    reg_read(REG_PRBS_SEED, value);
    if (value !== 32'h8765_4321)
      bench_fail($sformatf("write to all channels not taken, PRBS_SEED %08h", value));
    broadcast(register_word(BC_REG_READ, CHANNEL + 2'd1, 1'b0, REG_PRBS_SEED, '0));
    repeat (4)
      @(negedge ck_qtr);

    // read-only and unused addresses
    reg_write(REG_DROP_CMD, 32'hffff_ffff);
    reg_read(REG_DROP_CMD, value);
    if (value !== 0)
      bench_fail($sformatf("DROP_CMD written to %08h", value));
    foreach (unused[i]) begin
      reg_read(unused[i], value);
      if (value !== 0)
        bench_fail($sformatf("unused register %02h reads %08h", unused[i], value));
    end

    // back-to-back reads, one every third cycle
    broadcast(register_word(BC_REG_READ, CHANNEL, 1'b0, REG_MODE, '0));
    repeat (2)
      @(negedge ck_qtr);
    broadcast(register_word(BC_REG_READ, CHANNEL, 1'b0, REG_PRBS_SEED, '0));
    repeat (6)
      @(negedge ck_qtr);
    foreach (rw_registers[i])
      reg_write(rw_registers[i], cfg_register(defaults, rw_registers[i]));

    // elements with timing values above 64 ck_half
    set_box(0, 1, 0, 0, 0, 15, 0, 0);
    reg_write(REG_TIMING0, {8'd200, 8'd130, 8'd70, 8'd70});
    enter_test();
    run_element(make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 1, op_write(1)));
    run_element(make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 1, op_read(1)));
    enter_bypass();
    reg_write(REG_TIMING0, cfg_register(defaults, REG_TIMING0));

    // engine 1 disabled: it echoes the tag while engine 0 runs
    if (ENGINES == 2) begin
      set_box(0, 1, 0, 7, 0, 1, 0, 0);
      reg_write(REG_MODE, 32'h3);
      wait_status(0, 1'b1, 400, "test_active");
      run_element(make_element(ORDER_COL_FAST, 1'b0, BG_COL_STRIPE, 2, op_write(1), op_read(1)), 60000, 2'b01);
      reg_write(REG_MODE, 32'h7);
      run_element(make_element(ORDER_COL_FAST, 1'b0, BG_COL_STRIPE, 1, op_read(1)), 60000, 2'b11);
      enter_bypass();
    end
  endtask

  task automatic run_resets();
    logic [31:0] value;
    longint reset_at;
    set_box(0, 3, 0, 7, 0, 3, 0, 0);
    enter_test();
    run_element(make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 1, op_write(0)));
    tag = ~tag;
    broadcast(element_word(4'(BC_ELEMENT), make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 1, op_read(0)))
              | (64'(tag) << 15) | 64'(element_count));
    for (int pc = 0; pc < 2; pc++) begin
      memory[pc].disarm_stream();
      memory[pc].expected.delete();
    end
    wait_dfi($urandom_range(200, 40));

    // reset in mid-element
    @(negedge ck_qtr);
    rst_n <= 1'b0;
    reset_at = now;
    for (int pc = 0; pc < 2; pc++)
      memory[pc].partition_reset(1);
    fork
      begin
        repeat (17)
          @(negedge ck_qtr);
      end
      begin
        wait_dfi(2);
        while (!rst_n) begin
          if (!dfi_idle())
            bench_fail($sformatf("DFI outputs not idle %0d cycles into reset", now - reset_at));
          @(negedge ck_dfi);
        end
      end
    join_any
    rst_n <= 1'b1;
    reset_models();
    for (int pc = 0; pc < 2; pc++)
      source[pc].after_reset();
    repeat (2)
      @(negedge ck_qtr);

    // accesses in the first cycle after reset
    bypass_check = CHECK_STRICT;
    for (int pc = 0; pc < 2; pc++) begin
      source[pc].transactions = 0;
      source[pc].start(now + 1);
    end
    reg_read(REG_TIMING0, value);
    if (value !== cfg_register(default_cfg(), REG_TIMING0))
      bench_fail($sformatf("TIMING0 %08h after reset", value));
    if (st_done_tag !== '0 || st_busy !== '0)
      bench_fail($sformatf("done tag %b busy %b after reset", st_done_tag, st_busy));
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0)
      bench_fail("test_active after reset");
    reg_read(REG_FAILMAP, value);
    if (value !== 0)
      bench_fail("fail map not cleared by reset");
    while (!(source[0].transactions >= 3 && source[1].transactions >= 3))
      @(negedge ck_dfi);
    for (int pc = 0; pc < 2; pc++)
      source[pc].stop();
    wait_sources_idle(2000);
    bypass_check = CHECK_OFF;
    for (int pc = 0; pc < 2; pc++)
      memory[pc].partition_reset(0);

    // a full test after it
    set_box(0, 3, 0, 7, 0, 3, 0, 0);
    enter_test();
    march_c_minus(BG_CHECKER, ORDER_BANK_FAST);
    foreach (march[i])
      run_element(march[i]);
    check_maps();
  endtask

  // Refresh of an element whose engine is disabled while it runs
  task automatic run_disable_refresh();
    element_t element;
    logic [31:0] value;
    int refreshes_before;
    set_box(0, 1, 0, 5, 0, 1, 0, 0);
    reg_write(REG_REFRESH, {1'b1, 5'd0, 10'd8, 16'd24});
    enter_test();
    element = make_element(ORDER_ROW_FAST, 1'b0, BG_CHECKER, 4, op_write(0), op_read(0), op_write(1), op_read(1));
    element.refresh = 1'b1;
    refreshes_before = memory[0].refreshes;

    // engine 0 disabled after the element's third REF on pc 0, with MODE[0] kept so that the write is taken
    fork
      run_element(element);
      begin
        while (memory[0].refreshes < refreshes_before + 3)
          @(negedge ck_dfi);
        reg_write(REG_MODE, 32'h5);
        $display("MODE 0x5 written in cycle %0d", now);
      end
    join
    for (int pc = 0; pc < 2; pc++) begin
      longint gap;
      longint bound;
      gap = refresh_gap(pc, element_started, memory[pc].element_last[element_count - 1]);
      bound = memory[pc].cycles(int'(cfg.t_refi)) + memory[pc].refresh_slack();
      $display("pc %0d: longest time without REF in the element %0d cycles, bound %0d", pc, gap, bound);
      if (gap > bound)
        bench_fail($sformatf("pc %0d: %0d cycles without REF in an element with refresh, bound %0d", pc, gap, bound));
    end
    reg_read(REG_MODE, value);
    if (value[2:0] !== 3'b101)
      bench_fail($sformatf("MODE %08h after writing 0x5 during an element", value));
    reg_read(REG_STATUS, value);
    if (value[6] !== 1'b0)
      bench_fail($sformatf("MODE write keeping MODE[0] refused, STATUS %08h", value));

    // The next element runs without engine 0, so with one engine nothing runs and its tag is echoed.
    run_element(element, 60000, ENGINES == 2 ? 2'b10 : 2'b00);
  endtask

  // Elements with refresh at the least tREFI. The tRC of 24 with tRAS 3 and of 72 with tRFC 40 bring the ACT that
  // waits for tRC in just before a due point, too late for its column command, as in the base case.
  task automatic run_least_refresh_interval();
    refresh_floor("base", 32'h1e0b_0204, 32'h0802_0506, 5, 2, 2, 1, 0);
    refresh_floor("tRC 120", 32'h780b_0204, 32'h0802_0506, 5, 2, 2, 1, 0);
    refresh_floor("tRRD 40", 32'h1e0b_0204, 32'h0828_0506, 5, 2, 2, 1, 0);
    refresh_floor("tRAS 3, tRCD 12", 32'h1803_020c, 32'h0802_0506, 5, 2, 2, 1, 0);
    refresh_floor("tRCD 0, tRP 0", 32'h1e0b_0000, 32'h0802_0506, 17, 2, 2, 1, 0);
    refresh_floor("tRFC 40", 32'h4811_0507, 32'h0802_0506, 40, 2, 2, 1, 0);
    refresh_floor("long box", 32'h1e0b_0204, 32'h0802_0506, 5, 1, 7, 3, 1);
  endtask

  // One bank-fast w0 r0 element with tREFI at max(19, tRFC + tRP + tRCD + 2)
  task automatic refresh_floor(input string name, input logic [31:0] timing0, input logic [31:0] timing1,
                               input int t_rfc, input int row_hi, input int col_hi, input int bank_hi, input int sid_hi);
    element_t element;
    int t_refi;
    int columns;
    int blocking;
    int refreshes;
    longint interval;
    longint bound;
    set_box(0, row_hi, 0, col_hi, 0, bank_hi, 0, sid_hi);
    reg_write(REG_TIMING0, timing0);
    reg_write(REG_TIMING1, timing1);
    t_refi = t_rfc + int'(cfg.t_rp) + int'(cfg.t_rcd) + 2;
    if (t_refi < 19)
      t_refi = 19;
    reg_write(REG_REFRESH, {1'b1, 5'd0, 10'(t_rfc), 16'(t_refi)});
    enter_test();

    // Bound in ck_dfi cycles. REF follows REF by at most tREFI and the REF bound, and by at least tREFI + tRP. An
    // ACT tRFC after a REF has room for its column command once tRC, tRRD and tFAW from the ACTs before have run
    // out, so every column command takes at most that many intervals and one more.
    columns = 2 * (row_hi + 1) * (col_hi + 1) * (bank_hi + 1) * (sid_hi + 1);
    blocking = int'(cfg.t_rc);
    if (int'(cfg.t_rrd) > blocking)
      blocking = int'(cfg.t_rrd);
    if (int'(cfg.t_faw) > blocking)
      blocking = int'(cfg.t_faw);
    interval = memory[0].cycles(t_refi) + memory[0].refresh_slack();
    bound = PCS_PER_ENGINE * columns * (1 + (blocking + t_refi + int'(cfg.t_rp) - 1) / (t_refi + int'(cfg.t_rp)))
            * interval + interval + cfg.read_latency + 40;

    element = make_element(ORDER_BANK_FAST, 1'b0, BG_CHECKER, 2, op_write(0), op_read(0));
    element.refresh = 1'b1;
    refreshes = memory[0].refreshes;
    run_element(element, int'(bound / 4) + 1);
    if (st_done_tag === {ENGINES{tag}})
      $display("%s: tREFI %0d, done in %0d cycles with %0d REFs on pc 0, bound %0d", name, t_refi,
               element_ended - element_started, memory[0].refreshes - refreshes, bound);
    else
      bench_fail($sformatf("%s: tREFI %0d, not done in %0d cycles, %0d REFs on pc 0", name, t_refi,
                           element_ended - element_started, memory[0].refreshes - refreshes));
    if (records_seen != 0)
      bench_fail($sformatf("%s: %0d records from a fault-free memory", name, records_seen));

    // A hung engine stays busy, so the next case starts from a reset.
    if (st_done_tag !== {ENGINES{tag}})
      restart();
    else
      enter_bypass();
  endtask

  // longest time without REF from the first REF after from up to upto
  function automatic longint refresh_gap(input int pc, input longint from, input longint upto);
    longint last;
    longint gap;
    last = -1;
    gap = 0;
    foreach (memory[pc].ref_log[i]) begin
      if (memory[pc].ref_log[i] <= from || memory[pc].ref_log[i] > upto)
        continue;
      if (last >= 0 && memory[pc].ref_log[i] - last > gap)
        gap = memory[pc].ref_log[i] - last;
      last = memory[pc].ref_log[i];
    end
    if (last >= 0 && upto - last > gap)
      gap = upto - last;
    return gap;
  endfunction

  // Hand-over into test
  typedef enum int {
    AFTER_WRITE = 0,
    AFTER_READ = 1,
    AFTER_ACT = 2,
    AFTER_ROUND = 3,
    AFTER_REF = 4
  } handover_sync_e;

  function automatic longint sync_mark(input handover_sync_e sync);
    case (sync)
      AFTER_WRITE: return source[0].last_write;
      AFTER_READ: return source[0].last_read;
      AFTER_ACT: return source[0].last_act;
      AFTER_ROUND: return longint'(source[0].activates / source[0].activate_round);
      default: return source[0].last_ref;
    endcase
  endfunction

  task automatic set_timing(input logic [31:0] timing0, input logic [31:0] timing1, input logic [31:0] timing2,
                            input logic [31:0] timing3, input logic [31:0] refresh);
    reg_write(REG_TIMING0, timing0);
    reg_write(REG_TIMING1, timing1);
    reg_write(REG_TIMING2, timing2);
    reg_write(REG_TIMING3, timing3);
    reg_write(REG_REFRESH, refresh);
  endtask

  // The controller streams its traffic until the given command kind has just gone out on pc 0, MODE[0] is set
  // right behind it, and the element is broadcast as soon as STATUS shows the hand-over. The memory model
  // checks the hand-over PREA and the engines' first commands against the controller's last ones.
  task automatic handover_round(input string rule, input traffic_e traffic, input handover_sync_e sync,
                                input element_t element);
    longint mark;
    longint synced;
    longint written_at;
    logic [31:0] status;
    int polls;
    for (int pc = 0; pc < 2; pc++) begin
      source[pc].traffic = traffic;
      source[pc].stream_reset();
      source[pc].start(now);
    end
    bypass_check = CHECK_STRICT;
    wait_dfi(600);
    mark = sync_mark(sync);
    while (sync_mark(sync) == mark)
      @(negedge ck_dfi);
    synced = sync == AFTER_ROUND ? source[0].last_act : sync_mark(sync);
    bypass_check = CHECK_ACCOUNT;
    reg_write(REG_MODE, 32'h7);
    written_at = now;
    wait_dfi(24);
    for (int pc = 0; pc < 2; pc++)
      source[pc].stop();

    polls = 0;
    status = '0;
    while (status[0] !== 1'b1 && polls < 400) begin
      reg_read(REG_STATUS, status);
      polls++;
    end
    if (status[0] !== 1'b1)
      bench_fail($sformatf("%s: no hand-over into test", rule));
    $display("%s: controller command at the PHY in cycle %0d, MODE written by cycle %0d, test_active read in cycle %0d",
             rule, synced + 3, written_at, now);
    run_element(element);
    wait_sources_idle(2000);
    bypass_check = CHECK_OFF;
    enter_bypass();

    // every timing window of this round runs out before the next one starts
    wait_dfi(1200);
  endtask

  task automatic run_handover_write();
    element_t write_first;
    element_t read_first;
    set_box(0, 0, 0, 1, 0, 0, 0, 0);
    write_first = make_element(ORDER_ROW_FAST, 1'b0, BG_CHECKER, 1, op_write(0));
    read_first = make_element(ORDER_ROW_FAST, 1'b0, BG_CHECKER, 1, op_read(0));

    // tWR 13 and WL 33: the last write data ends well after the last WR
    set_timing(32'h0201_0101, 32'h0101_010d, 32'h0101_0101, 32'h0021_1401, 32'h8001_0a28);
    handover_round("tWR", TRAFFIC_WRITES, AFTER_WRITE, write_first);

    // tWTR 150 against the engines' first RD
    set_timing(32'h0201_0101, 32'h0101_0101, 32'h9696_0101, 32'h0008_1401, 32'h8001_0a28);
    handover_round("tWTR", TRAFFIC_WRITES, AFTER_WRITE, read_first);

    // tCCD 150 against the engines' first WR
    set_timing(32'h0201_0101, 32'h0101_0101, 32'h0101_9696, 32'h0008_1401, 32'h8001_0a28);
    handover_round("tCCD", TRAFFIC_WRITES, AFTER_WRITE, write_first);
  endtask

  task automatic run_handover_read();
    element_t write_first;
    set_box(0, 0, 0, 1, 0, 0, 0, 0);
    write_first = make_element(ORDER_ROW_FAST, 1'b0, BG_CHECKER, 2, op_write(0), op_read(0));

    // tRTP 119 with WL 4 and RL 10
    set_timing(32'h0201_0101, 32'h0101_770d, 32'h0101_0101, 32'h0004_0a01, 32'h8001_0a28);
    handover_round("tRTP", TRAFFIC_READS, AFTER_READ, write_first);

    // tRTW 200 against the engines' first WR
    set_timing(32'h0201_0101, 32'h0101_0101, 32'h0101_0101, 32'h0004_0ac8, 32'h8001_0a28);
    handover_round("tRTW", TRAFFIC_READS, AFTER_READ, write_first);
  endtask

  task automatic run_handover_rows();
    element_t write_first;
    set_box(0, 0, 0, 1, 0, 0, 0, 0);
    write_first = make_element(ORDER_ROW_FAST, 1'b0, BG_CHECKER, 1, op_write(0));
    for (int pc = 0; pc < 2; pc++) begin
      source[pc].activate_banks = 4;
      source[pc].activate_round = 4;
      source[pc].activate_refresh = 0;
    end

    // tRRD 200
    set_timing(32'h0201_0101, 32'h01c8_0101, 32'h0101_0101, 32'h0008_1401, 32'h8001_0a28);
    handover_round("tRRD", TRAFFIC_ACTIVATES, AFTER_ACT, write_first);

    // tFAW 255, switched right after the fourth ACT of a group
    set_timing(32'h0201_0101, 32'hff01_0101, 32'h0101_0101, 32'h0008_1401, 32'h8001_0a28);
    handover_round("tFAW", TRAFFIC_ACTIVATES, AFTER_ROUND, write_first);

    // tRC 255 on bank 0, which the element opens first
    for (int pc = 0; pc < 2; pc++) begin
      source[pc].activate_banks = 1;
      source[pc].activate_round = 1;
    end
    set_timing(32'hff01_0101, 32'h0101_0101, 32'h0101_0101, 32'h0008_1401, 32'h8001_0a28);
    handover_round("tRC", TRAFFIC_ACTIVATES, AFTER_ACT, write_first);

    // tRFC 300 after a controller REF
    for (int pc = 0; pc < 2; pc++) begin
      source[pc].activate_banks = 4;
      source[pc].activate_round = 4;
      source[pc].activate_refresh = 1;
    end
    set_timing(32'h0201_0101, 32'h0101_0101, 32'h0101_0101, 32'h0008_1401, 32'h812c_0a28);
    handover_round("tRFC", TRAFFIC_ACTIVATES, AFTER_REF, write_first);
  endtask

  // Engine write and read enables over the whole range of WL and RL
  task automatic run_latency_range();
    int write_latencies[$] = '{0, 1, 2, 3, 4, 5, 8, 17, 33, 34, 35, 36, 37, 50, 63, 64, 65, 67, 68, 99, 100, 127, 128,
                               129, 160, 200, 231, 254, 255};
    int read_latencies[$] = '{2, 3, 4, 19, 36, 64, 100, 128, 200, 254, 255, 1, 0};
    set_box(0, 1, 0, 1, 0, 1, 0, 0);
    enter_test();
    foreach (write_latencies[i])
      latency_pair(write_latencies[i], 20);

    // RL 1 and 0 go last. An engine whose rddata_en comes late gets no data from the PHY model and can hang,
    // which would end the sweep.
    foreach (read_latencies[i])
      latency_pair(8, read_latencies[i]);
  endtask

  task automatic latency_pair(input int write_latency, input int read_latency);
    int records_before;
    int errors_before;
    records_before = records_seen;
    errors_before = errors + memory[0].errors + memory[1].errors;
    reg_write(REG_TIMING3, {8'd0, 8'(write_latency), 8'(read_latency), cfg.t_rtw});
    run_element(make_element(ORDER_ROW_FAST, 1'b0, BG_CHECKER, 1, op_write(0)), 8000);
    run_element(make_element(ORDER_ROW_FAST, 1'b1, BG_CHECKER, 3, op_read(0), op_write(1), op_read(1)), 8000);
    if (records_seen != records_before)
      bench_fail($sformatf("WL %0d RL %0d: %0d records from a fault-free memory", write_latency, read_latency,
                           records_seen - records_before));
    $display("WL %0d RL %0d: %0d errors", write_latency, read_latency,
             errors + memory[0].errors + memory[1].errors - errors_before);

    // A failing value can leave records owed or numbered out of step, so each value starts from cleared counters.
    for (int e = 0; e < ENGINES; e++)
      results[e].expected.delete();
    reg_write(REG_CLEAR, 32'h4);
  endtask

  // Models and the run state
  int retired_model_errors;

  function automatic int model_errors();
    int count;
    count = retired_model_errors;
    for (int pc = 0; pc < 2; pc++)
      count += memory[pc].errors + source[pc].errors;
    return count;
  endfunction

  // The errors of models that are replaced still count for the run.
  function automatic void new_models();
    for (int pc = 0; pc < 2; pc++) begin
      if (memory[pc] != null)
        retired_model_errors += memory[pc].errors + source[pc].errors;
      memory[pc] = new($sformatf("pc%0d memory", pc), int'(CHANNEL), pc);
      source[pc] = new($sformatf("pc%0d controller", pc), pc);
      track[pc] = new();
    end
    for (int e = 0; e < ENGINES; e++)
      results[e] = new(int'(CHANNEL), e);

    // one engine counts refresh for both pseudo-channels from the element's start
    if (ENGINES == 1) begin
      memory[0].refresh_partner = memory[1];
      memory[1].refresh_partner = memory[0];
    end
  endfunction

  function automatic void clear_run_state();
    bypass_check = CHECK_OFF;
    dropped_commands = 0;
    dropped_write_cycles = 0;
    forwarded_commands = 0;
    for (int pc = 0; pc < 2; pc++)
      read_forwarded_at[pc].delete();
    broadcast_queue.delete();
    ready_stalls = 0;
    ready_held = 0;
    stall_left = 0;
    accepted_last = -1;
    waiting_run = 0;
    log_gap = 0;
    measure_log_gap = 0;
    records_seen = 0;
  endfunction

  // Parts of a run
  // A run may hold several parts. Each part after the first starts as a run of its own does, from a reset
  // of the partition with new models, so a failing part leaves nothing behind for the next one.
  string parts[$];
  string verdicts[$];
  string part_name;
  int part_bench_before;
  int part_model_before;

  task automatic restart();
    @(negedge ck_qtr);
    rst_n <= 1'b0;
    models_on = 0;
    repeat ($urandom_range(24, 16))
      @(negedge ck_qtr);
    new_models();
    reset_models();
    clear_run_state();
    rst_n <= 1'b1;
    @(negedge ck_qtr);
    models_on = 1;
    repeat (4)
      @(negedge ck_qtr);
  endtask

  task automatic begin_part(input string name);
    if (verdicts.size() != 0)
      restart();
    part_name = name;
    part_bench_before = errors;
    part_model_before = model_errors();
    if (parts.size() > 1)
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

  task automatic run_part(input string name);
    case (name)
      "workload": run_workload();
      "long_read_latency": run_long_read_latency();
      "bypass": run_bypass();
      "march_prbs": run_march_prbs();
      "lanes": run_lanes();
      "log_rate": run_log_rate();
      "record_hold": run_record_hold();
      "mode_switch": run_mode_switch();
      "handover_write": run_handover_write();
      "handover_read": run_handover_read();
      "handover_rows": run_handover_rows();
      "mode_abandon": run_mode_abandon();
      "disable_refresh": run_disable_refresh();
      "least_refresh_interval": run_least_refresh_interval();
      "turnaround": run_turnaround();
      "latency_range": run_latency_range();
      "config": run_config();
      "resets": run_resets();
      default: bench_fail($sformatf("unknown part %s", name));
    endcase
  endtask

  // Sequence of a run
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
    dropped_commands = 0;
    dropped_write_cycles = 0;
    forwarded_commands = 0;
    retired_model_errors = 0;
    part_name = "";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "mode_switch": parts = '{"mode_switch", "handover_write", "handover_read", "handover_rows"};
      "mode_abandon": parts = '{"mode_abandon", "disable_refresh", "least_refresh_interval"};
      "turnaround": parts = '{"turnaround", "latency_range"};
      "workload": parts = '{"workload", "long_read_latency"};
      "bypass", "march_prbs", "lanes", "log_rate", "record_hold", "config", "resets": parts = '{test_name};
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    new_models();
    reset_models();

    repeat ($urandom_range(24, 16))
      @(negedge ck_qtr);
    rst_n <= 1'b1;
    @(negedge ck_qtr);
    models_on = 1;
    repeat (4)
      @(negedge ck_qtr);

    foreach (parts[i]) begin
      begin_part(parts[i]);
      run_part(parts[i]);
      end_part();
    end
    if (parts.size() == 0)
      wait_dfi(40);
    finish_run();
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
    #(400000.0);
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
