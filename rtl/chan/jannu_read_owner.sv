// Owner queue of one pseudo-channel's reads, one entry per rddata_en cycle at the PHY pins.
// The queue shifts towards entry 0, which is the head and a flop of its own, and entries
// past the fill level are kept at 0, so an empty queue reads as controller-owned.
module jannu_read_owner #(
  parameter int DEPTH = 32
) (
  input  logic ck_dfi,
  input  logic rst_n,
  input  logic push,
  input  logic push_engine,
  input  logic pop,
  output logic head_engine,
  output logic empty
);

  // tail[i] is set while the queue holds i entries
  logic [DEPTH-1:0] entries;
  logic [DEPTH:0] tail;
  logic take;

  // A pop from an empty queue is a return with no launch behind it and is ignored. A push
  // into a full queue is lost, which the PHY's return window of 16 cycles never allows.
  assign take = pop && !tail[0];

  // entries
  always_ff @(posedge ck_dfi) begin
    if (!rst_n) begin
      entries <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (take) begin
          if (push && tail[i+1])
            entries[i] <= push_engine;
          else if (i == DEPTH - 1)
            entries[i] <= 1'b0;
          else
            entries[i] <= entries[i+1];
        end else if (push && tail[i]) begin
          entries[i] <= push_engine;
        end
      end
    end
  end

  // fill level
  always_ff @(posedge ck_dfi) begin
    if (!rst_n)
      tail <= (DEPTH+1)'(1);
    else if (push && !take && !tail[DEPTH])
      tail <= tail << 1;
    else if (take && !push)
      tail <= tail >> 1;
  end

  assign empty = tail[0];
  assign head_engine = entries[0];

endmodule
