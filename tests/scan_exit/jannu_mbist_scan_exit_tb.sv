// Test-mode exit of the top: the scan_clk edge on which each side's held outputs clear
`timescale 1ns/1ps
module jannu_mbist_scan_exit_tb;

  localparam real DFI_PERIOD = 0.67797;
  localparam real CFG_PERIOD = 4.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam int DFI_EDGES = 5;
  localparam int CFG_EDGES = 3;

  logic ck_dfi = 1'b0;
  logic ck_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic clocks_on = 1'b1;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  int exit_pulses;
  int errors = 0;

  always #(DFI_PERIOD / 2) ck_dfi = clocks_on & ~ck_dfi;
  always #(CFG_PERIOD / 2) ck_cfg = clocks_on & ~ck_cfg;

  // Every channel's controller sends ACT and WR with both enables on every cycle, and its PHY
  // returns valid read data, so that all held DFI outputs are busy in bypass.
  logic [3:0][47:0] row_in = {4{3'd1, 21'd0, 3'd1, 21'd0}};
  logic [3:0][47:0] col_in = {4{3'd2, 21'd0, 3'd2, 21'd0}};
  logic [3:0][287:0] data_in = '0;
  logic [3:0][1:0] enable_in = {4{2'b11}};

  logic [31:0] cfg_in_data = '0;
  logic cfg_in_valid = 1'b0;
  logic cfg_out_ready = 1'b0;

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
    .ch0_mc_dfi_row(row_in[0]), .ch0_mc_dfi_col(col_in[0]), .ch0_mc_dfi_wrdata(data_in[0]),
    .ch0_mc_dfi_wrdata_en(enable_in[0]), .ch0_mc_dfi_rddata_en(enable_in[0]),
    .ch0_mc_dfi_rddata(mc_rddata[0]), .ch0_mc_dfi_rddata_valid(mc_rddata_valid[0]),
    .ch0_phy_dfi_row(phy_row[0]), .ch0_phy_dfi_col(phy_col[0]), .ch0_phy_dfi_wrdata(phy_wrdata[0]),
    .ch0_phy_dfi_wrdata_en(phy_wrdata_en[0]), .ch0_phy_dfi_rddata_en(phy_rddata_en[0]),
    .ch0_phy_dfi_rddata(data_in[0]), .ch0_phy_dfi_rddata_valid(enable_in[0]),
    .ch1_mc_dfi_row(row_in[1]), .ch1_mc_dfi_col(col_in[1]), .ch1_mc_dfi_wrdata(data_in[1]),
    .ch1_mc_dfi_wrdata_en(enable_in[1]), .ch1_mc_dfi_rddata_en(enable_in[1]),
    .ch1_mc_dfi_rddata(mc_rddata[1]), .ch1_mc_dfi_rddata_valid(mc_rddata_valid[1]),
    .ch1_phy_dfi_row(phy_row[1]), .ch1_phy_dfi_col(phy_col[1]), .ch1_phy_dfi_wrdata(phy_wrdata[1]),
    .ch1_phy_dfi_wrdata_en(phy_wrdata_en[1]), .ch1_phy_dfi_rddata_en(phy_rddata_en[1]),
    .ch1_phy_dfi_rddata(data_in[1]), .ch1_phy_dfi_rddata_valid(enable_in[1]),
    .ch2_mc_dfi_row(row_in[2]), .ch2_mc_dfi_col(col_in[2]), .ch2_mc_dfi_wrdata(data_in[2]),
    .ch2_mc_dfi_wrdata_en(enable_in[2]), .ch2_mc_dfi_rddata_en(enable_in[2]),
    .ch2_mc_dfi_rddata(mc_rddata[2]), .ch2_mc_dfi_rddata_valid(mc_rddata_valid[2]),
    .ch2_phy_dfi_row(phy_row[2]), .ch2_phy_dfi_col(phy_col[2]), .ch2_phy_dfi_wrdata(phy_wrdata[2]),
    .ch2_phy_dfi_wrdata_en(phy_wrdata_en[2]), .ch2_phy_dfi_rddata_en(phy_rddata_en[2]),
    .ch2_phy_dfi_rddata(data_in[2]), .ch2_phy_dfi_rddata_valid(enable_in[2]),
    .ch3_mc_dfi_row(row_in[3]), .ch3_mc_dfi_col(col_in[3]), .ch3_mc_dfi_wrdata(data_in[3]),
    .ch3_mc_dfi_wrdata_en(enable_in[3]), .ch3_mc_dfi_rddata_en(enable_in[3]),
    .ch3_mc_dfi_rddata(mc_rddata[3]), .ch3_mc_dfi_rddata_valid(mc_rddata_valid[3]),
    .ch3_phy_dfi_row(phy_row[3]), .ch3_phy_dfi_col(phy_col[3]), .ch3_phy_dfi_wrdata(phy_wrdata[3]),
    .ch3_phy_dfi_wrdata_en(phy_wrdata_en[3]), .ch3_phy_dfi_rddata_en(phy_rddata_en[3]),
    .ch3_phy_dfi_rddata(data_in[3]), .ch3_phy_dfi_rddata_valid(enable_in[3]),
    .cfg_in_data(cfg_in_data), .cfg_in_valid(cfg_in_valid), .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data), .cfg_out_valid(cfg_out_valid), .cfg_out_ready(cfg_out_ready),
    .ck_dfi(ck_dfi), .ck_cfg(ck_cfg), .scan_clk(scan_clk), .rst_n(rst_n), .cfg_rst_n(cfg_rst_n),
    .scan_mode(scan_mode), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // The ports are held while scan_mode is high, so the pulses are watched ahead of the holds.
  // An unknown bit counts as busy.
  function automatic int channel_busy(input logic [1:0] write_enable, input logic [1:0] read_enable,
                                      input logic [1:0] read_valid, input logic [47:0] row, input logic [47:0] col);
    logic [9:0] bits;
    bits = {write_enable, read_enable, read_valid, row[47:45] != 3'd0, row[23:21] != 3'd0,
            col[47:45] != 3'd0, col[23:21] != 3'd0};
    return $isunknown(bits) ? 100 : $countones(bits);
  endfunction

  function automatic int dfi_busy();
    return channel_busy(dut.chan0_phy_dfi_wrdata_en, dut.chan0_phy_dfi_rddata_en, dut.chan0_mc_dfi_rddata_valid,
                        dut.chan0_phy_dfi_row, dut.chan0_phy_dfi_col)
         + channel_busy(dut.chan1_phy_dfi_wrdata_en, dut.chan1_phy_dfi_rddata_en, dut.chan1_mc_dfi_rddata_valid,
                        dut.chan1_phy_dfi_row, dut.chan1_phy_dfi_col)
         + channel_busy(dut.chan2_phy_dfi_wrdata_en, dut.chan2_phy_dfi_rddata_en, dut.chan2_mc_dfi_rddata_valid,
                        dut.chan2_phy_dfi_row, dut.chan2_phy_dfi_col)
         + channel_busy(dut.chan3_phy_dfi_wrdata_en, dut.chan3_phy_dfi_rddata_en, dut.chan3_mc_dfi_rddata_valid,
                        dut.chan3_phy_dfi_row, dut.chan3_phy_dfi_col);
  endfunction

  function automatic logic cfg_busy();
    return dut.endpoint_in_ready | dut.endpoint_out_valid;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endtask

  // held DFI and stream outputs at the ports
  function automatic int ports_busy();
    int count;
    count = $countones({phy_wrdata_en, phy_rddata_en, mc_rddata_valid, cfg_in_ready, cfg_out_valid});
    for (int c = 0; c < 4; c++)
      count += (phy_row[c][47:45] != 0) + (phy_row[c][23:21] != 0) + (phy_col[c][47:45] != 0) + (phy_col[c][23:21] != 0);
    return count;
  endfunction

  initial begin
    int dfi_clear;
    int cfg_clear;
    exit_pulses = DFI_EDGES;
    void'($value$plusargs("exit_pulses=%d", exit_pulses));

    // bypass traffic, and a response waiting in the stream FIFO
    #(8 * CFG_PERIOD);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (200) @(posedge ck_dfi);
    @(negedge ck_cfg);
    cfg_in_data = {4'd2, 4'd0, 24'h000002};
    cfg_in_valid = 1'b1;
    @(posedge ck_cfg);
    while (cfg_in_ready !== 1'b1)
      @(posedge ck_cfg);
    #0.1;
    cfg_in_valid = 1'b0;
    repeat (20) @(posedge ck_cfg);
    $display("before test mode: %0d DFI bits busy, cfg_in_ready %b, cfg_out_valid %b", dfi_busy(), cfg_in_ready,
             cfg_out_valid);
    if (dfi_busy() < 40 || cfg_in_ready !== 1'b1 || cfg_out_valid !== 1'b1)
      fail("the outputs were not busy before test mode");

    // into test mode with both functional clocks stopped low
    @(negedge ck_cfg);
    clocks_on = 1'b0;
    #(CFG_PERIOD);
    scan_mode = 1'b1;
    #1.0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(SCAN_PERIOD / 2);

    // exit: resets asserted, then the pulses
    dfi_clear = 0;
    cfg_clear = 0;
    $display("edge | cfg_side_rst_n core_seen_n cfg_release_count cfg_active in_ready out_valid | dfi_sync_n core_rst_n rst_dfi_n dfi_busy");
    for (int edge_number = 1; edge_number <= exit_pulses; edge_number++) begin
      scan_clk = 1'b1;
      #1.0;
      $display("%4d | %b %b %0d %b %b %b | %b %b %b %0d", edge_number, dut.cfg_side_rst_n, dut.u_cfg_endpoint.core_seen_n,
               dut.u_cfg_endpoint.cfg_release_count, dut.u_cfg_endpoint.cfg_active, dut.endpoint_in_ready,
               dut.endpoint_out_valid, dut.u_clock_unit.dfi_sync_n, dut.core_rst_n, dut.u_chan0.u_reset_pipe.rst_dfi_n,
               dfi_busy());
      if (cfg_busy() !== 1'b0)
        cfg_clear = 0;
      else if (cfg_clear == 0)
        cfg_clear = edge_number;
      if (dfi_busy() != 0)
        dfi_clear = 0;
      else if (dfi_clear == 0)
        dfi_clear = edge_number;
      #(SCAN_PERIOD / 2 - 1.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2);
    end

    scan_mode = 1'b0;
    #1.0;
    $display("after %0d pulses: ck_cfg side idle from edge %0d, ck_dfi side from edge %0d, %0d held outputs busy at the ports",
             exit_pulses, cfg_clear, dfi_clear, ports_busy());
    if (ports_busy() != 0)
      fail($sformatf("%0d held outputs busy when scan_mode fell after %0d pulses", ports_busy(), exit_pulses));
    if (cfg_clear != CFG_EDGES)
      fail(cfg_clear == 0 ? $sformatf("the ck_cfg side was still busy after pulse %0d", exit_pulses)
                          : $sformatf("the ck_cfg side cleared on edge %0d, not on edge %0d", cfg_clear, CFG_EDGES));
    if (dfi_clear != DFI_EDGES)
      fail(dfi_clear == 0 ? $sformatf("the ck_dfi side was still busy after pulse %0d", exit_pulses)
                          : $sformatf("the ck_dfi side cleared on edge %0d, not on edge %0d", dfi_clear, DFI_EDGES));

    if (errors == 0)
      $display("SCAN EXIT PASS: ck_cfg side idle from scan_clk edge %0d, ck_dfi side from edge %0d", cfg_clear, dfi_clear);
    else
      $error("SCAN EXIT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
