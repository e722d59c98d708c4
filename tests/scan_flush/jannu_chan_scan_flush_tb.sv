// Scan flush of the partition's netlist
`timescale 1ns/1ps
module jannu_chan_scan_flush_tb;

  logic scan_clk;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  scan_flush_check check (
    .scan_clk(scan_clk),
    .scan_mode(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .held(1'b0)
  );

  // In shift mode the top puts scan_clk on all three clock pins. Functional inputs are unknown,
  // so a chain that took D instead of SI anywhere would show it.
  jannu_chan dut (
    .ck_dfi(scan_clk), .ck_half(scan_clk), .ck_qtr(scan_clk), .rst_n(1'bx), .chan_id(2'd0),
    .mc_dfi_row('x), .mc_dfi_col('x), .mc_dfi_wrdata('x), .mc_dfi_wrdata_en('x), .mc_dfi_rddata_en('x),
    .mc_dfi_rddata(), .mc_dfi_rddata_valid(),
    .phy_dfi_row(), .phy_dfi_col(), .phy_dfi_wrdata(), .phy_dfi_wrdata_en(), .phy_dfi_rddata_en(),
    .phy_dfi_rddata('x), .phy_dfi_rddata_valid('x),
    .bc_valid(1'bx), .bc_op('x), .st_done_tag(), .st_busy(), .st_fail(), .st_rdata(), .st_rvalid(),
    .fr_valid(), .fr_data(), .fr_ready(1'bx),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

endmodule
