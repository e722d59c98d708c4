// Four-state reset check of the top: no control output is unknown once reset has acted
`timescale 1ns/1ps
module jannu_mbist_reset_x_tb;

  localparam real DFI_PERIOD = 0.67797;
  localparam real CFG_PERIOD = 4.0;

  logic ck_dfi = 1'b0;
  logic ck_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  int unknowns = 0;
  int samples = 0;

  always #(DFI_PERIOD / 2) ck_dfi = ~ck_dfi;
  always #(CFG_PERIOD / 2) ck_cfg = ~ck_cfg;

  // controller and PHY sides idle
  logic [3:0][47:0] row_in = '0;
  logic [3:0][287:0] data_in = '0;
  logic [3:0][1:0] enable_in = '0;

  wire [3:0][287:0] mc_rddata;
  wire [3:0][1:0] mc_rddata_valid;
  wire [3:0][47:0] phy_row;
  wire [3:0][47:0] phy_col;
  wire [3:0][287:0] phy_wrdata;
  wire [3:0][1:0] phy_wrdata_en;
  wire [3:0][1:0] phy_rddata_en;
  wire [31:0] cfg_out_data;
  wire cfg_in_ready;
  wire cfg_out_valid;
  wire [7:0] scan_out;

  jannu_mbist dut (
    .ch0_mc_dfi_row(row_in[0]), .ch0_mc_dfi_col(row_in[0]), .ch0_mc_dfi_wrdata(data_in[0]),
    .ch0_mc_dfi_wrdata_en(enable_in[0]), .ch0_mc_dfi_rddata_en(enable_in[0]),
    .ch0_mc_dfi_rddata(mc_rddata[0]), .ch0_mc_dfi_rddata_valid(mc_rddata_valid[0]),
    .ch0_phy_dfi_row(phy_row[0]), .ch0_phy_dfi_col(phy_col[0]), .ch0_phy_dfi_wrdata(phy_wrdata[0]),
    .ch0_phy_dfi_wrdata_en(phy_wrdata_en[0]), .ch0_phy_dfi_rddata_en(phy_rddata_en[0]),
    .ch0_phy_dfi_rddata(data_in[0]), .ch0_phy_dfi_rddata_valid(enable_in[0]),
    .ch1_mc_dfi_row(row_in[1]), .ch1_mc_dfi_col(row_in[1]), .ch1_mc_dfi_wrdata(data_in[1]),
    .ch1_mc_dfi_wrdata_en(enable_in[1]), .ch1_mc_dfi_rddata_en(enable_in[1]),
    .ch1_mc_dfi_rddata(mc_rddata[1]), .ch1_mc_dfi_rddata_valid(mc_rddata_valid[1]),
    .ch1_phy_dfi_row(phy_row[1]), .ch1_phy_dfi_col(phy_col[1]), .ch1_phy_dfi_wrdata(phy_wrdata[1]),
    .ch1_phy_dfi_wrdata_en(phy_wrdata_en[1]), .ch1_phy_dfi_rddata_en(phy_rddata_en[1]),
    .ch1_phy_dfi_rddata(data_in[1]), .ch1_phy_dfi_rddata_valid(enable_in[1]),
    .ch2_mc_dfi_row(row_in[2]), .ch2_mc_dfi_col(row_in[2]), .ch2_mc_dfi_wrdata(data_in[2]),
    .ch2_mc_dfi_wrdata_en(enable_in[2]), .ch2_mc_dfi_rddata_en(enable_in[2]),
    .ch2_mc_dfi_rddata(mc_rddata[2]), .ch2_mc_dfi_rddata_valid(mc_rddata_valid[2]),
    .ch2_phy_dfi_row(phy_row[2]), .ch2_phy_dfi_col(phy_col[2]), .ch2_phy_dfi_wrdata(phy_wrdata[2]),
    .ch2_phy_dfi_wrdata_en(phy_wrdata_en[2]), .ch2_phy_dfi_rddata_en(phy_rddata_en[2]),
    .ch2_phy_dfi_rddata(data_in[2]), .ch2_phy_dfi_rddata_valid(enable_in[2]),
    .ch3_mc_dfi_row(row_in[3]), .ch3_mc_dfi_col(row_in[3]), .ch3_mc_dfi_wrdata(data_in[3]),
    .ch3_mc_dfi_wrdata_en(enable_in[3]), .ch3_mc_dfi_rddata_en(enable_in[3]),
    .ch3_mc_dfi_rddata(mc_rddata[3]), .ch3_mc_dfi_rddata_valid(mc_rddata_valid[3]),
    .ch3_phy_dfi_row(phy_row[3]), .ch3_phy_dfi_col(phy_col[3]), .ch3_phy_dfi_wrdata(phy_wrdata[3]),
    .ch3_phy_dfi_wrdata_en(phy_wrdata_en[3]), .ch3_phy_dfi_rddata_en(phy_rddata_en[3]),
    .ch3_phy_dfi_rddata(data_in[3]), .ch3_phy_dfi_rddata_valid(enable_in[3]),
    .cfg_in_data(32'd0), .cfg_in_valid(1'b0), .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data), .cfg_out_valid(cfg_out_valid), .cfg_out_ready(1'b1),
    .ck_dfi(ck_dfi), .ck_cfg(ck_cfg), .scan_clk(1'b0), .rst_n(rst_n), .cfg_rst_n(cfg_rst_n),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // the control outputs, in one vector
  wire [4*(2+48+48+2+2)+2+8-1:0] control = {mc_rddata_valid, phy_row, phy_col, phy_wrdata_en, phy_rddata_en,
                                            cfg_in_ready, cfg_out_valid, scan_out};

  // Reset holds for 8 ck_cfg cycles, twice its minimum length. Sampling starts once the
  // minimum length (3 ck_cfg cycles) has passed, since only then must reset have acted.
  initial begin
    #(3 * CFG_PERIOD);
    forever begin
      @(negedge ck_dfi);
      samples++;
      if ($isunknown(control)) begin
        unknowns++;
        if (unknowns <= 10)
          $display("unknown control output at %0t: %b", $time, control);
      end
    end
  end

  initial begin
    #(8 * CFG_PERIOD);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (400) @(posedge ck_dfi);
    if (unknowns == 0 && samples > 300)
      $display("RESET X PASS: %0d samples, no unknown control output", samples);
    else
      $error("RESET X FAIL: %0d of %0d samples had an unknown control output", unknowns, samples);
    $finish;
  end

endmodule
