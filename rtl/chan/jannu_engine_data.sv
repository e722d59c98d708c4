// Data half of one engine: write data, read tags, expected data, compare, fail map and fail FIFO.
// Issue events from the control half drive the write data generator and, for reads, the tag queue.
// Returning bursts are compared against expected data built ahead from the queue head, results update
// the fail map at once and retire in order, failing ones through the fail FIFO to the record link.
module jannu_engine_data
  import jannu_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic ck_dfi,
  input  logic ck_qtr,
  input  logic rst_dfi_n,
  input  logic rst_qtr_n,

  // pass control (ck_dfi)
  input  logic elem_start,
  input  background_e elem_background,
  input  logic elem_descending,
  input  prbs_from_e elem_prbs_from,
  input  logic elem_prbs_save,
  input  logic [29:0] elem_seed,
  input  logic [7:0] write_latency,

  // issue events (ck_dfi)
  input  logic ev_valid,
  input  logic ev_write,
  input  logic ev_pc,
  input  mem_addr_t ev_addr,
  input  logic ev_value,
  input  logic [1:0] ev_op_index,
  input  logic [7:0] ev_element_index,
  input  logic ev_first_read,
  input  logic ev_last_read,

  // events for the write data queue, a cycle ahead of the ones above (ck_dfi)
  input  logic event_valid,
  input  logic event_write,
  input  logic event_pc,
  input  logic event_value,
  input  logic event_row0,
  input  logic event_col0,
  input  logic event_first_op,
  input  logic event_last_op,
  input  logic event_start,
  input  logic event_end,

  // DFI data (ck_dfi)
  output logic [PCS_PER_ENGINE-1:0] wrdata_en,
  output logic [PCS_PER_ENGINE-1:0][PC_BITS-1:0] wrdata,
  input  logic [PCS_PER_ENGINE-1:0] rd_valid,
  input  logic [PCS_PER_ENGINE-1:0][PC_BITS-1:0] rd_data,

  // status to the control half (ck_dfi)
  output logic [5:0] retired_count,
  output logic [5:0] events_taken,
  output logic reads_pending,
  output logic writes_pending,
  output logic records_pending,

  // configuration and status (ck_qtr)
  input  logic clear_map,
  input  logic clear_counters,
  input  logic [4:0] map_index,
  output logic [31:0] map_word,
  output logic fail_sticky,
  output logic [15:0] record_count,

  // record link (ck_qtr)
  output logic rec_valid,
  output logic [RECORD_BITS-1:0] rec_data,
  input  logic rec_ready,
  input  logic rec_held
);

  localparam int PCS = PCS_PER_ENGINE;

  logic clear_map_dfi;
  logic clear_counters_dfi;
  logic pass_open;
  logic expect_start;
  logic expect_start_pc;
  prbs_from_e expect_start_from;

  logic write_start;
  logic write_start_pc;
  prbs_from_e write_start_from;
  logic write_save;
  logic write_save_pc;
  logic write_step;
  logic write_back;
  logic write_fwd;
  logic [PC_LANES*BEATS-1:0] write_bits;
  logic [PC_BITS-1:0] wrdata_shared;

  logic expect_step;
  logic expect_back;
  logic expect_fwd;
  logic [PC_LANES*BEATS-1:0] expect_bits;

  logic fetch_valid;
  logic [4:0] fetch_index;
  logic [SID_BITS-1:0] fetch_sid;
  logic fetch_row0;
  logic fetch_col0;
  logic fetch_pc;
  logic fetch_value;
  logic fetch_first_read;
  logic fetch_last_read;
  logic fetch_pass_first;
  logic fetch_ready;

  logic expected_valid;
  logic [4:0] expected_index;
  logic expected_pc;
  logic [SID_BITS-1:0] expected_sid;
  background_e expected_background;
  logic expected_value;
  logic expected_row0;
  logic expected_col0;
  logic [PC_BITS*2-1:0] expected_prbs;
  logic expected_done;

  logic result_valid;
  logic [4:0] result_index;
  logic result_pc;
  logic [SID_BITS-1:0] result_sid;
  logic result_fail;
  logic [PC_LANES-1:0] result_lanes_lo;
  logic [PC_LANES-1:0] result_lanes_hi;
  logic [BEATS-1:0] result_beats;
  logic [PC_LANES-1:0] result_zero_right;
  logic [PC_LANES-1:0] result_one_right;

  logic record_space;
  logic record_valid;
  record_t record;

  // ck_qtr inputs into ck_dfi
  always_ff @(posedge ck_dfi) begin
    if (!rst_dfi_n) begin
      clear_map_dfi <= 1'b0;
      clear_counters_dfi <= 1'b0;
    end else begin
      clear_map_dfi <= clear_map;
      clear_counters_dfi <= clear_counters;
    end
  end

  // First read of each pass
  always_ff @(posedge ck_dfi) begin
    if (!rst_dfi_n)
      pass_open <= 1'b0;
    else if (elem_start)
      pass_open <= 1'b1;
    else if (ev_valid && !ev_write)
      pass_open <= 1'b0;
  end

  // PRBS states
  jannu_prbs_lanes #(
    .INDEX(INDEX)
  ) u_prbs (
    .clk(ck_dfi),
    .seed(elem_seed),
    .write_start(write_start),
    .write_start_pc(write_start_pc),
    .write_start_from(write_start_from),
    .write_save(write_save),
    .write_save_pc(write_save_pc),
    .write_step(write_step),
    .write_back(write_back),
    .write_fwd(write_fwd),
    .write_bits(write_bits),
    .expect_start(expect_start),
    .expect_start_pc(expect_start_pc),
    .expect_start_from(expect_start_from),
    .expect_step(expect_step),
    .expect_back(expect_back),
    .expect_fwd(expect_fwd),
    .expect_bits(expect_bits)
  );

  // Write data
  jannu_wdata_gen #(
    .INDEX(INDEX)
  ) u_wdata (
    .clk(ck_dfi),
    .rst_n(rst_dfi_n),
    .write_latency(write_latency),
    .elem_background(elem_background),
    .elem_descending(elem_descending),
    .elem_prbs_from(elem_prbs_from),
    .elem_prbs_save(elem_prbs_save),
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
    .write_start(write_start),
    .write_start_pc(write_start_pc),
    .write_start_from(write_start_from),
    .write_save(write_save),
    .write_save_pc(write_save_pc),
    .write_step(write_step),
    .write_back(write_back),
    .write_fwd(write_fwd),
    .write_bits(write_bits),
    .wrdata_en(wrdata_en),
    .wrdata(wrdata_shared),
    .events_taken(events_taken),
    .writes_pending(writes_pending)
  );

  // One data register serves both pcs; wrdata_en tells which one it belongs to.
  always_comb begin
    for (int j = 0; j < PCS; j++)
      wrdata[j] = wrdata_shared;
  end

  // Read tags
  jannu_tag_queue #(
    .INDEX(INDEX)
  ) u_tags (
    .clk(ck_dfi),
    .rst_n(rst_dfi_n),
    .push(ev_valid && !ev_write),
    .push_address(ev_addr),
    .push_pc(ev_pc),
    .push_op_index(ev_op_index),
    .push_value(ev_value),
    .push_element_index(ev_element_index),
    .push_first_read(ev_first_read),
    .push_last_read(ev_last_read),
    .push_pass_first(pass_open),
    .fetch_valid(fetch_valid),
    .fetch_index(fetch_index),
    .fetch_sid(fetch_sid),
    .fetch_row0(fetch_row0),
    .fetch_col0(fetch_col0),
    .fetch_pc(fetch_pc),
    .fetch_value(fetch_value),
    .fetch_first_read(fetch_first_read),
    .fetch_last_read(fetch_last_read),
    .fetch_pass_first(fetch_pass_first),
    .fetch_ready(fetch_ready),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_fail(result_fail),
    .result_lanes_lo(result_lanes_lo),
    .result_lanes_hi(result_lanes_hi),
    .result_beats(result_beats),
    .record_space(record_space),
    .clear_sequence(clear_counters_dfi),
    .record_valid(record_valid),
    .record(record),
    .retired_count(retired_count),
    .reads_pending(reads_pending)
  );

  // Expected data
  jannu_expect_gen u_expect (
    .clk(ck_dfi),
    .rst_n(rst_dfi_n),
    .elem_start(elem_start),
    .elem_background(elem_background),
    .elem_descending(elem_descending),
    .elem_prbs_from(elem_prbs_from),
    .fetch_valid(fetch_valid),
    .fetch_index(fetch_index),
    .fetch_sid(fetch_sid),
    .fetch_row0(fetch_row0),
    .fetch_col0(fetch_col0),
    .fetch_pc(fetch_pc),
    .fetch_value(fetch_value),
    .fetch_first_read(fetch_first_read),
    .fetch_last_read(fetch_last_read),
    .fetch_pass_first(fetch_pass_first),
    .fetch_ready(fetch_ready),
    .expect_start(expect_start),
    .expect_start_pc(expect_start_pc),
    .expect_start_from(expect_start_from),
    .expect_step(expect_step),
    .expect_back(expect_back),
    .expect_fwd(expect_fwd),
    .expect_bits(expect_bits),
    .expected_valid(expected_valid),
    .expected_index(expected_index),
    .expected_pc(expected_pc),
    .expected_sid(expected_sid),
    .expected_background(expected_background),
    .expected_value(expected_value),
    .expected_row0(expected_row0),
    .expected_col0(expected_col0),
    .expected_prbs(expected_prbs),
    .expected_done(expected_done)
  );

  // Compare
  jannu_compare #(
    .INDEX(INDEX)
  ) u_compare (
    .clk(ck_dfi),
    .rst_n(rst_dfi_n),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .expected_valid(expected_valid),
    .expected_index(expected_index),
    .expected_pc(expected_pc),
    .expected_sid(expected_sid),
    .expected_background(expected_background),
    .expected_value(expected_value),
    .expected_row0(expected_row0),
    .expected_col0(expected_col0),
    .expected_prbs(expected_prbs),
    .expected_done(expected_done),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_pc(result_pc),
    .result_sid(result_sid),
    .result_fail(result_fail),
    .result_lanes_lo(result_lanes_lo),
    .result_lanes_hi(result_lanes_hi),
    .result_beats(result_beats),
    .result_zero_right(result_zero_right),
    .result_one_right(result_one_right)
  );

  // Fail map
  jannu_fail_map u_map (
    .clk(ck_dfi),
    .rst_n(rst_dfi_n),
    .clear(clear_map_dfi),
    .result_valid(result_valid),
    .result_pc(result_pc),
    .result_sid(result_sid),
    .result_fail(result_fail),
    .result_lanes(result_lanes_lo | result_lanes_hi),
    .result_zero_right(result_zero_right),
    .result_one_right(result_one_right),
    .map_index(map_index),
    .map_word(map_word),
    .fail_sticky(fail_sticky)
  );

  // Fail FIFO
  jannu_fail_fifo u_fifo (
    .ck_dfi(ck_dfi),
    .ck_qtr(ck_qtr),
    .rst_dfi_n(rst_dfi_n),
    .rst_qtr_n(rst_qtr_n),
    .push(record_valid),
    .push_record(record),
    .space(record_space),
    .records_pending(records_pending),
    .clear_counters(clear_counters),
    .record_count(record_count),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .rec_held(rec_held)
  );

endmodule
