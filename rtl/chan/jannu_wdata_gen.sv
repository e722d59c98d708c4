// Write data generator of one engine.
// Every issue event and pass marker enters a delay line and is processed WL - 2 cycles later, when the
// write-side PRBS steps and the PRBS bits of a write are taken, so no burst has to wait in a queue.
// The burst goes out in the next two cycles, beats 0-3 then 4-7, with wrdata_en of its pc.
module jannu_wdata_gen
  import jannu_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic latency_load,
  input  logic [7:0] write_latency,

  input  logic elem_start,
  input  logic elem_end,
  input  background_e elem_background,
  input  logic elem_descending,
  input  prbs_from_e elem_prbs_from,
  input  logic elem_prbs_save,
  input  logic elem_pc,

  input  logic ev_valid,
  input  logic ev_write,
  input  logic ev_pc,
  input  logic ev_value,
  input  logic ev_row0,
  input  logic ev_col0,
  input  logic ev_first_op,
  input  logic ev_last_op,

  output logic write_start,
  output logic write_start_pc,
  output prbs_from_e write_start_from,
  output logic write_save,
  output logic write_save_pc,
  output logic write_step,
  output logic write_back,
  output logic write_fwd,
  input  logic [PC_LANES*BEATS-1:0] write_bits,

  output logic [PCS_PER_ENGINE-1:0] wrdata_en,
  output logic [PC_BITS-1:0] wrdata,
  output logic writes_pending
);

  localparam int PCS = PCS_PER_ENGINE;
  localparam bit DUAL = PCS == 2;
  // WL from 4 to 35 ck_dfi cycles
  localparam int DELAY_STAGES = 32;
  localparam int WL_MIN = 4;

  typedef struct packed {
    logic event_valid;
    logic start;
    logic finish;
  } marks_t;

  typedef struct packed {
    logic write;
    logic pc;
    logic value;
    logic row0;
    logic col0;
    logic first_op;
    logic last_op;
    logic save;
    prbs_from_e from;
    background_e background;
    logic descending;
  } word_t;

  marks_t line_marks [DELAY_STAGES];
  word_t line_word [DELAY_STAGES];
  marks_t tap_marks;
  word_t tap_word;
  logic [4:0] tap_index;
  logic line_busy;

  background_e background;
  logic descending;
  logic [PC_BITS*2-1:0] burst;
  logic [PC_BITS-1:0] half_bits;
  logic send_value;
  background_e send_background;
  mem_addr_t send_address;
  logic send_first;
  logic send_second;
  logic send_pc;

  // Delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY_STAGES; i++)
        line_marks[i] <= '0;
      tap_marks <= '0;
    end else begin
      line_marks[0] <= '{event_valid: ev_valid, start: elem_start, finish: elem_end};
      for (int i = 1; i < DELAY_STAGES; i++)
        line_marks[i] <= line_marks[i-1];
      tap_marks <= line_marks[tap_index];
    end
  end

  always_ff @(posedge clk) begin
    line_word[0].write <= ev_write;
    line_word[0].pc <= DUAL ? (elem_start || elem_end ? elem_pc : ev_pc) : 1'b0;
    line_word[0].value <= ev_value;
    line_word[0].row0 <= ev_row0;
    line_word[0].col0 <= ev_col0;
    line_word[0].first_op <= ev_first_op;
    line_word[0].last_op <= ev_last_op;
    line_word[0].save <= elem_prbs_save;
    line_word[0].from <= elem_prbs_from;
    line_word[0].background <= elem_background;
    line_word[0].descending <= elem_descending;
    for (int i = 1; i < DELAY_STAGES; i++)
      line_word[i] <= line_word[i-1];
    tap_word <= line_word[tap_index];
  end

  always_comb begin
    line_busy = |tap_marks;
    for (int i = 0; i < DELAY_STAGES; i++)
      line_busy = line_busy | (|line_marks[i]);
  end

  // The tap moves only while the line is empty, so it never splits the stream of a pass.
  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_index <= 5'(8 - WL_MIN);
    else if (latency_load && !line_busy)
      tap_index <= 5'(write_latency - 8'(WL_MIN));
  end

  // Pass parameters at the tap
  always_ff @(posedge clk) begin
    if (tap_marks.start) begin
      background <= tap_word.background;
      descending <= tap_word.descending;
    end
  end

  // Write-side PRBS
  assign write_start = tap_marks.start;
  assign write_start_pc = tap_word.pc;
  assign write_start_from = tap_word.from;
  assign write_save = tap_marks.finish && tap_word.save;
  assign write_save_pc = tap_word.pc;
  assign write_step = tap_marks.event_valid;
  assign write_back = descending && tap_word.first_op;
  assign write_fwd = !descending && tap_word.last_op;

  // Burst at the tap; the background and value are applied in the output stage
  always_ff @(posedge clk) begin
    if (tap_marks.event_valid && tap_word.write) begin
      burst <= write_bits;
      send_pc <= tap_word.pc;
      send_value <= tap_word.value;
      send_background <= background;
      send_address <= '0;
      send_address.row[0] <= tap_word.row0;
      send_address.col[0] <= tap_word.col0;
    end
  end

  always_comb begin
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < PC_LANES; k++) begin
        logic pattern;
        int lane;
        int b;
        b = send_first ? p : p + PHASES;
        lane = DUAL ? (send_pc ? pc_lane(1, k) : pc_lane(0, k)) : pc_lane(INDEX, k);
        pattern = pattern_bit(send_background, send_address, lane, b);
        if (send_background == BG_PRBS)
          pattern = send_first ? burst[PC_LANES*p + k] : burst[PC_LANES*(p + PHASES) + k];
        half_bits[PC_LANES*p + k] = pattern ^ send_value;
      end
    end
  end

  // Output cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_first <= 1'b0;
      send_second <= 1'b0;
      wrdata_en <= '0;
    end else begin
      send_first <= tap_marks.event_valid && tap_word.write;
      send_second <= send_first;
      for (int j = 0; j < PCS; j++)
        wrdata_en[j] <= (send_first || send_second) && (!DUAL || send_pc == 1'(j));
    end
  end

  always_ff @(posedge clk)
    wrdata <= half_bits;

  always_ff @(posedge clk) begin
    if (!rst_n)
      writes_pending <= 1'b0;
    else
      writes_pending <= ev_valid || elem_start || elem_end || line_busy || send_first || send_second;
  end

endmodule
