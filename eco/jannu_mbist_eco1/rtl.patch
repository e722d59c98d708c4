--- a/rtl/top/jannu_mbist.sv
+++ b/rtl/top/jannu_mbist.sv
@@ -156,6 +156,9 @@
   logic cfg_answer_valid;
   logic [31:0] answer_data;
 
+  logic endpoint_in_ready;
+  logic endpoint_out_valid;
+
   jannu_cfg_endpoint u_cfg_endpoint (
     .ck_cfg(cfg_clock),
     .ck_qtr(qtr_clock),
@@ -165,9 +168,9 @@
     .core_rst_n(core_rst_n),
     .cfg_in_data(cfg_in_data),
     .cfg_in_valid(cfg_in_valid),
-    .cfg_in_ready(cfg_in_ready),
+    .cfg_in_ready(endpoint_in_ready),
     .cfg_out_data(cfg_out_data),
-    .cfg_out_valid(cfg_out_valid),
+    .cfg_out_valid(endpoint_out_valid),
     .cfg_out_ready(cfg_out_ready),
     .seq_start(seq_start),
     .seq_abort(seq_abort),
@@ -312,6 +315,26 @@
   );
 
   // channel partitions
+  logic [1:0] chan0_mc_dfi_rddata_valid;
+  logic [2*CMD_BITS-1:0] chan0_phy_dfi_row;
+  logic [2*CMD_BITS-1:0] chan0_phy_dfi_col;
+  logic [1:0] chan0_phy_dfi_wrdata_en;
+  logic [1:0] chan0_phy_dfi_rddata_en;
+  logic [1:0] chan1_mc_dfi_rddata_valid;
+  logic [2*CMD_BITS-1:0] chan1_phy_dfi_row;
+  logic [2*CMD_BITS-1:0] chan1_phy_dfi_col;
+  logic [1:0] chan1_phy_dfi_wrdata_en;
+  logic [1:0] chan1_phy_dfi_rddata_en;
+  logic [1:0] chan2_mc_dfi_rddata_valid;
+  logic [2*CMD_BITS-1:0] chan2_phy_dfi_row;
+  logic [2*CMD_BITS-1:0] chan2_phy_dfi_col;
+  logic [1:0] chan2_phy_dfi_wrdata_en;
+  logic [1:0] chan2_phy_dfi_rddata_en;
+  logic [1:0] chan3_mc_dfi_rddata_valid;
+  logic [2*CMD_BITS-1:0] chan3_phy_dfi_row;
+  logic [2*CMD_BITS-1:0] chan3_phy_dfi_col;
+  logic [1:0] chan3_phy_dfi_wrdata_en;
+  logic [1:0] chan3_phy_dfi_rddata_en;
   // The scan chains are stitched after placement, so partition scan inputs are tied off here.
 
   jannu_chan u_chan0 (
@@ -339,12 +362,12 @@
     .mc_dfi_wrdata_en(ch0_mc_dfi_wrdata_en),
     .mc_dfi_rddata_en(ch0_mc_dfi_rddata_en),
     .mc_dfi_rddata(ch0_mc_dfi_rddata),
-    .mc_dfi_rddata_valid(ch0_mc_dfi_rddata_valid),
-    .phy_dfi_row(ch0_phy_dfi_row),
-    .phy_dfi_col(ch0_phy_dfi_col),
+    .mc_dfi_rddata_valid(chan0_mc_dfi_rddata_valid),
+    .phy_dfi_row(chan0_phy_dfi_row),
+    .phy_dfi_col(chan0_phy_dfi_col),
     .phy_dfi_wrdata(ch0_phy_dfi_wrdata),
-    .phy_dfi_wrdata_en(ch0_phy_dfi_wrdata_en),
-    .phy_dfi_rddata_en(ch0_phy_dfi_rddata_en),
+    .phy_dfi_wrdata_en(chan0_phy_dfi_wrdata_en),
+    .phy_dfi_rddata_en(chan0_phy_dfi_rddata_en),
     .phy_dfi_rddata(ch0_phy_dfi_rddata),
     .phy_dfi_rddata_valid(ch0_phy_dfi_rddata_valid)
   );
