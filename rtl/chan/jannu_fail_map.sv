// Fail map of one engine: per served pc, stack ID and lane, sticky fail, read-0-right and read-1-right bits.
module jannu_fail_map
  import jannu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  input  logic result_valid,
  input  logic result_pc,
  input  logic [SID_BITS-1:0] result_sid,
  input  logic result_fail,
  input  logic [PC_LANES-1:0] result_lanes,
  input  logic [PC_LANES-1:0] result_zero_right,
  input  logic [PC_LANES-1:0] result_one_right,

  input  logic [4:0] map_index,
  output logic [31:0] map_word,
  output logic fail_sticky
);

  localparam int PCS = PCS_PER_ENGINE;
  localparam bit DUAL = PCS == 2;
  localparam int WORDS = MAP_WORDS * PCS;
  localparam int TOTAL_BITS = MAP_BITS * PCS;

  logic [TOTAL_BITS-1:0] map_bits;
  logic [WORDS*32-1:0] map_padded;

  // Map update
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      map_bits <= '0;
    end else if (result_valid) begin
      for (int j = 0; j < PCS; j++) begin
        for (int s = 0; s < SIDS; s++) begin
          if ((!DUAL || result_pc == 1'(j)) && result_sid == SID_BITS'(s)) begin
            for (int k = 0; k < PC_LANES; k++) begin
              if (result_lanes[k])
                map_bits[j*MAP_BITS + (s*MAP_KINDS + 0)*PC_LANES + k] <= 1'b1;
              if (result_zero_right[k])
                map_bits[j*MAP_BITS + (s*MAP_KINDS + 1)*PC_LANES + k] <= 1'b1;
              if (result_one_right[k])
                map_bits[j*MAP_BITS + (s*MAP_KINDS + 2)*PC_LANES + k] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      fail_sticky <= 1'b0;
    else if (result_valid && result_fail)
      fail_sticky <= 1'b1;
  end

  // Word select for the register read, read on ck_qtr straight from the ck_dfi map
  assign map_padded = (WORDS*32)'(map_bits);

  always_comb begin
    map_word = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (map_index == 5'(w))
        map_word = map_padded[32*w +: 32];
    end
  end

endmodule
