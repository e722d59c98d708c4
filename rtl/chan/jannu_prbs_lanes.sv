// Per-lane PRBS15 states of one engine: write side, expected side and the saved LOW/HIGH states per pc.
// Each side loads its start states at the start of a pass and then steps 8 bits at a time, back
// before the first access of an address when descending, forward after the last one when ascending.
// Passes run one pc at a time, so each side needs one working state; the burst outputs come straight
// from it, already stepped back when asked.
module jannu_prbs_lanes
  import jannu_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,

  input  logic [29:0] seed,

  input  logic write_start,
  input  logic write_start_pc,
  input  prbs_from_e write_start_from,
  input  logic write_save,
  input  logic write_save_pc,
  input  logic write_step,
  input  logic write_back,
  input  logic write_fwd,
  output logic [PC_LANES*BEATS-1:0] write_bits,

  input  logic expect_start,
  input  logic expect_start_pc,
  input  prbs_from_e expect_start_from,
  input  logic expect_step,
  input  logic expect_back,
  input  logic expect_fwd,
  output logic [PC_LANES*BEATS-1:0] expect_bits
);

  localparam int PCS = PCS_PER_ENGINE;
  localparam bit DUAL = PCS == 2;

  prbs_t write_state [PC_LANES];
  prbs_t expect_state [PC_LANES];
  prbs_t low_state [PCS][PC_LANES];
  prbs_t low_mix [PCS];
  logic [PC_LANES-1:0] low_zero [PCS];
  prbs_t high_state [PCS][PC_LANES];
  prbs_t seed_state [PCS][PC_LANES];
  prbs_t seed_mix;
  logic [PC_LANES-1:0] seed_zero [PCS];
  prbs_from_e write_from;

  logic write_start_j;
  logic write_save_j;
  logic expect_start_j;

  assign write_start_j = DUAL && write_start_pc;
  assign write_save_j = DUAL && write_save_pc;
  assign expect_start_j = DUAL && expect_start_pc;

  // Seed states of the served lanes
  // This is prbs_seed split in two, so that its zero test is done when the seed is taken and stays out
  // of the start-state paths.
  function automatic prbs_t lane_constant(input int j, input int k);
    return prbs_t'((pc_lane(DUAL ? j : INDEX, k) + 1) * 15'h2f1b);
  endfunction

  // The seed is the control half's copy from the element's start, which holds still through the element,
  // so the fold follows it a cycle later, long before the first pass starts.
  always_ff @(posedge clk) begin
    seed_mix <= seed[14:0] ^ seed[29:15];
    for (int j = 0; j < PCS; j++) begin
      for (int k = 0; k < PC_LANES; k++)
        seed_zero[j][k] <= (seed[14:0] ^ seed[29:15]) == lane_constant(j, k);
    end
  end

  always_comb begin
    for (int j = 0; j < PCS; j++) begin
      for (int k = 0; k < PC_LANES; k++) begin
        seed_state[j][k] = seed_zero[j][k] ? 15'h0001 : seed_mix ^ lane_constant(j, k);
        low_state[j][k] = low_zero[j][k] ? 15'h0001 : low_mix[j] ^ lane_constant(j, k);
      end
    end
  end

  // The control half asks for LOW or HIGH only after an element of the chain has saved them.
  function automatic prbs_t start_state(input prbs_from_e from, input prbs_t seeded, input prbs_t low,
                                        input prbs_t high);
    if (from == PRBS_FROM_LOW)
      return low;
    if (from == PRBS_FROM_HIGH)
      return high;
    return seeded;
  endfunction

  // Saved states
  // LOW is kept as the seed it came from. Only an element that started from the seed saves its states,
  // so a save after a LOW start leaves LOW as it is, and a save after a HIGH start is not supported.
  always_ff @(posedge clk) begin
    if (write_save && write_from == PRBS_FROM_SEED) begin
      low_mix[write_save_j] <= seed_mix;
      for (int k = 0; k < PC_LANES; k++)
        low_zero[write_save_j][k] <= seed_zero[write_save_j][k];
    end
  end

  always_ff @(posedge clk) begin
    if (write_save) begin
      for (int k = 0; k < PC_LANES; k++)
        high_state[write_save_j][k] <= write_state[k];
    end
  end

  // Write side
  always_ff @(posedge clk) begin
    if (write_start) begin
      write_from <= write_start_from;
      for (int k = 0; k < PC_LANES; k++)
        write_state[k] <= start_state(write_start_from, seed_state[write_start_j][k], low_state[write_start_j][k],
                                      high_state[write_start_j][k]);
    end else if (write_step && write_back) begin
      for (int k = 0; k < PC_LANES; k++)
        write_state[k] <= prbs_back8(write_state[k]);
    end else if (write_step && write_fwd) begin
      for (int k = 0; k < PC_LANES; k++)
        write_state[k] <= prbs_fwd8(write_state[k]);
    end
  end

  // Expected side
  always_ff @(posedge clk) begin
    if (expect_start) begin
      for (int k = 0; k < PC_LANES; k++)
        expect_state[k] <= start_state(expect_start_from, seed_state[expect_start_j][k],
                                       low_state[expect_start_j][k], high_state[expect_start_j][k]);
    end else if (expect_step && expect_back) begin
      for (int k = 0; k < PC_LANES; k++)
        expect_state[k] <= prbs_back8(expect_state[k]);
    end else if (expect_step && expect_fwd) begin
      for (int k = 0; k < PC_LANES; k++)
        expect_state[k] <= prbs_fwd8(expect_state[k]);
    end
  end

  // Bursts, bit 36b + k
  always_comb begin
    for (int k = 0; k < PC_LANES; k++) begin
      logic [BEATS-1:0] write_beats;
      logic [BEATS-1:0] expect_beats;
      write_beats = prbs_burst(write_back ? prbs_back8(write_state[k]) : write_state[k]);
      expect_beats = prbs_burst(expect_back ? prbs_back8(expect_state[k]) : expect_state[k]);
      for (int b = 0; b < BEATS; b++) begin
        write_bits[PC_LANES*b + k] = write_beats[b];
        expect_bits[PC_LANES*b + k] = expect_beats[b];
      end
    end
  end

endmodule
