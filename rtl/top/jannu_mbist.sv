// Jannu-MBIST top: four channel partitions around the shared sequencer, log, analysis and endpoint
module jannu_mbist
  import jannu_pkg::*;
(
  input  logic [2*CMD_BITS-1:0] ch0_mc_dfi_row,
  input  logic [2*CMD_BITS-1:0] ch0_mc_dfi_col,
  input  logic [DFI_BITS-1:0] ch0_mc_dfi_wrdata,
  input  logic [1:0] ch0_mc_dfi_wrdata_en,
  input  logic [1:0] ch0_mc_dfi_rddata_en,
  output logic [DFI_BITS-1:0] ch0_mc_dfi_rddata,
  output logic [1:0] ch0_mc_dfi_rddata_valid,
  output logic [2*CMD_BITS-1:0] ch0_phy_dfi_row,
  output logic [2*CMD_BITS-1:0] ch0_phy_dfi_col,
  output logic [DFI_BITS-1:0] ch0_phy_dfi_wrdata,
  output logic [1:0] ch0_phy_dfi_wrdata_en,
  output logic [1:0] ch0_phy_dfi_rddata_en,
  input  logic [DFI_BITS-1:0] ch0_phy_dfi_rddata,
  input  logic [1:0] ch0_phy_dfi_rddata_valid,

  input  logic [2*CMD_BITS-1:0] ch1_mc_dfi_row,
  input  logic [2*CMD_BITS-1:0] ch1_mc_dfi_col,
  input  logic [DFI_BITS-1:0] ch1_mc_dfi_wrdata,
  input  logic [1:0] ch1_mc_dfi_wrdata_en,
  input  logic [1:0] ch1_mc_dfi_rddata_en,
  output logic [DFI_BITS-1:0] ch1_mc_dfi_rddata,
  output logic [1:0] ch1_mc_dfi_rddata_valid,
  output logic [2*CMD_BITS-1:0] ch1_phy_dfi_row,
  output logic [2*CMD_BITS-1:0] ch1_phy_dfi_col,
  output logic [DFI_BITS-1:0] ch1_phy_dfi_wrdata,
  output logic [1:0] ch1_phy_dfi_wrdata_en,
  output logic [1:0] ch1_phy_dfi_rddata_en,
  input  logic [DFI_BITS-1:0] ch1_phy_dfi_rddata,
  input  logic [1:0] ch1_phy_dfi_rddata_valid,

  input  logic [2*CMD_BITS-1:0] ch2_mc_dfi_row,
  input  logic [2*CMD_BITS-1:0] ch2_mc_dfi_col,
  input  logic [DFI_BITS-1:0] ch2_mc_dfi_wrdata,
  input  logic [1:0] ch2_mc_dfi_wrdata_en,
  input  logic [1:0] ch2_mc_dfi_rddata_en,
  output logic [DFI_BITS-1:0] ch2_mc_dfi_rddata,
  output logic [1:0] ch2_mc_dfi_rddata_valid,
  output logic [2*CMD_BITS-1:0] ch2_phy_dfi_row,
  output logic [2*CMD_BITS-1:0] ch2_phy_dfi_col,
  output logic [DFI_BITS-1:0] ch2_phy_dfi_wrdata,
  output logic [1:0] ch2_phy_dfi_wrdata_en,
  output logic [1:0] ch2_phy_dfi_rddata_en,
  input  logic [DFI_BITS-1:0] ch2_phy_dfi_rddata,
  input  logic [1:0] ch2_phy_dfi_rddata_valid,

  input  logic [2*CMD_BITS-1:0] ch3_mc_dfi_row,
  input  logic [2*CMD_BITS-1:0] ch3_mc_dfi_col,
  input  logic [DFI_BITS-1:0] ch3_mc_dfi_wrdata,
  input  logic [1:0] ch3_mc_dfi_wrdata_en,
  input  logic [1:0] ch3_mc_dfi_rddata_en,
  output logic [DFI_BITS-1:0] ch3_mc_dfi_rddata,
  output logic [1:0] ch3_mc_dfi_rddata_valid,
  output logic [2*CMD_BITS-1:0] ch3_phy_dfi_row,
  output logic [2*CMD_BITS-1:0] ch3_phy_dfi_col,
  output logic [DFI_BITS-1:0] ch3_phy_dfi_wrdata,
  output logic [1:0] ch3_phy_dfi_wrdata_en,
  output logic [1:0] ch3_phy_dfi_rddata_en,
  input  logic [DFI_BITS-1:0] ch3_phy_dfi_rddata,
  input  logic [1:0] ch3_phy_dfi_rddata_valid,

  input  logic [31:0] cfg_in_data,
  input  logic cfg_in_valid,
  output logic cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic cfg_out_valid,
  input  logic cfg_out_ready,

  input  logic ck_dfi,
  input  logic ck_cfg,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,

  input  logic scan_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clocks and resets
  logic dfi_clock;
  logic half_clock;
  logic qtr_clock;
  logic cfg_clock;
  logic core_rst_n;
  logic cfg_side_rst_n;

  jannu_clock_unit u_clock_unit (
    .ck_dfi_pin(ck_dfi),
    .ck_cfg_pin(ck_cfg),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .ck_dfi(dfi_clock),
    .ck_half(half_clock),
    .ck_qtr(qtr_clock),
    .ck_cfg(cfg_clock),
    .core_rst_n(core_rst_n),
    .cfg_side_rst_n(cfg_side_rst_n)
  );

  // The core reset comes from a ck_dfi register, so the top's ck_qtr logic takes it through
  // one ck_qtr flop to keep its wide fanout off the 678 ps crossing. The endpoint takes it
  // directly, because its FIFO pointers must be cleared on the first ck_qtr edge after a restart.
  logic qtr_rst_n;

  always_ff @(posedge qtr_clock)
    qtr_rst_n <= core_rst_n;

  // partition status and records
  logic bc_valid;
  logic [63:0] bc_op;
  logic [CHANNELS-1:0][ENGINES-1:0] st_done_tag;
  logic [CHANNELS-1:0][31:0] st_rdata;
  logic [CHANNELS-1:0] st_rvalid;
  logic [CHANNELS-1:0] fr_valid;
  logic [CHANNELS-1:0][RECORD_BITS-1:0] fr_data;
  logic [CHANNELS-1:0] fr_ready;

  // configuration endpoint
  logic seq_start;
  logic seq_abort;
  logic analysis_start;
  logic [7:0] ucode_start;
  logic [7:0] tsv_rows;
  logic seq_busy;
  logic seq_done;
  logic seq_illegal;
  logic [7:0] seq_stop_pc;
  logic analysis_busy;
  logic analysis_done;
  logic [CHANNELS-1:0][8:0] log_stored;
  logic [CHANNELS-1:0][15:0] log_discarded;
  logic [1:0] class_channel;
  logic [4:0] class_word;
  logic [31:0] class_data;
  logic ucode_req;
  logic ucode_write;
  logic [8:0] ucode_address;
  logic [31:0] ucode_write_data;
  logic ucode_done;
  logic [31:0] ucode_read_data;
  logic host_log_req;
  logic [1:0] host_log_channel;
  logic [7:0] host_log_record;
  logic host_log_grant;
  logic [RECORD_BITS-1:0] log_read_data;
  logic cfg_bc_req;
  logic [63:0] cfg_bc_op;
  logic cfg_bc_grant;
  logic cfg_answer_valid;
  logic [31:0] answer_data;

  logic endpoint_in_ready;
  logic endpoint_out_valid;

  jannu_cfg_endpoint u_cfg_endpoint (
    .ck_cfg(cfg_clock),
    .ck_qtr(qtr_clock),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cfg_side_rst_n(cfg_side_rst_n),
    .core_rst_n(core_rst_n),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(endpoint_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(endpoint_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .seq_start(seq_start),
    .seq_abort(seq_abort),
    .analysis_start(analysis_start),
    .ucode_start(ucode_start),
    .tsv_rows(tsv_rows),
    .seq_busy(seq_busy),
    .seq_done(seq_done),
    .seq_illegal(seq_illegal),
    .seq_stop_pc(seq_stop_pc),
    .analysis_busy(analysis_busy),
    .analysis_done(analysis_done),
    .log_stored(log_stored),
    .log_discarded(log_discarded),
    .class_channel(class_channel),
    .class_word(class_word),
    .class_data(class_data),
    .ucode_req(ucode_req),
    .ucode_write(ucode_write),
    .ucode_address(ucode_address),
    .ucode_write_data(ucode_write_data),
    .ucode_done(ucode_done),
    .ucode_read_data(ucode_read_data),
    .log_req(host_log_req),
    .log_channel(host_log_channel),
    .log_record(host_log_record),
    .log_grant(host_log_grant),
    .log_read_data(log_read_data),
    .bc_req(cfg_bc_req),
    .bc_req_op(cfg_bc_op),
    .bc_grant(cfg_bc_grant),
    .bc_answer_valid(cfg_answer_valid),
    .bc_answer_data(answer_data)
  );

  // sequencer
  // A run and an analysis share the log, so neither starts while the other is busy.
  logic seq_bc_req;
  logic [63:0] seq_bc_op;
  logic seq_bc_grant;
  logic log_clear;

  jannu_sequencer u_sequencer (
    .ck_qtr(qtr_clock),
    .rst_n(qtr_rst_n),
    .start(seq_start && !analysis_busy),
    .abort(seq_abort),
    .start_pc(ucode_start),
    .busy(seq_busy),
    .done(seq_done),
    .illegal(seq_illegal),
    .stop_pc(seq_stop_pc),
    .log_clear(log_clear),
    .host_req(ucode_req),
    .host_write(ucode_write),
    .host_address(ucode_address),
    .host_write_data(ucode_write_data),
    .host_done(ucode_done),
    .host_read_data(ucode_read_data),
    .bc_req(seq_bc_req),
    .bc_req_op(seq_bc_op),
    .bc_grant(seq_bc_grant),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .done_tags(st_done_tag)
  );

  // lane analysis
  logic lane_bc_req;
  logic [63:0] lane_bc_op;
  logic lane_bc_grant;
  logic lane_answer_valid;
  logic lane_log_req;
  logic [1:0] lane_log_channel;
  logic [7:0] lane_log_record;
  logic lane_log_grant;

  jannu_lane_analysis u_lane_analysis (
    .ck_qtr(qtr_clock),
    .rst_n(qtr_rst_n),
    .start(analysis_start && !seq_busy),
    .tsv_rows(tsv_rows),
    .busy(analysis_busy),
    .done(analysis_done),
    .bc_req(lane_bc_req),
    .bc_req_op(lane_bc_op),
    .bc_grant(lane_bc_grant),
    .answer_valid(lane_answer_valid),
    .answer_data(answer_data),
    .log_stored(log_stored),
    .log_req(lane_log_req),
    .log_channel(lane_log_channel),
    .log_record(lane_log_record),
    .log_grant(lane_log_grant),
    .log_read_data(log_read_data),
    .class_channel(class_channel),
    .class_word(class_word),
    .class_data(class_data)
  );

  // broadcast bus
  jannu_bcast_arb u_bcast_arb (
    .ck_qtr(qtr_clock),
    .rst_n(qtr_rst_n),
    .seq_req(seq_bc_req),
    .seq_op(seq_bc_op),
    .seq_grant(seq_bc_grant),
    .lane_req(lane_bc_req),
    .lane_op(lane_bc_op),
    .lane_grant(lane_bc_grant),
    .lane_answer_valid(lane_answer_valid),
    .cfg_req(cfg_bc_req),
    .cfg_op(cfg_bc_op),
    .cfg_grant(cfg_bc_grant),
    .cfg_answer_valid(cfg_answer_valid),
    .answer_data(answer_data),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .st_rdata(st_rdata),
    .st_rvalid(st_rvalid)
  );

  // fail log
  jannu_fail_logger u_fail_logger (
    .ck_qtr(qtr_clock),
    .rst_n(qtr_rst_n),
    .clear(log_clear),
    .fr_valid(fr_valid),
    .fr_data(fr_data),
    .fr_ready(fr_ready),
    .stored(log_stored),
    .discarded(log_discarded),
    .lane_req(lane_log_req),
    .lane_channel(lane_log_channel),
    .lane_record(lane_log_record),
    .lane_grant(lane_log_grant),
    .host_req(host_log_req),
    .host_channel(host_log_channel),
    .host_record(host_log_record),
    .host_grant(host_log_grant),
    .read_data(log_read_data)
  );

  // channel partitions
  logic [1:0] chan0_mc_dfi_rddata_valid;
  logic [2*CMD_BITS-1:0] chan0_phy_dfi_row;
  logic [2*CMD_BITS-1:0] chan0_phy_dfi_col;
  logic [1:0] chan0_phy_dfi_wrdata_en;
  logic [1:0] chan0_phy_dfi_rddata_en;
  logic [1:0] chan1_mc_dfi_rddata_valid;
  logic [2*CMD_BITS-1:0] chan1_phy_dfi_row;
  logic [2*CMD_BITS-1:0] chan1_phy_dfi_col;
  logic [1:0] chan1_phy_dfi_wrdata_en;
  logic [1:0] chan1_phy_dfi_rddata_en;
  logic [1:0] chan2_mc_dfi_rddata_valid;
  logic [2*CMD_BITS-1:0] chan2_phy_dfi_row;
  logic [2*CMD_BITS-1:0] chan2_phy_dfi_col;
  logic [1:0] chan2_phy_dfi_wrdata_en;
  logic [1:0] chan2_phy_dfi_rddata_en;
  logic [1:0] chan3_mc_dfi_rddata_valid;
  logic [2*CMD_BITS-1:0] chan3_phy_dfi_row;
  logic [2*CMD_BITS-1:0] chan3_phy_dfi_col;
  logic [1:0] chan3_phy_dfi_wrdata_en;
  logic [1:0] chan3_phy_dfi_rddata_en;
  // The scan chains are stitched after placement, so partition scan inputs are tied off here.

  jannu_chan u_chan0 (
    .ck_dfi(dfi_clock),
    .ck_half(half_clock),
    .ck_qtr(qtr_clock),
    .rst_n(core_rst_n),
    .chan_id(2'd0),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .st_done_tag(st_done_tag[0]),
    .st_busy(),
    .st_fail(),
    .st_rdata(st_rdata[0]),
    .st_rvalid(st_rvalid[0]),
    .fr_valid(fr_valid[0]),
    .fr_data(fr_data[0]),
    .fr_ready(fr_ready[0]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .mc_dfi_row(ch0_mc_dfi_row),
    .mc_dfi_col(ch0_mc_dfi_col),
    .mc_dfi_wrdata(ch0_mc_dfi_wrdata),
    .mc_dfi_wrdata_en(ch0_mc_dfi_wrdata_en),
    .mc_dfi_rddata_en(ch0_mc_dfi_rddata_en),
    .mc_dfi_rddata(ch0_mc_dfi_rddata),
    .mc_dfi_rddata_valid(chan0_mc_dfi_rddata_valid),
    .phy_dfi_row(chan0_phy_dfi_row),
    .phy_dfi_col(chan0_phy_dfi_col),
    .phy_dfi_wrdata(ch0_phy_dfi_wrdata),
    .phy_dfi_wrdata_en(chan0_phy_dfi_wrdata_en),
    .phy_dfi_rddata_en(chan0_phy_dfi_rddata_en),
    .phy_dfi_rddata(ch0_phy_dfi_rddata),
    .phy_dfi_rddata_valid(ch0_phy_dfi_rddata_valid)
  );

  jannu_chan u_chan1 (
    .ck_dfi(dfi_clock),
    .ck_half(half_clock),
    .ck_qtr(qtr_clock),
    .rst_n(core_rst_n),
    .chan_id(2'd1),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .st_done_tag(st_done_tag[1]),
    .st_busy(),
    .st_fail(),
    .st_rdata(st_rdata[1]),
    .st_rvalid(st_rvalid[1]),
    .fr_valid(fr_valid[1]),
    .fr_data(fr_data[1]),
    .fr_ready(fr_ready[1]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .mc_dfi_row(ch1_mc_dfi_row),
    .mc_dfi_col(ch1_mc_dfi_col),
    .mc_dfi_wrdata(ch1_mc_dfi_wrdata),
    .mc_dfi_wrdata_en(ch1_mc_dfi_wrdata_en),
    .mc_dfi_rddata_en(ch1_mc_dfi_rddata_en),
    .mc_dfi_rddata(ch1_mc_dfi_rddata),
    .mc_dfi_rddata_valid(chan1_mc_dfi_rddata_valid),
    .phy_dfi_row(chan1_phy_dfi_row),
    .phy_dfi_col(chan1_phy_dfi_col),
    .phy_dfi_wrdata(ch1_phy_dfi_wrdata),
    .phy_dfi_wrdata_en(chan1_phy_dfi_wrdata_en),
    .phy_dfi_rddata_en(chan1_phy_dfi_rddata_en),
    .phy_dfi_rddata(ch1_phy_dfi_rddata),
    .phy_dfi_rddata_valid(ch1_phy_dfi_rddata_valid)
  );

  jannu_chan u_chan2 (
    .ck_dfi(dfi_clock),
    .ck_half(half_clock),
    .ck_qtr(qtr_clock),
    .rst_n(core_rst_n),
    .chan_id(2'd2),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .st_done_tag(st_done_tag[2]),
    .st_busy(),
    .st_fail(),
    .st_rdata(st_rdata[2]),
    .st_rvalid(st_rvalid[2]),
    .fr_valid(fr_valid[2]),
    .fr_data(fr_data[2]),
    .fr_ready(fr_ready[2]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .mc_dfi_row(ch2_mc_dfi_row),
    .mc_dfi_col(ch2_mc_dfi_col),
    .mc_dfi_wrdata(ch2_mc_dfi_wrdata),
    .mc_dfi_wrdata_en(ch2_mc_dfi_wrdata_en),
    .mc_dfi_rddata_en(ch2_mc_dfi_rddata_en),
    .mc_dfi_rddata(ch2_mc_dfi_rddata),
    .mc_dfi_rddata_valid(chan2_mc_dfi_rddata_valid),
    .phy_dfi_row(chan2_phy_dfi_row),
    .phy_dfi_col(chan2_phy_dfi_col),
    .phy_dfi_wrdata(ch2_phy_dfi_wrdata),
    .phy_dfi_wrdata_en(chan2_phy_dfi_wrdata_en),
    .phy_dfi_rddata_en(chan2_phy_dfi_rddata_en),
    .phy_dfi_rddata(ch2_phy_dfi_rddata),
    .phy_dfi_rddata_valid(ch2_phy_dfi_rddata_valid)
  );

  jannu_chan u_chan3 (
    .ck_dfi(dfi_clock),
    .ck_half(half_clock),
    .ck_qtr(qtr_clock),
    .rst_n(core_rst_n),
    .chan_id(2'd3),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .st_done_tag(st_done_tag[3]),
    .st_busy(),
    .st_fail(),
    .st_rdata(st_rdata[3]),
    .st_rvalid(st_rvalid[3]),
    .fr_valid(fr_valid[3]),
    .fr_data(fr_data[3]),
    .fr_ready(fr_ready[3]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .mc_dfi_row(ch3_mc_dfi_row),
    .mc_dfi_col(ch3_mc_dfi_col),
    .mc_dfi_wrdata(ch3_mc_dfi_wrdata),
    .mc_dfi_wrdata_en(ch3_mc_dfi_wrdata_en),
    .mc_dfi_rddata_en(ch3_mc_dfi_rddata_en),
    .mc_dfi_rddata(ch3_mc_dfi_rddata),
    .mc_dfi_rddata_valid(chan3_mc_dfi_rddata_valid),
    .phy_dfi_row(chan3_phy_dfi_row),
    .phy_dfi_col(chan3_phy_dfi_col),
    .phy_dfi_wrdata(ch3_phy_dfi_wrdata),
    .phy_dfi_wrdata_en(chan3_phy_dfi_wrdata_en),
    .phy_dfi_rddata_en(chan3_phy_dfi_rddata_en),
    .phy_dfi_rddata(ch3_phy_dfi_rddata),
    .phy_dfi_rddata_valid(ch3_phy_dfi_rddata_valid)
  );

  // test-mode holds
  // While scan_mode is high the port registers shift scan data. The commands, enables and
  // valids that the PHY, the controller and the test controller act on are held idle at the
  // ports, so that no shift or capture reaches them as traffic. Data and address bits pass.
  function automatic logic [2*CMD_BITS-1:0] idle_command(input logic [2*CMD_BITS-1:0] command, input logic hold);
    idle_command = command;
    if (hold) begin
      idle_command[CMD_BITS-1 -: 3] = 3'd0;
      idle_command[2*CMD_BITS-1 -: 3] = 3'd0;
    end
  endfunction

  assign ch0_phy_dfi_row = idle_command(chan0_phy_dfi_row, scan_mode);
  assign ch0_phy_dfi_col = idle_command(chan0_phy_dfi_col, scan_mode);
  assign ch0_phy_dfi_wrdata_en = scan_mode ? 2'b00 : chan0_phy_dfi_wrdata_en;
  assign ch0_phy_dfi_rddata_en = scan_mode ? 2'b00 : chan0_phy_dfi_rddata_en;
  assign ch0_mc_dfi_rddata_valid = scan_mode ? 2'b00 : chan0_mc_dfi_rddata_valid;

  assign ch1_phy_dfi_row = idle_command(chan1_phy_dfi_row, scan_mode);
  assign ch1_phy_dfi_col = idle_command(chan1_phy_dfi_col, scan_mode);
  assign ch1_phy_dfi_wrdata_en = scan_mode ? 2'b00 : chan1_phy_dfi_wrdata_en;
  assign ch1_phy_dfi_rddata_en = scan_mode ? 2'b00 : chan1_phy_dfi_rddata_en;
  assign ch1_mc_dfi_rddata_valid = scan_mode ? 2'b00 : chan1_mc_dfi_rddata_valid;

  assign ch2_phy_dfi_row = idle_command(chan2_phy_dfi_row, scan_mode);
  assign ch2_phy_dfi_col = idle_command(chan2_phy_dfi_col, scan_mode);
  assign ch2_phy_dfi_wrdata_en = scan_mode ? 2'b00 : chan2_phy_dfi_wrdata_en;
  assign ch2_phy_dfi_rddata_en = scan_mode ? 2'b00 : chan2_phy_dfi_rddata_en;
  assign ch2_mc_dfi_rddata_valid = scan_mode ? 2'b00 : chan2_mc_dfi_rddata_valid;

  assign ch3_phy_dfi_row = idle_command(chan3_phy_dfi_row, scan_mode);
  assign ch3_phy_dfi_col = idle_command(chan3_phy_dfi_col, scan_mode);
  assign ch3_phy_dfi_wrdata_en = scan_mode ? 2'b00 : chan3_phy_dfi_wrdata_en;
  assign ch3_phy_dfi_rddata_en = scan_mode ? 2'b00 : chan3_phy_dfi_rddata_en;
  assign ch3_mc_dfi_rddata_valid = scan_mode ? 2'b00 : chan3_mc_dfi_rddata_valid;

  assign cfg_in_ready = endpoint_in_ready & ~scan_mode;
  assign cfg_out_valid = endpoint_out_valid & ~scan_mode;

  // The chains are stitched after placement and end on scan_out through a gate that passes
  // them only while scan_mode is high, so scan_out is 0 in functional mode.
  assign scan_out = '0;

endmodule