@@ -374,12 +397,12 @@
     .mc_dfi_wrdata_en(ch1_mc_dfi_wrdata_en),
     .mc_dfi_rddata_en(ch1_mc_dfi_rddata_en),
     .mc_dfi_rddata(ch1_mc_dfi_rddata),
-    .mc_dfi_rddata_valid(ch1_mc_dfi_rddata_valid),
-    .phy_dfi_row(ch1_phy_dfi_row),
-    .phy_dfi_col(ch1_phy_dfi_col),
+    .mc_dfi_rddata_valid(chan1_mc_dfi_rddata_valid),
+    .phy_dfi_row(chan1_phy_dfi_row),
+    .phy_dfi_col(chan1_phy_dfi_col),
     .phy_dfi_wrdata(ch1_phy_dfi_wrdata),
-    .phy_dfi_wrdata_en(ch1_phy_dfi_wrdata_en),
-    .phy_dfi_rddata_en(ch1_phy_dfi_rddata_en),
+    .phy_dfi_wrdata_en(chan1_phy_dfi_wrdata_en),
+    .phy_dfi_rddata_en(chan1_phy_dfi_rddata_en),
     .phy_dfi_rddata(ch1_phy_dfi_rddata),
     .phy_dfi_rddata_valid(ch1_phy_dfi_rddata_valid)
   );
@@ -409,12 +432,12 @@
     .mc_dfi_wrdata_en(ch2_mc_dfi_wrdata_en),
     .mc_dfi_rddata_en(ch2_mc_dfi_rddata_en),
     .mc_dfi_rddata(ch2_mc_dfi_rddata),
-    .mc_dfi_rddata_valid(ch2_mc_dfi_rddata_valid),
-    .phy_dfi_row(ch2_phy_dfi_row),
-    .phy_dfi_col(ch2_phy_dfi_col),
+    .mc_dfi_rddata_valid(chan2_mc_dfi_rddata_valid),
+    .phy_dfi_row(chan2_phy_dfi_row),
+    .phy_dfi_col(chan2_phy_dfi_col),
     .phy_dfi_wrdata(ch2_phy_dfi_wrdata),
-    .phy_dfi_wrdata_en(ch2_phy_dfi_wrdata_en),
-    .phy_dfi_rddata_en(ch2_phy_dfi_rddata_en),
+    .phy_dfi_wrdata_en(chan2_phy_dfi_wrdata_en),
+    .phy_dfi_rddata_en(chan2_phy_dfi_rddata_en),
     .phy_dfi_rddata(ch2_phy_dfi_rddata),
     .phy_dfi_rddata_valid(ch2_phy_dfi_rddata_valid)
   );
@@ -444,16 +467,57 @@
     .mc_dfi_wrdata_en(ch3_mc_dfi_wrdata_en),
     .mc_dfi_rddata_en(ch3_mc_dfi_rddata_en),
     .mc_dfi_rddata(ch3_mc_dfi_rddata),
-    .mc_dfi_rddata_valid(ch3_mc_dfi_rddata_valid),
-    .phy_dfi_row(ch3_phy_dfi_row),
-    .phy_dfi_col(ch3_phy_dfi_col),
+    .mc_dfi_rddata_valid(chan3_mc_dfi_rddata_valid),
+    .phy_dfi_row(chan3_phy_dfi_row),
+    .phy_dfi_col(chan3_phy_dfi_col),
     .phy_dfi_wrdata(ch3_phy_dfi_wrdata),
