// Fail FIFO of one engine: eight records, pushed on ck_dfi and popped on ck_qtr by the record link.
// The pointers cross between the clocks as ordinary one-period paths, because every ck_qtr edge is
// also a ck_dfi edge. The ck_qtr side compares against the write pointer directly and preloads the head
// into the output register, so a record is offered at the first ck_qtr edge after its push and one can
// leave in every ck_qtr cycle. The write side sees the free pointer one ck_dfi cycle late, which only
// makes the room it counts smaller.
module jannu_fail_fifo
  import jannu_pkg::*;
(
  input  logic ck_dfi,
  input  logic ck_qtr,
  input  logic rst_dfi_n,
  input  logic rst_qtr_n,

  input  logic push,
  input  record_t push_record,
  output logic space,
  output logic records_pending,

  input  logic clear_counters,
  output logic [15:0] record_count,
  output logic rec_valid,
  output logic [RECORD_BITS-1:0] rec_data,
  input  logic rec_ready,
  input  logic rec_held
);

  localparam int DEPTH = 8;

  record_t entry [DEPTH];
  logic [3:0] write_ptr;
  logic [3:0] free_seen;
  logic [3:0] used;

  logic [3:0] fetch_ptr;
  logic [3:0] free_ptr;
  logic [3:0] write_seen;
  logic [3:0] write_counted;
  logic [3:0] pushed;
  logic head_load;
  logic head_pop;

  // Write side (ck_dfi)
  always_ff @(posedge ck_dfi) begin
    if (!rst_dfi_n) begin
      write_ptr <= '0;
      free_seen <= '0;
    end else begin
      free_seen <= free_ptr;
      if (push)
        write_ptr <= write_ptr + 4'd1;
    end
  end

  always_ff @(posedge ck_dfi) begin
    if (push)
      entry[write_ptr[2:0]] <= push_record;
  end

  assign used = write_ptr - free_seen;
  assign space = used + 4'(push) < 4'(DEPTH);

  // A record still counts once it has left for the record port, until the port has handed it on.
  always_ff @(posedge ck_dfi) begin
    if (!rst_dfi_n)
      records_pending <= 1'b0;
    else
      records_pending <= push || used != 4'd0 || rec_held;
  end

  // Read side (ck_qtr)
  assign head_pop = rec_valid && rec_ready;
  assign head_load = (!rec_valid || rec_ready) && write_ptr != fetch_ptr;

  always_ff @(posedge ck_qtr) begin
    if (!rst_qtr_n) begin
      fetch_ptr <= '0;
      free_ptr <= '0;
      rec_valid <= 1'b0;
    end else begin
      if (head_pop)
        free_ptr <= free_ptr + 4'd1;
      if (head_load) begin
        fetch_ptr <= fetch_ptr + 4'd1;
        rec_valid <= 1'b1;
      end else if (head_pop) begin
        rec_valid <= 1'b0;
      end
    end
  end

  // The head register reloads whenever it is free, so its enable stays off the ck_dfi write pointer.
  // What it takes while no record is waiting is never marked valid.
  always_ff @(posedge ck_qtr) begin
    if (!rec_valid || rec_ready)
      rec_data <= entry[fetch_ptr[2:0]];
  end

  // Records pushed
  assign pushed = write_seen - write_counted;

  always_ff @(posedge ck_qtr) begin
    if (!rst_qtr_n) begin
      write_seen <= '0;
      write_counted <= '0;
      record_count <= '0;
    end else begin
      write_seen <= write_ptr;
      write_counted <= write_seen;
      if (clear_counters)
        record_count <= '0;
      else
        record_count <= record_count + 16'(pushed);
    end
  end

endmodule
