// The control half sees a start from ck_qtr in ck_half, captures the element and the channel configuration,
// and runs one pass per served pseudo-channel, from the address generator through the command generator,
// with a PREA at the end of each pass. The element has finished once its last write burst is out, every
// read has retired and no record is waiting. ck_qtr then drops busy and shows the tag.
module jannu_engine_ctrl
  import jannu_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int PCS = PCS_PER_ENGINE
) (
  input  logic ck_dfi,
  input  logic ck_half,
  input  logic ck_half_free,
  input  logic ck_qtr,
  input  logic rst_dfi_n,
  input  logic rst_half_n,
  input  logic rst_qtr_n,

  input  logic start,
  input  element_t element,
  input  logic tag,
  input  logic [7:0] element_index,
  input  engine_cfg_t cfg,
  input  logic run_enable,
  input  logic idle_refresh,
  input  logic clear_prbs,
  output logic busy,
  output logic done_tag,
  output logic quiet,
  output logic half_settled,

  output row_cmd_t [PCS-1:0] row_cmd,
  output col_cmd_t [PCS-1:0] col_cmd,
  output logic [PCS-1:0] rddata_en,

  output logic elem_start,
  output background_e elem_background,
  output logic elem_descending,
  output prbs_from_e elem_prbs_from,
  output logic elem_prbs_save,
  output logic [29:0] elem_seed,
  output logic [7:0] write_latency,
  output logic ev_valid,
  output logic ev_write,
  output logic ev_pc,
  output mem_addr_t ev_addr,
  output logic ev_value,
  output logic [1:0] ev_op_index,
  output logic [7:0] ev_element_index,
  output logic ev_first_read,
  output logic ev_last_read,
  output logic event_valid,
  output logic event_write,
  output logic event_pc,
  output logic event_value,
  output logic event_row0,
  output logic event_col0,
  output logic event_first_op,
  output logic event_last_op,
  output logic event_start,
  output logic event_end,
  input  logic [5:0] retired_count,
  input  logic [5:0] events_taken,
  input  logic reads_pending,
  input  logic writes_pending,
  input  logic records_pending
);

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_WAIT,
    PASS_START,
    PASS_RUN,
    PASS_CLOSE,
    PASS_CLOSE_WAIT,
    PASS_DRAIN
  } pass_state_e;

  function automatic logic [7:0] minus_one(input logic [7:0] value);
    return (value == '0) ? value : value - 1'b1;
  endfunction

  // ck_qtr status
  logic start_accept;
  logic tag_held;
  logic finish_toggle;
  logic finish_sample;
  logic finish_ack;
  logic quiet_half;

  // The receiver starts only engines that are enabled when the element arrives, so the start is taken as it
  // is. A MODE write just before the element can drop run_enable in the start cycle.
  assign start_accept = start;

  always_ff @(posedge ck_qtr) begin
    if (!rst_qtr_n) begin
      busy <= 1'b0;
      done_tag <= 1'b0;
      tag_held <= 1'b0;
      finish_sample <= 1'b0;
      finish_ack <= 1'b0;
      quiet <= 1'b0;
    end else begin
      finish_sample <= finish_toggle;
      finish_ack <= finish_sample;
      if (start_accept) begin
        busy <= 1'b1;
        tag_held <= tag;
      end else if (finish_sample != finish_ack) begin
        busy <= 1'b0;
        done_tag <= tag_held;
      end
      quiet <= quiet_half && !reads_pending && !writes_pending && !busy && !start_accept;
    end
  end

  // ck_qtr and ck_dfi inputs seen in ck_half
  // These samples run on the free ck_half clock. The first edge of the gated clock after run_enable rises
  // then finds entry_request already set, as it did without the gate.
  logic start_sample;
  logic start_seen;
  logic run_enable_sample;
  logic run_enable_seen;
  logic idle_refresh_sample;
  logic clear_prbs_sample;
  logic [5:0] retired_sample;
  logic [5:0] taken_sample;
  logic reads_pending_sample;
  logic writes_pending_sample;
  logic records_pending_sample;
  logic start_capture;
  logic entry_request;
  pass_state_e pass_state;

  always_ff @(posedge ck_half_free) begin
    if (!rst_half_n) begin
      start_sample <= 1'b0;
      start_seen <= 1'b0;
      run_enable_sample <= 1'b0;
      run_enable_seen <= 1'b0;
      idle_refresh_sample <= 1'b0;
      clear_prbs_sample <= 1'b0;
      retired_sample <= '0;
      taken_sample <= '0;
      reads_pending_sample <= 1'b0;
      writes_pending_sample <= 1'b0;
      records_pending_sample <= 1'b0;
    end else begin
      start_sample <= start_accept;
      start_seen <= start_sample;
      run_enable_sample <= run_enable;
      run_enable_seen <= run_enable_sample;
      idle_refresh_sample <= idle_refresh;
      clear_prbs_sample <= clear_prbs;
      retired_sample <= retired_count;
      taken_sample <= events_taken;
      reads_pending_sample <= reads_pending;
      writes_pending_sample <= writes_pending;
      records_pending_sample <= records_pending;
    end
  end

  // The start pulse lasts one ck_qtr cycle, so ck_half samples it twice and acts on the first. The element
  // and cfg are captured straight from their ck_qtr registers, which hold still for that ck_qtr cycle.
  assign start_capture = start_sample && !start_seen;

  // The live enable acts only between elements. A disable during an element applies from the next one, and
  // an enable that comes back during it needs no entry close.
  assign entry_request = run_enable_sample && !run_enable_seen && pass_state == PASS_IDLE;

  element_t elem;
  engine_cfg_t elem_cfg;
  logic [7:0] elem_index;

  always_ff @(posedge ck_half) begin
    if (start_capture) begin
      elem <= element;
      elem_index <= element_index;
    end
    if (start_capture || (entry_request && pass_state == PASS_IDLE))
      elem_cfg <= cfg;
  end

  // derived timing, settled a cycle after capture
  logic [7:0] t_rcd_m1;
  logic [7:0] t_rp_m1;
  logic [7:0] t_ras_m1;
  logic [7:0] t_rc_m1;
  logic [7:0] t_rtp_m1;
  logic [8:0] t_write_pre_m1;
  logic [7:0] t_rrd_m1;
  logic [7:0] t_faw_m1;
  logic [7:0] t_ccd_s_m1;
  logic [7:0] t_ccd_l_m1;
  logic [8:0] t_wtr_s_m1;
  logic [8:0] t_wtr_l_m1;
  logic [7:0] t_rtw_m1;
  logic [7:0] write_drain;
  logic [9:0] t_rfc_m1;
  logic [ROW_BITS-1:0] row_mask;
  logic [COL_BITS-1:0] col_mask;
  logic [15:0] read_insert_low;
  logic [15:0] read_insert_high;

  always_ff @(posedge ck_half) begin
    logic [8:0] write_end;
    write_end = (9'(elem_cfg.write_latency) + 9'd3) >> 1;

    t_rcd_m1 <= minus_one(elem_cfg.t_rcd);
    t_rp_m1 <= minus_one(elem_cfg.t_rp);
    t_ras_m1 <= minus_one(elem_cfg.t_ras);
    t_rc_m1 <= minus_one(elem_cfg.t_rc);
    t_rtp_m1 <= minus_one(elem_cfg.t_rtp);
    t_rrd_m1 <= minus_one(elem_cfg.t_rrd);
    t_faw_m1 <= minus_one(elem_cfg.t_faw);
    t_ccd_s_m1 <= minus_one(elem_cfg.t_ccd_s);
    t_ccd_l_m1 <= minus_one(elem_cfg.t_ccd_l);
    t_rtw_m1 <= minus_one(elem_cfg.t_rtw);
    t_write_pre_m1 <= write_end + 9'(elem_cfg.t_wr) - 1'b1;
    t_wtr_s_m1 <= write_end + 9'(elem_cfg.t_wtr_s) - 1'b1;
    t_wtr_l_m1 <= write_end + 9'(elem_cfg.t_wtr_l) - 1'b1;
    write_drain <= 8'(write_end) + 8'd2;
    t_rfc_m1 <= (elem_cfg.t_rfc == '0) ? '0 : elem_cfg.t_rfc - 1'b1;
    for (int i = 0; i < ROW_BITS; i++)
      row_mask[i] <= 4'(i) < elem_cfg.row_bits;
    for (int i = 0; i < COL_BITS; i++)
      col_mask[i] <= 3'(i) < elem_cfg.col_bits;
    read_insert_low <= 16'd1 << elem_cfg.read_latency[3:0];
    read_insert_high <= 16'd1 << elem_cfg.read_latency[7:4];
  end

  // pass sequencing
  logic pass_pc;
  logic pass_start;
  logic pass_done;
  logic close_idle;
  logic state_quiet;
  logic command_settled;
  logic reads_done;
  logic writes_done;
  logic running;
  logic refresh_enable;
  logic half_toggle;
  logic prbs_valid;
  prbs_from_e prbs_from;
  logic prbs_save;
  logic [1:0] drain_count;
  logic drained;

  assign elem_seed = elem_cfg.prbs_seed[29:0];
  assign write_latency = elem_cfg.write_latency;
  assign running = pass_state != PASS_IDLE;
  assign pass_start = pass_state == PASS_START;
  assign refresh_enable = running ? elem_cfg.refresh_enable && elem.refresh
                                  : run_enable_sample && idle_refresh_sample;
  assign drained = reads_done && writes_done && !reads_pending_sample && !writes_pending_sample
                   && !records_pending_sample;

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) begin
      pass_state <= PASS_IDLE;
      pass_pc <= 1'(INDEX);
      finish_toggle <= 1'b0;
      half_toggle <= 1'b0;
      prbs_valid <= 1'b0;
      prbs_from <= PRBS_FROM_SEED;
      prbs_save <= 1'b0;
      drain_count <= '0;
      quiet_half <= 1'b0;
      half_settled <= 1'b0;
    end else begin
      half_toggle <= !half_toggle;
      half_settled <= pass_state == PASS_IDLE && command_settled && !start_sample && !clear_prbs_sample;
      quiet_half <= pass_state == PASS_IDLE && !start_sample && state_quiet && reads_done && writes_done;

      case (pass_state)
        PASS_IDLE: begin
          if (start_capture)
            pass_state <= PASS_WAIT;
        end
        PASS_WAIT: begin
          pass_pc <= (PCS == 1) ? 1'(INDEX) : 1'b0;
          prbs_save <= elem.background == BG_PRBS && !prbs_valid;
          if (!prbs_valid)
            prbs_from <= PRBS_FROM_SEED;
          else if (elem.descending)
            prbs_from <= PRBS_FROM_HIGH;
          else
            prbs_from <= PRBS_FROM_LOW;
          prbs_valid <= elem.background == BG_PRBS;
          pass_state <= PASS_START;
        end
        PASS_START: begin
          pass_state <= PASS_RUN;
        end
        PASS_RUN: begin
          if (pass_done)
            pass_state <= PASS_CLOSE;
        end
        PASS_CLOSE: begin
          pass_state <= PASS_CLOSE_WAIT;
        end
        PASS_CLOSE_WAIT: begin
          drain_count <= '0;
          if (close_idle) begin
            if (PCS == 2 && pass_pc == 1'b0) begin
              pass_pc <= 1'b1;
              pass_state <= PASS_START;
            end else begin
              pass_state <= PASS_DRAIN;
            end
          end
        end
        default: begin
          // The drain conditions must hold for three ck_half cycles, which covers the ck_dfi registers
          // between the last event and the data half's pending flags.
          drain_count <= drained ? drain_count + 1'b1 : '0;
          if (drained && drain_count == 2'd2) begin
            finish_toggle <= !finish_toggle;
            pass_state <= PASS_IDLE;
          end
        end
      endcase

      // The next element's start state is chosen in PASS_WAIT, which has already passed for the element that
      // runs, so a clear during it leaves its states alone and acts from the next element.
      if (clear_prbs_sample)
        prbs_valid <= 1'b0;
    end
  end

  // address generator
  logic head_valid;
  mem_addr_t head_addr;
  logic head_write;
  logic head_value;
  logic [1:0] head_op_index;
  logic head_first_op;
  logic head_last_op;
  logic head_first_read;
  logic head_last_read;
  logic pop;

  jannu_addr_gen u_addr_gen (
    .clk(ck_half),
    .rst_n(rst_half_n),
    .pass_start(pass_start),
    .order(elem.order),
    .descending(elem.descending),
    .complement(elem.complement),
    .butterfly(elem.butterfly),
    .op_count_m1(elem.op_count_m1),
    .ops(elem.ops),
    .row_lo(elem_cfg.row_lo),
    .row_hi(elem_cfg.row_hi),
    .col_lo(elem_cfg.col_lo),
    .col_hi(elem_cfg.col_hi),
    .bank_lo(elem_cfg.bank_lo),
    .bank_hi(elem_cfg.bank_hi),
    .sid_lo(elem_cfg.sid_lo),
    .sid_hi(elem_cfg.sid_hi),
    .row_mask(row_mask),
    .col_mask(col_mask),
    .head_valid(head_valid),
    .head_addr(head_addr),
    .head_write(head_write),
    .head_value(head_value),
    .head_op_index(head_op_index),
    .head_first_op(head_first_op),
    .head_last_op(head_last_op),
    .head_first_read(head_first_read),
    .head_last_read(head_last_read),
    .pop(pop),
    .pass_done(pass_done)
  );

  // command generator
  row_op_e row_op;
  logic [SID_BITS-1:0] row_sid;
  logic [BANK_BITS-1:0] row_bank;
  logic [ROW_BITS-1:0] row_row;
  logic [PCS-1:0] row_pc_mask;
  col_op_e col_op;
  logic col_pc;
  mem_addr_t cmd_addr;
  logic cmd_value;
  logic [1:0] cmd_op_index;
  logic cmd_first_op;
  logic cmd_last_op;
  logic cmd_first_read;
  logic cmd_last_read;
  logic mark_start;
  logic mark_end;

  jannu_cmd_gen #(
    .PCS(PCS)
  ) u_cmd_gen (
    .clk(ck_half),
    .rst_n(rst_half_n),
    .t_rcd_m1(t_rcd_m1),
    .t_rp_m1(t_rp_m1),
    .t_ras_m1(t_ras_m1),
    .t_rc_m1(t_rc_m1),
    .t_rtp_m1(t_rtp_m1),
    .t_write_pre_m1(t_write_pre_m1),
    .t_rrd_m1(t_rrd_m1),
    .t_faw_m1(t_faw_m1),
    .t_ccd_s_m1(t_ccd_s_m1),
    .t_ccd_l_m1(t_ccd_l_m1),
    .t_wtr_s_m1(t_wtr_s_m1),
    .t_wtr_l_m1(t_wtr_l_m1),
    .t_rtw_m1(t_rtw_m1),
    .write_drain(write_drain),
    .t_refi(elem_cfg.t_refi),
    .t_rfc_m1(t_rfc_m1),
    .run(pass_state == PASS_RUN),
    .pass_pc(pass_pc),
    .refresh_enable(refresh_enable),
    .entry_request(entry_request),
    .close_request(pass_state == PASS_CLOSE),
    .mark_start_in(pass_start),
    .mark_end_in(pass_state == PASS_CLOSE),
    .retired_count(retired_sample),
    .events_taken(taken_sample),
    .head_valid(head_valid),
    .head_addr(head_addr),
    .head_write(head_write),
    .head_value(head_value),
    .head_op_index(head_op_index),
    .head_first_op(head_first_op),
    .head_last_op(head_last_op),
    .head_first_read(head_first_read),
    .head_last_read(head_last_read),
    .pop(pop),
    .close_idle(close_idle),
    .state_quiet(state_quiet),
    .reads_done(reads_done),
    .writes_done(writes_done),
    .settled(command_settled),
    .row_op(row_op),
    .row_sid(row_sid),
    .row_bank(row_bank),
    .row_row(row_row),
    .row_pc_mask(row_pc_mask),
    .col_op(col_op),
    .col_pc(col_pc),
    .ev_addr(cmd_addr),
    .ev_value(cmd_value),
    .ev_op_index(cmd_op_index),
    .ev_first_op(cmd_first_op),
    .ev_last_op(cmd_last_op),
    .ev_first_read(cmd_first_read),
    .ev_last_read(cmd_last_read),
    .mark_start(mark_start),
    .mark_end(mark_end)
  );

  // ck_dfi launch
  jannu_cmd_launch #(
    .PCS(PCS),
    .INDEX(INDEX)
  ) u_cmd_launch (
    .clk(ck_dfi),
    .clk_half(ck_half),
    .rst_n(rst_dfi_n),
    .rst_half_n(rst_half_n),
    .half_toggle(half_toggle),
    .row_op(row_op),
    .row_sid(row_sid),
    .row_bank(row_bank),
    .row_row(row_row),
    .row_pc_mask(row_pc_mask),
    .col_op(col_op),
    .col_pc(col_pc),
    .cmd_addr(cmd_addr),
    .cmd_value(cmd_value),
    .cmd_op_index(cmd_op_index),
    .cmd_first_op(cmd_first_op),
    .cmd_last_op(cmd_last_op),
    .cmd_first_read(cmd_first_read),
    .cmd_last_read(cmd_last_read),
    .mark_start(mark_start),
    .mark_end(mark_end),
    .element_index(elem_index),
    .background(elem.background),
    .descending(elem.descending),
    .prbs_from(prbs_from),
    .prbs_save(prbs_save),
    .pass_pc(pass_pc),
    .read_insert_low(read_insert_low),
    .read_insert_high(read_insert_high),
    .row_cmd(row_cmd),
    .col_cmd(col_cmd),
    .rddata_en(rddata_en),
    .elem_start(elem_start),
    .elem_background(elem_background),
    .elem_descending(elem_descending),
    .elem_prbs_from(elem_prbs_from),
    .elem_prbs_save(elem_prbs_save),
    .ev_valid(ev_valid),
    .ev_write(ev_write),
    .ev_pc(ev_pc),
    .ev_addr(ev_addr),
    .ev_value(ev_value),
    .ev_op_index(ev_op_index),
    .ev_element_index(ev_element_index),
    .ev_first_read(ev_first_read),
    .ev_last_read(ev_last_read),
    .event_valid(event_valid),
    .event_write(event_write),
    .event_pc(event_pc),
    .event_value(event_value),
    .event_row0(event_row0),
    .event_col0(event_col0),
    .event_first_op(event_first_op),
    .event_last_op(event_last_op),
    .event_start(event_start),
    .event_end(event_end)
  );

endmodule
