// Test engine of one or both pseudo-channels: control half and data half. The ck_dfi and ck_half logic
// runs on gated clocks that stop once the engine is out of test, quiet and has nothing pending, as in
// bypass. Each enable is a register on the free clock of its domain; the ck_qtr status logic, the FIFO
// read side and the fail map read stay on the free ck_qtr clock.
module jannu_engine
  import jannu_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic ck_dfi,
  input  logic ck_half,
  input  logic ck_qtr,
  input  logic rst_dfi_n,
  input  logic rst_half_n,
  input  logic rst_qtr_n,
  input  logic scan_en,

  input  logic start,
  input  element_t element,
  input  logic tag,
  input  logic [7:0] element_index,
  input  engine_cfg_t cfg,
  input  logic run_enable,
  input  logic idle_refresh,
  input  logic clear_map,
  input  logic clear_prbs,
  input  logic clear_counters,
  output logic busy,
  output logic done_tag,
  output logic quiet,
  output logic fail_sticky,
  output logic [15:0] record_count,
  input  logic [4:0] map_index,
  output logic [31:0] map_word,

  output logic [PCS_PER_ENGINE-1:0][CMD_BITS-1:0] row_cmd,
  output logic [PCS_PER_ENGINE-1:0][CMD_BITS-1:0] col_cmd,
  output logic [PCS_PER_ENGINE-1:0] wrdata_en,
  output logic [PCS_PER_ENGINE-1:0] rddata_en,
  output logic [PCS_PER_ENGINE-1:0][PC_BITS-1:0] wrdata,
  input  logic [PCS_PER_ENGINE-1:0] rd_valid,
  input  logic [PCS_PER_ENGINE-1:0][PC_BITS-1:0] rd_data,

  output logic rec_valid,
  output logic [RECORD_BITS-1:0] rec_data,
  input  logic rec_ready,
  input  logic rec_held
);

  localparam int PCS = PCS_PER_ENGINE;

  // control to data half
  logic elem_start;
  background_e elem_background;
  logic elem_descending;
  prbs_from_e elem_prbs_from;
  logic elem_prbs_save;
  logic [29:0] elem_seed;
  logic [7:0] write_latency;
  logic ev_valid;
  logic ev_write;
  logic ev_pc;
  mem_addr_t ev_addr;
  logic ev_value;
  logic [1:0] ev_op_index;
  logic [7:0] ev_element_index;
  logic ev_first_read;
  logic ev_last_read;
  logic event_valid;
  logic event_write;
  logic event_pc;
  logic event_value;
  logic event_row0;
  logic event_col0;
  logic event_first_op;
  logic event_last_op;
  logic event_start;
  logic event_end;
  logic [5:0] retired_count;
  logic [5:0] events_taken;
  logic reads_pending;
  logic writes_pending;
  logic records_pending;
  row_cmd_t [PCS-1:0] row_word;
  col_cmd_t [PCS-1:0] col_word;
  logic half_settled;

  // clock enables
  // Every term is a register of ck_qtr, ck_half or ck_dfi, so each crossing into an enable register is one
  // OR deep. The hold keeps a gate open three cycles past the last term, which lets registered flags such
  // as half_settled catch up with the state behind them.
  logic half_wanted;
  logic [1:0] half_hold;
  logic half_enable;
  logic dfi_wanted;
  logic [1:0] dfi_hold;
  logic dfi_enable;
  logic ck_half_gated;
  logic ck_dfi_gated;

  assign half_wanted = !rst_half_n || run_enable || busy || !quiet || clear_prbs || reads_pending
                       || writes_pending || records_pending || !half_settled;

  always_ff @(posedge ck_half) begin
    if (half_wanted)
      half_hold <= 2'd3;
    else if (half_hold != 2'd0)
      half_hold <= half_hold - 2'd1;
    half_enable <= half_wanted || half_hold != 2'd0;
  end

  // A read leaves the launch delay line before its burst returns, so reads_pending covers the line. The
  // ck_half enable is a term so that ck_dfi sees every ck_half edge and the edge after it.
  assign dfi_wanted = !rst_dfi_n || half_enable || run_enable || busy || !quiet || clear_map || clear_counters
                      || reads_pending || writes_pending || records_pending;

  always_ff @(posedge ck_dfi) begin
    if (dfi_wanted)
      dfi_hold <= 2'd3;
    else if (dfi_hold != 2'd0)
      dfi_hold <= dfi_hold - 2'd1;
    dfi_enable <= dfi_wanted || dfi_hold != 2'd0;
  end

  jannu_clk_gate u_half_gate (
    .clk(ck_half),
    .enable(half_enable),
    .test_enable(scan_en),
    .gated_clk(ck_half_gated)
  );

  jannu_clk_gate u_dfi_gate (
    .clk(ck_dfi),
    .enable(dfi_enable),
    .test_enable(scan_en),
    .gated_clk(ck_dfi_gated)
  );

  assign row_cmd = row_word;
  assign col_cmd = col_word;

  jannu_engine_ctrl #(
    .INDEX(INDEX),
    .PCS(PCS)
  ) u_ctrl (
    .ck_dfi(ck_dfi_gated),
    .ck_half(ck_half_gated),
    .ck_half_free(ck_half),
    .ck_qtr(ck_qtr),
    .rst_dfi_n(rst_dfi_n),
    .rst_half_n(rst_half_n),
    .rst_qtr_n(rst_qtr_n),
    .start(start),
    .element(element),
    .tag(tag),
    .element_index(element_index),
    .cfg(cfg),
    .run_enable(run_enable),
    .idle_refresh(idle_refresh),
    .clear_prbs(clear_prbs),
    .busy(busy),
    .done_tag(done_tag),
    .quiet(quiet),
    .half_settled(half_settled),
    .row_cmd(row_word),
    .col_cmd(col_word),
    .rddata_en(rddata_en),
    .elem_start(elem_start),
    .elem_background(elem_background),
    .elem_descending(elem_descending),
    .elem_prbs_from(elem_prbs_from),
    .elem_prbs_save(elem_prbs_save),
    .elem_seed(elem_seed),
    .write_latency(write_latency),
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
    .event_end(event_end),
    .retired_count(retired_count),
    .events_taken(events_taken),
    .reads_pending(reads_pending),
    .writes_pending(writes_pending),
    .records_pending(records_pending)
  );

  jannu_engine_data #(
    .INDEX(INDEX)
  ) u_data (
    .ck_dfi(ck_dfi_gated),
    .ck_qtr(ck_qtr),
    .rst_dfi_n(rst_dfi_n),
    .rst_qtr_n(rst_qtr_n),
    .clear_map(clear_map),
    .clear_counters(clear_counters),
    .fail_sticky(fail_sticky),
    .record_count(record_count),
    .map_index(map_index),
    .map_word(map_word),
    .elem_start(elem_start),
    .elem_background(elem_background),
    .elem_descending(elem_descending),
    .elem_prbs_from(elem_prbs_from),
    .elem_prbs_save(elem_prbs_save),
    .elem_seed(elem_seed),
    .write_latency(write_latency),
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
    .event_end(event_end),
    .wrdata_en(wrdata_en),
    .wrdata(wrdata),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .retired_count(retired_count),
    .events_taken(events_taken),
    .reads_pending(reads_pending),
    .writes_pending(writes_pending),
    .records_pending(records_pending),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .rec_held(rec_held)
  );

endmodule
