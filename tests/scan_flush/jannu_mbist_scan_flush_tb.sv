// Scan flush of the top's netlist with the partition's netlist in each channel
`timescale 1ns/1ps
module jannu_mbist_scan_flush_tb;

  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  // Outputs held at 0 while scan_mode is high, 18 bits a channel from channel 0 up (row op
  // bits 47:45 and 23:21, col op bits likewise, wrdata_en, rddata_en and mc rddata_valid, from
  // the top bit down), then cfg_in_ready and cfg_out_valid. The check reads them only with
  // +held_outputs.
  wire [47:0] phy_row [4];
  wire [47:0] phy_col [4];
  wire [1:0] phy_wrdata_en [4];
  wire [1:0] phy_rddata_en [4];
  wire [1:0] mc_rddata_valid [4];
  wire cfg_in_ready;
  wire cfg_out_valid;
  wire [73:0] held;

  for (genvar channel = 0; channel < 4; channel++) begin : g_held
    assign held[18 * channel +: 18] = {phy_row[channel][47:45], phy_row[channel][23:21], phy_col[channel][47:45],
                                       phy_col[channel][23:21], phy_wrdata_en[channel], phy_rddata_en[channel],
                                       mc_rddata_valid[channel]};
  end
  assign held[73:72] = {cfg_in_ready, cfg_out_valid};

  scan_flush_check #(.HELD(74)) check (
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .held(held)
  );

  // Test mode: scan_mode selects scan_clk at the root muxes and holds the divider gates open,
  // scan_en selects SI, the functional clocks are stopped and the functional inputs are unknown.
  // The check lowers scan_en for a capture and scan_mode for the scan_out gates.
  jannu_mbist dut (
    .ch0_mc_dfi_row('x), .ch0_mc_dfi_col('x), .ch0_mc_dfi_wrdata('x), .ch0_mc_dfi_wrdata_en('x),
    .ch0_mc_dfi_rddata_en('x), .ch0_mc_dfi_rddata(), .ch0_mc_dfi_rddata_valid(mc_rddata_valid[0]),
    .ch0_phy_dfi_row(phy_row[0]), .ch0_phy_dfi_col(phy_col[0]), .ch0_phy_dfi_wrdata(), .ch0_phy_dfi_wrdata_en(phy_wrdata_en[0]),
    .ch0_phy_dfi_rddata_en(phy_rddata_en[0]), .ch0_phy_dfi_rddata('x), .ch0_phy_dfi_rddata_valid('x),
    .ch1_mc_dfi_row('x), .ch1_mc_dfi_col('x), .ch1_mc_dfi_wrdata('x), .ch1_mc_dfi_wrdata_en('x),
    .ch1_mc_dfi_rddata_en('x), .ch1_mc_dfi_rddata(), .ch1_mc_dfi_rddata_valid(mc_rddata_valid[1]),
    .ch1_phy_dfi_row(phy_row[1]), .ch1_phy_dfi_col(phy_col[1]), .ch1_phy_dfi_wrdata(), .ch1_phy_dfi_wrdata_en(phy_wrdata_en[1]),
    .ch1_phy_dfi_rddata_en(phy_rddata_en[1]), .ch1_phy_dfi_rddata('x), .ch1_phy_dfi_rddata_valid('x),
    .ch2_mc_dfi_row('x), .ch2_mc_dfi_col('x), .ch2_mc_dfi_wrdata('x), .ch2_mc_dfi_wrdata_en('x),
    .ch2_mc_dfi_rddata_en('x), .ch2_mc_dfi_rddata(), .ch2_mc_dfi_rddata_valid(mc_rddata_valid[2]),
    .ch2_phy_dfi_row(phy_row[2]), .ch2_phy_dfi_col(phy_col[2]), .ch2_phy_dfi_wrdata(), .ch2_phy_dfi_wrdata_en(phy_wrdata_en[2]),
    .ch2_phy_dfi_rddata_en(phy_rddata_en[2]), .ch2_phy_dfi_rddata('x), .ch2_phy_dfi_rddata_valid('x),
    .ch3_mc_dfi_row('x), .ch3_mc_dfi_col('x), .ch3_mc_dfi_wrdata('x), .ch3_mc_dfi_wrdata_en('x),
    .ch3_mc_dfi_rddata_en('x), .ch3_mc_dfi_rddata(), .ch3_mc_dfi_rddata_valid(mc_rddata_valid[3]),
    .ch3_phy_dfi_row(phy_row[3]), .ch3_phy_dfi_col(phy_col[3]), .ch3_phy_dfi_wrdata(), .ch3_phy_dfi_wrdata_en(phy_wrdata_en[3]),
    .ch3_phy_dfi_rddata_en(phy_rddata_en[3]), .ch3_phy_dfi_rddata('x), .ch3_phy_dfi_rddata_valid('x),
    .cfg_in_data('x), .cfg_in_valid(1'bx), .cfg_in_ready(cfg_in_ready), .cfg_out_data(), .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(1'bx), .ck_dfi(1'b0), .ck_cfg(1'b0), .scan_clk(scan_clk), .rst_n(1'bx),
    .cfg_rst_n(1'bx), .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

endmodule
