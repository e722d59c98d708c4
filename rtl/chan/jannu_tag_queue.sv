// Read tag queue of one engine, 32 entries in issue order.
// An entry is written for every RD, handed in order to the expected data generator, and given its
// compare result when the burst has been compared. Entries retire in order: passing ones silently,
// failing ones as a fail record, and only while the fail FIFO has room.
module jannu_tag_queue
  import jannu_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic push,
  input  mem_addr_t push_address,
  input  logic push_pc,
  input  logic [1:0] push_op_index,
  input  logic push_value,
  input  logic [7:0] push_element_index,
  input  logic push_first_read,
  input  logic push_last_read,
  input  logic push_pass_first,

  output logic fetch_valid,
  output logic [4:0] fetch_index,
  output logic [SID_BITS-1:0] fetch_sid,
  output logic fetch_row0,
  output logic fetch_col0,
  output logic fetch_pc,
  output logic fetch_value,
  output logic fetch_first_read,
  output logic fetch_last_read,
  output logic fetch_pass_first,
  input  logic fetch_ready,

  input  logic result_valid,
  input  logic [4:0] result_index,
  input  logic result_fail,
  input  logic [PC_LANES-1:0] result_lanes_lo,
  input  logic [PC_LANES-1:0] result_lanes_hi,
  input  logic [BEATS-1:0] result_beats,

  input  logic record_space,
  input  logic clear_sequence,
  output logic record_valid,
  output record_t record,

  output logic [5:0] retired_count,
  output logic reads_pending
);

  localparam int DEPTH = 32;
  localparam bit DUAL = PCS_PER_ENGINE == 2;

  mem_addr_t entry_address [DEPTH];
  logic entry_pc [DEPTH];
  logic [1:0] entry_op_index [DEPTH];
  logic entry_value [DEPTH];
  logic [7:0] entry_element_index [DEPTH];
  logic entry_first_read [DEPTH];
  logic entry_last_read [DEPTH];
  logic entry_pass_first [DEPTH];
  logic entry_fail [DEPTH];
  logic [PC_LANES-1:0] entry_lanes_lo [DEPTH];
  logic [PC_LANES-1:0] entry_lanes_hi [DEPTH];
  logic [BEATS-1:0] entry_beats [DEPTH];
  logic [DEPTH-1:0] entry_done;

  logic [5:0] push_ptr;
  logic [5:0] fetch_ptr;
  logic [5:0] retire_ptr;
  logic [7:0] sequence_number;

  logic held_push;
  mem_addr_t held_address;
  logic held_pc;
  logic [1:0] held_op_index;
  logic held_value;
  logic [7:0] held_element_index;
  logic held_first_read;
  logic held_last_read;
  logic held_pass_first;

  logic fetch_load;
  logic retire;
  logic [4:0] r;

  // Push, registered first to keep the event fanout off the 32-entry write decode
  always_ff @(posedge clk) begin
    if (!rst_n)
      held_push <= 1'b0;
    else
      held_push <= push;
  end

  always_ff @(posedge clk) begin
    held_address <= push_address;
    held_pc <= DUAL ? push_pc : 1'b0;
    held_op_index <= push_op_index;
    held_value <= push_value;
    held_element_index <= push_element_index;
    held_first_read <= push_first_read;
    held_last_read <= push_last_read;
    held_pass_first <= push_pass_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      push_ptr <= '0;
    else if (held_push)
      push_ptr <= push_ptr + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (held_push) begin
      entry_address[push_ptr[4:0]] <= held_address;
      entry_pc[push_ptr[4:0]] <= held_pc;
      entry_op_index[push_ptr[4:0]] <= held_op_index;
      entry_value[push_ptr[4:0]] <= held_value;
      entry_element_index[push_ptr[4:0]] <= held_element_index;
      entry_first_read[push_ptr[4:0]] <= held_first_read;
      entry_last_read[push_ptr[4:0]] <= held_last_read;
      entry_pass_first[push_ptr[4:0]] <= held_pass_first;
    end
  end

  // Fetch for the expected data generator
  assign fetch_load = (!fetch_valid || fetch_ready) && fetch_ptr != push_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ptr <= '0;
      fetch_valid <= 1'b0;
    end else if (fetch_load) begin
      fetch_ptr <= fetch_ptr + 6'd1;
      fetch_valid <= 1'b1;
    end else if (fetch_ready) begin
      fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_index <= fetch_ptr[4:0];
      fetch_sid <= entry_address[fetch_ptr[4:0]].sid;
      fetch_row0 <= entry_address[fetch_ptr[4:0]].row[0];
      fetch_col0 <= entry_address[fetch_ptr[4:0]].col[0];
      fetch_pc <= entry_pc[fetch_ptr[4:0]];
      fetch_value <= entry_value[fetch_ptr[4:0]];
      fetch_first_read <= entry_first_read[fetch_ptr[4:0]];
      fetch_last_read <= entry_last_read[fetch_ptr[4:0]];
      fetch_pass_first <= entry_pass_first[fetch_ptr[4:0]];
    end
  end

  // Compare results
  always_ff @(posedge clk) begin
    if (result_valid) begin
      entry_fail[result_index] <= result_fail;
      entry_lanes_lo[result_index] <= result_lanes_lo;
      entry_lanes_hi[result_index] <= result_lanes_hi;
      entry_beats[result_index] <= result_beats;
    end
  end

  // Retire
  assign r = retire_ptr[4:0];
  assign retire = entry_done[r] && (!entry_fail[r] || record_space);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_done <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (result_valid && result_index == 5'(i))
          entry_done[i] <= 1'b1;
        else if (retire && r == 5'(i))
          entry_done[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_ptr <= '0;
      record_valid <= 1'b0;
    end else begin
      record_valid <= retire && entry_fail[r];
      if (retire)
        retire_ptr <= retire_ptr + 6'd1;
    end
  end

  assign retired_count = retire_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sequence_number <= '0;
    else if (clear_sequence)
      sequence_number <= '0;
    else if (retire && entry_fail[r])
      sequence_number <= sequence_number + 8'd1;
  end

  // Record, taken by the fail FIFO in the cycle that record_valid is high
  always_ff @(posedge clk) begin
    record <= '0;
    record.beat_fail <= entry_beats[r];
    record.lane_fail_hi <= entry_lanes_hi[r];
    record.lane_fail_lo <= entry_lanes_lo[r];
    record.sequence_number <= sequence_number;
    record.element_index <= entry_element_index[r];
    record.engine <= 1'(INDEX);
    record.value <= entry_value[r];
    record.op_index <= entry_op_index[r];
    record.pc <= DUAL ? entry_pc[r] : 1'(INDEX);
    record.sid <= entry_address[r].sid;
    record.bank <= entry_address[r].bank;
    record.row <= entry_address[r].row;
    record.col <= entry_address[r].col;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      reads_pending <= 1'b0;
    else
      reads_pending <= push || held_push || push_ptr != retire_ptr;
  end

endmodule
