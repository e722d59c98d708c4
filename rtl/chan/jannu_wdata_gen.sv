// Write data generator of one engine.
// Every issue event and pass mark enters a 32-entry queue in order, three cycles before its command leaves
// the engine. A write leaves the queue WL cycles later, when the write-side PRBS steps and the PRBS bits of
// the write are taken, so no burst has to wait. Reads and marks leave as soon as they reach the head, since
// they only step or load the PRBS state, and an entry that may leave at once passes an empty queue. The
// burst goes out in the next two cycles, beats 0-3 then 4-7, with wrdata_en of its pc. The control half
// holds back its column commands while the queue may be full.
module jannu_wdata_gen
  import jannu_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [7:0] write_latency,

  input  background_e elem_background,
  input  logic elem_descending,
  input  prbs_from_e elem_prbs_from,
  input  logic elem_prbs_save,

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
  output logic [5:0] events_taken,
  output logic writes_pending
);

  localparam int PCS = PCS_PER_ENGINE;
  localparam bit DUAL = PCS == 2;
  localparam int DEPTH = 32;

  typedef enum logic [1:0] {
    ENTRY_READ = 2'd0,
    ENTRY_WRITE = 2'd1,
    ENTRY_START = 2'd2,
    ENTRY_FINISH = 2'd3
  } entry_kind_e;

  typedef struct packed {
    entry_kind_e kind;
    logic pc;
    logic value;
    logic row0;
    logic col0;
    logic first_op;
    logic last_op;
  } entry_t;

  entry_t entry [DEPTH];
  logic [7:0] entry_due [DEPTH];
  logic [5:0] write_ptr;
  logic [5:0] read_ptr;
  logic behind;
  entry_t incoming;
  logic [7:0] incoming_due;
  logic incoming_ready;
  entry_t head;
  logic [7:0] head_due;
  logic head_valid;
  logic head_ready;
  logic take_incoming;
  logic to_queue;
  logic [7:0] now;
  logic push;
  logic [5:0] taken;

  logic tap_valid;
  entry_t tap;

  logic [PC_BITS*2-1:0] burst;
  logic [PC_BITS-1:0] half_bits;
  logic send_value;
  background_e send_background;
  mem_addr_t send_address;
  logic send_first;
  logic send_second;
  logic send_pc;

  // Queue
  // Only one of the event and the two marks comes in a cycle: marks come from PASS_START and PASS_CLOSE,
  // where the command generator issues no column command. The oldest entry waits in a head register of
  // its own, so that its due test starts from flops.
  always_comb begin
    if (event_start)
      incoming.kind = ENTRY_START;
    else if (event_end)
      incoming.kind = ENTRY_FINISH;
    else
      incoming.kind = event_write ? ENTRY_WRITE : ENTRY_READ;
    incoming.pc = DUAL ? event_pc : 1'b0;
    incoming.value = event_value;
    incoming.row0 = event_row0;
    incoming.col0 = event_col0;
    incoming.first_op = event_first_op;
    incoming.last_op = event_last_op;
  end

  assign push = event_valid || event_start || event_end;
  assign incoming_due = now + write_latency;
  assign incoming_ready = incoming.kind != ENTRY_WRITE || write_latency == '0;
  assign behind = write_ptr != read_ptr;
  assign head_ready = head_valid && (head.kind != ENTRY_WRITE || head_due == now);

  // Events come at most every second cycle, so with WL 0 the whole queue is empty when a write arrives,
  // and it passes straight to the tap.
  assign take_incoming = push && !head_valid && incoming_ready;
  assign to_queue = push && head_valid && !(head_ready && !behind);
  assign events_taken = taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
      head_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      taken <= '0;
    end else begin
      now <= now + 8'd1;
      if (head_ready)
        head_valid <= behind || push;
      else if (push && !incoming_ready)
        head_valid <= 1'b1;
      if (head_ready && behind)
        read_ptr <= read_ptr + 6'd1;
      if (to_queue)
        write_ptr <= write_ptr + 6'd1;
      if (head_ready || take_incoming)
        taken <= taken + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_ready && behind) begin
      head <= entry[read_ptr[4:0]];
      head_due <= entry_due[read_ptr[4:0]];
    end else if (push && (head_ready || !head_valid)) begin
      head <= incoming;
      head_due <= incoming_due;
    end
  end

  always_ff @(posedge clk) begin
    if (to_queue) begin
      entry[write_ptr[4:0]] <= incoming;
      entry_due[write_ptr[4:0]] <= incoming_due;
    end
  end

  // Tap
  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_valid <= 1'b0;
    else
      tap_valid <= head_ready || take_incoming;
  end

  always_ff @(posedge clk) begin
    if (head_ready)
      tap <= head;
    else if (take_incoming)
      tap <= incoming;
  end

  // Write-side PRBS
  // The element's background, direction and PRBS start hold still until its last entry has left.
  assign write_start = tap_valid && tap.kind == ENTRY_START;
  assign write_start_pc = tap.pc;
  assign write_start_from = elem_prbs_from;
  assign write_save = tap_valid && tap.kind == ENTRY_FINISH && elem_prbs_save;
  assign write_save_pc = tap.pc;
  assign write_step = tap_valid && (tap.kind == ENTRY_READ || tap.kind == ENTRY_WRITE);
  assign write_back = elem_descending && tap.first_op;
  assign write_fwd = !elem_descending && tap.last_op;

  // Burst at the tap; the background and value are applied in the output stage
  always_ff @(posedge clk) begin
    if (tap_valid && tap.kind == ENTRY_WRITE) begin
      burst <= write_bits;
      send_pc <= tap.pc;
      send_value <= tap.value;
      send_background <= elem_background;
      send_address <= '0;
      send_address.row[0] <= tap.row0;
      send_address.col[0] <= tap.col0;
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
      send_first <= tap_valid && tap.kind == ENTRY_WRITE;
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
      writes_pending <= push || head_valid || tap_valid || send_first || send_second;
  end

endmodule
