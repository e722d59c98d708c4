// Per-domain synchronous resets of the partition, released together on one ck_qtr edge
module jannu_reset_pipe (
  input  logic ck_dfi,
  input  logic ck_half,
  input  logic ck_qtr,
  input  logic rst_n,
  output logic rst_dfi_n,
  output logic rst_half_n,
  output logic rst_qtr_n
);

  // The release travels through one ck_qtr stage and then through one ck_qtr period of
  // flops in each domain, so all three copies rise on the second ck_qtr edge after rst_n
  // rises. The last flop of each copy also takes rst_n itself, because ck_half and
  // ck_qtr are stopped when reset starts and ck_dfi must not wait for them.
  logic release_qtr;
  logic [2:0] dfi_delay;
  logic half_delay;
  logic dfi_q;
  logic half_q;
  logic qtr_q;

  // common release stage
  always_ff @(posedge ck_qtr)
    release_qtr <= rst_n;

  // ck_qtr copy
  always_ff @(posedge ck_qtr)
    qtr_q <= rst_n & release_qtr;

  // ck_half copy
  always_ff @(posedge ck_half) begin
    half_delay <= release_qtr;
    half_q <= rst_n & half_delay;
  end

  // ck_dfi copy
  always_ff @(posedge ck_dfi) begin
    dfi_delay <= {dfi_delay[1:0], release_qtr};
    dfi_q <= rst_n & dfi_delay[2];
  end

  assign rst_dfi_n = dfi_q;
  assign rst_half_n = half_q;
  assign rst_qtr_n = qtr_q;

endmodule
