// Round-robin of the engines' fail FIFOs onto the record port, one record per ck_qtr cycle.
// The port is driven from an output register that refills in the cycle it empties, so a
// steady fr_ready moves one record every cycle.
module jannu_record_link
  import jannu_pkg::*;
(
  input  logic ck_qtr,
  input  logic rst_n,
  input  logic [ENGINES-1:0] rec_valid,
  input  logic [ENGINES-1:0][RECORD_BITS-1:0] rec_data,
  output logic [ENGINES-1:0] rec_ready,
  output logic [ENGINES-1:0] rec_held,
  output logic fr_valid,
  output logic [RECORD_BITS-1:0] fr_data,
  input  logic fr_ready
);

  logic load;
  logic [ENGINES-1:0] grant;

  assign load = !fr_valid || fr_ready;

  // grant, starting after the last engine served
  if (ENGINES == 1) begin : g_one
    assign grant = rec_valid;
  end else begin : g_two
    logic last;

    always_ff @(posedge ck_qtr) begin
      if (!rst_n)
        last <= 1'b1;
      else if (load && (|rec_valid))
        last <= grant[1];
    end

    assign grant[0] = rec_valid[0] && (last || !rec_valid[1]);
    assign grant[1] = rec_valid[1] && (!last || !rec_valid[0]);
  end

  assign rec_ready = grant & {ENGINES{load}};

  // output register
  logic [RECORD_BITS-1:0] granted_data;

  always_comb begin
    granted_data = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (grant[e])
        granted_data = rec_data[e];
    end
  end

  always_ff @(posedge ck_qtr) begin
    if (load)
      fr_data <= granted_data;
  end

  always_ff @(posedge ck_qtr) begin
    if (!rst_n)
      fr_valid <= 1'b0;
    else if (load)
      fr_valid <= |rec_valid;
  end

  // owner of the record in the output register, until it is accepted
  always_ff @(posedge ck_qtr) begin
    if (!rst_n)
      rec_held <= '0;
    else if (load)
      rec_held <= grant;
  end

endmodule
