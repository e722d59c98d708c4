// Root clock muxes, the 4:2:1 divider gates and the reset release of the core
// The three clocks leave through one gate type so their latencies match. The divider
// counter and the reset synchronizer sit on the gated ck_dfi branch, like every other sink.
module jannu_clock_unit (
  input  logic ck_dfi_pin,
  input  logic ck_cfg_pin,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic cfg_rst_n,
  output logic ck_dfi,
  output logic ck_half,
  output logic ck_qtr,
  output logic ck_cfg,
  output logic core_rst_n,
  output logic cfg_side_rst_n
);

  localparam int STRETCH_CYCLES = 16;

  logic root_dfi;
  logic dfi_sync_n;
  logic [1:0] div_count;
  logic half_enable;
  logic qtr_enable;
  logic [$clog2(STRETCH_CYCLES)-1:0] stretch_count;

  // root muxes
  jannu_clk_mux u_mux_dfi (
    .clk0(ck_dfi_pin),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk_out(root_dfi)
  );

  jannu_clk_mux u_mux_cfg (
    .clk0(ck_cfg_pin),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk_out(ck_cfg)
  );

  // divider gates
  // The ck_dfi gate stays open even in reset, because the partitions' DFI pipelines are reset
  // on it. It is there so the three clocks pass the same cell, and synthesis must be told to
  // keep it (dont_touch) since its enable is constant.
  jannu_clk_gate u_gate_dfi (
    .clk(root_dfi),
    .enable(1'b1),
    .test_enable(scan_mode),
    .gated_clk(ck_dfi)
  );

  jannu_clk_gate u_gate_half (
    .clk(root_dfi),
    .enable(half_enable),
    .test_enable(scan_mode),
    .gated_clk(ck_half)
  );

  jannu_clk_gate u_gate_qtr (
    .clk(root_dfi),
    .enable(qtr_enable),
    .test_enable(scan_mode),
    .gated_clk(ck_qtr)
  );

  // reset synchronizers
  jannu_sync u_sync_dfi_rst (
    .clk(ck_dfi),
    .rst_n(1'b1),
    .d(rst_n),
    .q(dfi_sync_n)
  );

  jannu_sync u_sync_cfg_rst (
    .clk(ck_cfg),
    .rst_n(1'b1),
    .d(cfg_rst_n),
    .q(cfg_side_rst_n)
  );

  // divider counter
  always_ff @(posedge ck_dfi) begin
    if (!dfi_sync_n)
      div_count <= '0;
    else
      div_count <= div_count + 2'd1;
  end

  // The gate latches enable in the low phase, so the edge after count 0 is a ck_qtr edge.
  assign half_enable = dfi_sync_n & ~div_count[0];
  assign qtr_enable = dfi_sync_n & (div_count == 2'd0);

  // core reset stretch
  // qtr_enable high marks a ck_dfi edge that is also a ck_qtr edge, so core_rst_n can only rise there.
  always_ff @(posedge ck_dfi) begin
    if (!dfi_sync_n) begin
      stretch_count <= '0;
      core_rst_n <= 1'b0;
    end else if (qtr_enable && !core_rst_n) begin
      stretch_count <= stretch_count + 1'b1;
      if (stretch_count == $bits(stretch_count)'(STRETCH_CYCLES - 1))
        core_rst_n <= 1'b1;
    end
  end

endmodule
