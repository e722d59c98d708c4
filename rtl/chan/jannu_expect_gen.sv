// Expected data generator of one engine: takes the PRBS burst of the next read in the tag queue ahead of
// its data, and the compare applies the background and the value, which keeps this stage short.
// The expected-side PRBS loads its start states when the first read of a pass reaches the head, one
// cycle before that read is taken, so reads of the previous pass on the other pc can still be in flight.
module jannu_expect_gen
  import jannu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic elem_start,
  input  background_e elem_background,
  input  logic elem_descending,
  input  prbs_from_e elem_prbs_from,

  input  logic fetch_valid,
  input  logic [4:0] fetch_index,
  input  logic [SID_BITS-1:0] fetch_sid,
  input  logic fetch_row0,
  input  logic fetch_col0,
  input  logic fetch_pc,
  input  logic fetch_value,
  input  logic fetch_first_read,
  input  logic fetch_last_read,
  input  logic fetch_pass_first,
  output logic fetch_ready,

  output logic expect_start,
  output logic expect_start_pc,
  output prbs_from_e expect_start_from,
  output logic expect_step,
  output logic expect_back,
  output logic expect_fwd,
  input  logic [PC_LANES*BEATS-1:0] expect_bits,

  output logic expected_valid,
  output logic [4:0] expected_index,
  output logic expected_pc,
  output logic [SID_BITS-1:0] expected_sid,
  output background_e expected_background,
  output logic expected_value,
  output logic expected_row0,
  output logic expected_col0,
  output logic [PC_BITS*2-1:0] expected_prbs,
  input  logic expected_done
);

  localparam bit DUAL = PCS_PER_ENGINE == 2;

  background_e background;
  logic descending;
  prbs_from_e prbs_from;
  logic primed;
  logic slot_free;
  logic load;

  // Every pass of an element has the same background and direction.
  always_ff @(posedge clk) begin
    if (elem_start) begin
      background <= elem_background;
      descending <= elem_descending;
      prbs_from <= elem_prbs_from;
    end
  end

  assign expected_background = background;

  // Pass start
  assign expect_start = fetch_valid && fetch_pass_first && !primed;
  assign expect_start_pc = fetch_pc;
  assign expect_start_from = prbs_from;

  always_ff @(posedge clk) begin
    if (!rst_n)
      primed <= 1'b0;
    else if (expect_start)
      primed <= 1'b1;
    else if (load)
      primed <= 1'b0;
  end

  assign slot_free = !expected_valid || expected_done;
  assign fetch_ready = slot_free && !expect_start;
  assign load = fetch_valid && fetch_ready;

  // Expected-side PRBS
  assign expect_step = load;
  assign expect_back = descending && fetch_first_read;
  assign expect_fwd = !descending && fetch_last_read;

  always_ff @(posedge clk) begin
    if (!rst_n)
      expected_valid <= 1'b0;
    else if (slot_free)
      expected_valid <= load;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      expected_index <= fetch_index;
      expected_pc <= DUAL ? fetch_pc : 1'b0;
      expected_sid <= fetch_sid;
      expected_value <= fetch_value;
      expected_row0 <= fetch_row0;
      expected_col0 <= fetch_col0;
      expected_prbs <= expect_bits;
    end
  end

endmodule