-    .phy_dfi_wrdata_en(ch3_phy_dfi_wrdata_en),
-    .phy_dfi_rddata_en(ch3_phy_dfi_rddata_en),
+    .phy_dfi_wrdata_en(chan3_phy_dfi_wrdata_en),
+    .phy_dfi_rddata_en(chan3_phy_dfi_rddata_en),
     .phy_dfi_rddata(ch3_phy_dfi_rddata),
     .phy_dfi_rddata_valid(ch3_phy_dfi_rddata_valid)
   );
 
+  // test-mode holds
+  // While scan_mode is high the port registers shift scan data. The commands, enables and
+  // valids that the PHY, the controller and the test controller act on are held idle at the
+  // ports, so that no shift or capture reaches them as traffic. Data and address bits pass.
+  function automatic logic [2*CMD_BITS-1:0] idle_command(input logic [2*CMD_BITS-1:0] command, input logic hold);
+    idle_command = command;
+    if (hold) begin
+      idle_command[CMD_BITS-1 -: 3] = 3'd0;
+      idle_command[2*CMD_BITS-1 -: 3] = 3'd0;
+    end
+  endfunction
+
+  assign ch0_phy_dfi_row = idle_command(chan0_phy_dfi_row, scan_mode);
+  assign ch0_phy_dfi_col = idle_command(chan0_phy_dfi_col, scan_mode);
+  assign ch0_phy_dfi_wrdata_en = scan_mode ? 2'b00 : chan0_phy_dfi_wrdata_en;
+  assign ch0_phy_dfi_rddata_en = scan_mode ? 2'b00 : chan0_phy_dfi_rddata_en;
+  assign ch0_mc_dfi_rddata_valid = scan_mode ? 2'b00 : chan0_mc_dfi_rddata_valid;
+
+  assign ch1_phy_dfi_row = idle_command(chan1_phy_dfi_row, scan_mode);
+  assign ch1_phy_dfi_col = idle_command(chan1_phy_dfi_col, scan_mode);
+  assign ch1_phy_dfi_wrdata_en = scan_mode ? 2'b00 : chan1_phy_dfi_wrdata_en;
+  assign ch1_phy_dfi_rddata_en = scan_mode ? 2'b00 : chan1_phy_dfi_rddata_en;
+  assign ch1_mc_dfi_rddata_valid = scan_mode ? 2'b00 : chan1_mc_dfi_rddata_valid;
+
+  assign ch2_phy_dfi_row = idle_command(chan2_phy_dfi_row, scan_mode);
+  assign ch2_phy_dfi_col = idle_command(chan2_phy_dfi_col, scan_mode);
+  assign ch2_phy_dfi_wrdata_en = scan_mode ? 2'b00 : chan2_phy_dfi_wrdata_en;
+  assign ch2_phy_dfi_rddata_en = scan_mode ? 2'b00 : chan2_phy_dfi_rddata_en;
+  assign ch2_mc_dfi_rddata_valid = scan_mode ? 2'b00 : chan2_mc_dfi_rddata_valid;
+
+  assign ch3_phy_dfi_row = idle_command(chan3_phy_dfi_row, scan_mode);
+  assign ch3_phy_dfi_col = idle_command(chan3_phy_dfi_col, scan_mode);
+  assign ch3_phy_dfi_wrdata_en = scan_mode ? 2'b00 : chan3_phy_dfi_wrdata_en;
+  assign ch3_phy_dfi_rddata_en = scan_mode ? 2'b00 : chan3_phy_dfi_rddata_en;
+  assign ch3_mc_dfi_rddata_valid = scan_mode ? 2'b00 : chan3_mc_dfi_rddata_valid;
+
+  assign cfg_in_ready = endpoint_in_ready & ~scan_mode;
+  assign cfg_out_valid = endpoint_out_valid & ~scan_mode;
+
+  // The chains are stitched after placement and end on scan_out through a gate that passes
+  // them only while scan_mode is high, so scan_out is 0 in functional mode.
   assign scan_out = '0;
 
 endmodule
