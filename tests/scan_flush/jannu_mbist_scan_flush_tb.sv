// Scan flush of the top's netlist with the partition's netlist in each channel
`timescale 1ns/1ps
module jannu_mbist_scan_flush_tb;

  logic scan_clk;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  scan_flush_check check (
    .scan_clk(scan_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift mode: scan_mode selects scan_clk at the root muxes and holds the divider gates
  // open, scan_en selects SI, the functional clocks are stopped and the functional inputs are unknown.
  jannu_mbist dut (
    .ch0_mc_dfi_row('x), .ch0_mc_dfi_col('x), .ch0_mc_dfi_wrdata('x), .ch0_mc_dfi_wrdata_en('x),
    .ch0_mc_dfi_rddata_en('x), .ch0_mc_dfi_rddata(), .ch0_mc_dfi_rddata_valid(),
    .ch0_phy_dfi_row(), .ch0_phy_dfi_col(), .ch0_phy_dfi_wrdata(), .ch0_phy_dfi_wrdata_en(),
    .ch0_phy_dfi_rddata_en(), .ch0_phy_dfi_rddata('x), .ch0_phy_dfi_rddata_valid('x),
    .ch1_mc_dfi_row('x), .ch1_mc_dfi_col('x), .ch1_mc_dfi_wrdata('x), .ch1_mc_dfi_wrdata_en('x),
    .ch1_mc_dfi_rddata_en('x), .ch1_mc_dfi_rddata(), .ch1_mc_dfi_rddata_valid(),
    .ch1_phy_dfi_row(), .ch1_phy_dfi_col(), .ch1_phy_dfi_wrdata(), .ch1_phy_dfi_wrdata_en(),
    .ch1_phy_dfi_rddata_en(), .ch1_phy_dfi_rddata('x), .ch1_phy_dfi_rddata_valid('x),
    .ch2_mc_dfi_row('x), .ch2_mc_dfi_col('x), .ch2_mc_dfi_wrdata('x), .ch2_mc_dfi_wrdata_en('x),
    .ch2_mc_dfi_rddata_en('x), .ch2_mc_dfi_rddata(), .ch2_mc_dfi_rddata_valid(),
    .ch2_phy_dfi_row(), .ch2_phy_dfi_col(), .ch2_phy_dfi_wrdata(), .ch2_phy_dfi_wrdata_en(),
    .ch2_phy_dfi_rddata_en(), .ch2_phy_dfi_rddata('x), .ch2_phy_dfi_rddata_valid('x),
    .ch3_mc_dfi_row('x), .ch3_mc_dfi_col('x), .ch3_mc_dfi_wrdata('x), .ch3_mc_dfi_wrdata_en('x),
    .ch3_mc_dfi_rddata_en('x), .ch3_mc_dfi_rddata(), .ch3_mc_dfi_rddata_valid(),
    .ch3_phy_dfi_row(), .ch3_phy_dfi_col(), .ch3_phy_dfi_wrdata(), .ch3_phy_dfi_wrdata_en(),
    .ch3_phy_dfi_rddata_en(), .ch3_phy_dfi_rddata('x), .ch3_phy_dfi_rddata_valid('x),
    .cfg_in_data('x), .cfg_in_valid(1'bx), .cfg_in_ready(), .cfg_out_data(), .cfg_out_valid(),
    .cfg_out_ready(1'bx), .ck_dfi(1'b0), .ck_cfg(1'b0), .scan_clk(scan_clk), .rst_n(1'bx),
    .cfg_rst_n(1'bx), .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

endmodule
