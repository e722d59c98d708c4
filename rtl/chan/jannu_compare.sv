// Compare of one engine: a registered XOR of each returning cycle against its half of the expected
// burst, then per-lane and per-beat reductions, then the two halves of the burst joined into one result.
module jannu_compare
  import jannu_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [PCS_PER_ENGINE-1:0] rd_valid,
  input  logic [PCS_PER_ENGINE-1:0][PC_BITS-1:0] rd_data,

  input  logic expected_valid,
  input  logic [4:0] expected_index,
  input  logic expected_pc,
  input  logic [SID_BITS-1:0] expected_sid,
  input  background_e expected_background,
  input  logic expected_value,
  input  logic expected_row0,
  input  logic expected_col0,
  input  logic [PC_BITS*2-1:0] expected_prbs,
  output logic expected_done,

  output logic result_valid,
  output logic [4:0] result_index,
  output logic result_pc,
  output logic [SID_BITS-1:0] result_sid,
  output logic result_fail,
  output logic [PC_LANES-1:0] result_lanes_lo,
  output logic [PC_LANES-1:0] result_lanes_hi,
  output logic [BEATS-1:0] result_beats,
  output logic [PC_LANES-1:0] result_zero_right,
  output logic [PC_LANES-1:0] result_one_right
);

  localparam bit DUAL = PCS_PER_ENGINE == 2;
  localparam int HALF_BEATS = BEATS / 2;

  logic accept;
  logic second_half;
  logic [PC_BITS-1:0] data_in;
  logic [PC_BITS-1:0] expected_half;

  logic xor_valid;
  logic xor_second;
  logic [4:0] xor_index;
  logic xor_pc;
  logic [SID_BITS-1:0] xor_sid;
  logic [PC_BITS-1:0] xor_bits;
  logic [PC_BITS-1:0] xor_expected;

  logic reduce_valid;
  logic reduce_second;
  logic [4:0] reduce_index;
  logic reduce_pc;
  logic [SID_BITS-1:0] reduce_sid;
  logic [PC_LANES-1:0] lane_fail;
  logic [PC_LANES-1:0] lane_zero_right;
  logic [PC_LANES-1:0] lane_one_right;
  logic [HALF_BEATS-1:0] beat_fail;

  logic [PC_LANES-1:0] low_fail;
  logic [PC_LANES-1:0] low_zero_right;
  logic [PC_LANES-1:0] low_one_right;
  logic [HALF_BEATS-1:0] low_beats;

  // Input select
  assign data_in = DUAL ? rd_data[expected_pc] : rd_data[0];
  assign accept = expected_valid && (DUAL ? rd_valid[expected_pc] : rd_valid[0]);
  assign expected_done = accept && second_half;

  // Expected half burst
  always_comb begin
    mem_addr_t address;
    address = '0;
    address.row[0] = expected_row0;
    address.col[0] = expected_col0;
    for (int p = 0; p < HALF_BEATS; p++) begin
      for (int k = 0; k < PC_LANES; k++) begin
        logic pattern;
        int lane;
        int b;
        b = second_half ? p + HALF_BEATS : p;
        lane = DUAL ? (expected_pc ? pc_lane(1, k) : pc_lane(0, k)) : pc_lane(INDEX, k);
        pattern = pattern_bit(expected_background, address, lane, b);
        if (expected_background == BG_PRBS)
          pattern = second_half ? expected_prbs[PC_LANES*(p + HALF_BEATS) + k] : expected_prbs[PC_LANES*p + k];
        expected_half[PC_LANES*p + k] = pattern ^ expected_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_half <= 1'b0;
    else if (accept)
      second_half <= !second_half;
  end

  // XOR stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      xor_valid <= 1'b0;
    else
      xor_valid <= accept;
  end

  always_ff @(posedge clk) begin
    xor_second <= second_half;
    xor_index <= expected_index;
    xor_pc <= expected_pc;
    xor_sid <= expected_sid;
    xor_bits <= data_in ^ expected_half;
    xor_expected <= expected_half;
  end

  // Lane and beat reductions
  always_ff @(posedge clk) begin
    if (!rst_n)
      reduce_valid <= 1'b0;
    else
      reduce_valid <= xor_valid;
  end

  always_ff @(posedge clk) begin
    reduce_second <= xor_second;
    reduce_index <= xor_index;
    reduce_pc <= xor_pc;
    reduce_sid <= xor_sid;
    for (int k = 0; k < PC_LANES; k++) begin
      lane_fail[k] <= 1'b0;
      lane_zero_right[k] <= 1'b0;
      lane_one_right[k] <= 1'b0;
      for (int p = 0; p < HALF_BEATS; p++) begin
        if (xor_bits[PC_LANES*p + k])
          lane_fail[k] <= 1'b1;
        if (!xor_bits[PC_LANES*p + k] && !xor_expected[PC_LANES*p + k])
          lane_zero_right[k] <= 1'b1;
        if (!xor_bits[PC_LANES*p + k] && xor_expected[PC_LANES*p + k])
          lane_one_right[k] <= 1'b1;
      end
    end
    for (int p = 0; p < HALF_BEATS; p++)
      beat_fail[p] <= |xor_bits[PC_LANES*p +: PC_LANES];
  end

  // Burst result
  always_ff @(posedge clk) begin
    if (reduce_valid && !reduce_second) begin
      low_fail <= lane_fail;
      low_zero_right <= lane_zero_right;
      low_one_right <= lane_one_right;
      low_beats <= beat_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= reduce_valid && reduce_second;
  end

  always_ff @(posedge clk) begin
    result_index <= reduce_index;
    result_pc <= reduce_pc;
    result_sid <= reduce_sid;
    result_fail <= |{beat_fail, low_beats};
    result_lanes_lo <= low_fail;
    result_lanes_hi <= lane_fail;
    result_beats <= {beat_fail, low_beats};
    result_zero_right <= low_zero_right | lane_zero_right;
    result_one_right <= low_one_right | lane_one_right;
  end

endmodule
