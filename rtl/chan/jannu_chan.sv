// Channel partition: the DFI pipelines between controller and PHY, the test engines and
// the registers they share. In bypass, controller traffic passes through three ck_dfi
// stages in each direction. In test, the engines drive the PHY through the same south
// launch registers and compare every returned bit that they own.
module jannu_chan
  import jannu_pkg::*;
(
  input  logic ck_dfi,
  input  logic ck_half,
  input  logic ck_qtr,
  input  logic rst_n,
  input  logic [1:0] chan_id,

  // controller DFI
  input  logic [2*CMD_BITS-1:0] mc_dfi_row,
  input  logic [2*CMD_BITS-1:0] mc_dfi_col,
  input  logic [DFI_BITS-1:0] mc_dfi_wrdata,
  input  logic [1:0] mc_dfi_wrdata_en,
  input  logic [1:0] mc_dfi_rddata_en,
  output logic [DFI_BITS-1:0] mc_dfi_rddata,
  output logic [1:0] mc_dfi_rddata_valid,

  // PHY DFI
  output logic [2*CMD_BITS-1:0] phy_dfi_row,
  output logic [2*CMD_BITS-1:0] phy_dfi_col,
  output logic [DFI_BITS-1:0] phy_dfi_wrdata,
  output logic [1:0] phy_dfi_wrdata_en,
  output logic [1:0] phy_dfi_rddata_en,
  input  logic [DFI_BITS-1:0] phy_dfi_rddata,
  input  logic [1:0] phy_dfi_rddata_valid,

  // broadcast and status
  input  logic bc_valid,
  input  logic [63:0] bc_op,
  output logic [ENGINES-1:0] st_done_tag,
  output logic [ENGINES-1:0] st_busy,
  output logic [ENGINES-1:0] st_fail,
  output logic [31:0] st_rdata,
  output logic st_rvalid,

  // fail records
  output logic fr_valid,
  output logic [RECORD_BITS-1:0] fr_data,
  input  logic fr_ready,

  // scan
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int PCS = PCS_PER_ENGINE;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst_dfi_n;
  logic rst_half_n;
  logic rst_qtr_n;

  jannu_reset_pipe u_reset_pipe (
    .ck_dfi(ck_dfi),
    .ck_half(ck_half),
    .ck_qtr(ck_qtr),
    .rst_n(rst_n),
    .rst_dfi_n(rst_dfi_n),
    .rst_half_n(rst_half_n),
    .rst_qtr_n(rst_qtr_n)
  );

  // engine signals
  logic [ENGINES-1:0][PCS-1:0][CMD_BITS-1:0] engine_row;
  logic [ENGINES-1:0][PCS-1:0][CMD_BITS-1:0] engine_col;
  logic [ENGINES-1:0][PCS-1:0] engine_wrdata_en;
  logic [ENGINES-1:0][PCS-1:0] engine_rddata_en;
  logic [ENGINES-1:0][PCS-1:0][PC_BITS-1:0] engine_wrdata;
  logic [ENGINES-1:0][PCS-1:0] engine_rd_valid;
  logic [ENGINES-1:0][PCS-1:0][PC_BITS-1:0] engine_rd_data;
  logic [ENGINES-1:0] engine_busy;
  logic [ENGINES-1:0] engine_done_tag;
  logic [ENGINES-1:0] engine_quiet;
  logic [ENGINES-1:0] engine_fail;
  logic [ENGINES-1:0][15:0] engine_record_count;
  logic [ENGINES-1:0][31:0] engine_map_word;
  logic [ENGINES-1:0] rec_valid;
  logic [ENGINES-1:0][RECORD_BITS-1:0] rec_data;
  logic [ENGINES-1:0] rec_ready;
  logic [ENGINES-1:0] rec_held;

  // pin-order views of the engine buses
  logic [2*CMD_BITS-1:0] test_row;
  logic [2*CMD_BITS-1:0] test_col;
  logic [DFI_BITS-1:0] test_wrdata;
  logic [1:0] test_wrdata_en;
  logic [1:0] test_rddata_en;
  logic [DFI_BITS-1:0] capture_data;
  logic [1:0] capture_valid;
  logic [1:0] engine_valid;

  for (genvar e = 0; e < ENGINES; e++) begin : g_lanes
    for (genvar j = 0; j < PCS; j++) begin : g_pc
      localparam int PC = e * PCS + j;

      assign test_row[PC*CMD_BITS +: CMD_BITS] = engine_row[e][j];
      assign test_col[PC*CMD_BITS +: CMD_BITS] = engine_col[e][j];
      assign test_wrdata_en[PC] = engine_wrdata_en[e][j];
      assign test_rddata_en[PC] = engine_rddata_en[e][j];
      assign engine_rd_valid[e][j] = engine_valid[PC];

      for (genvar p = 0; p < PHASES; p++) begin : g_phase
        for (genvar k = 0; k < PC_LANES; k++) begin : g_lane
          assign test_wrdata[dfi_bit(PC, k, p)] = engine_wrdata[e][j][PC_LANES*p + k];
          assign engine_rd_data[e][j][PC_LANES*p + k] = capture_data[dfi_bit(PC, k, p)];
        end
      end
    end
  end

  // mode control
  logic block_commands;
  logic pass_data;
  logic engine_select;
  logic run;
  logic test_active;
  logic changing;
  logic test_request;
  logic command_accepted;
  logic [1:0] read_accepted;
  logic [1:0] owner_empty;
  logic [1:0] head_engine;
  engine_cfg_t cfg;

  jannu_mode_ctrl u_mode_ctrl (
    .ck_dfi(ck_dfi),
    .ck_qtr(ck_qtr),
    .rst_dfi_n(rst_dfi_n),
    .rst_qtr_n(rst_qtr_n),
    .command_accepted(command_accepted),
    .read_accepted(read_accepted),
    .owner_empty(owner_empty),
    .test_request(test_request),
    .engine_quiet(engine_quiet),
    .read_latency(cfg.read_latency),
    .write_latency(cfg.write_latency),
    .t_wr(cfg.t_wr),
    .t_ras(cfg.t_ras),
    .t_rfc(cfg.t_rfc),
    .t_rc(cfg.t_rc),
    .t_rrd(cfg.t_rrd),
    .t_faw(cfg.t_faw),
    .t_rtp(cfg.t_rtp),
    .t_ccd_s(cfg.t_ccd_s),
    .t_ccd_l(cfg.t_ccd_l),
    .t_wtr_s(cfg.t_wtr_s),
    .t_wtr_l(cfg.t_wtr_l),
    .t_rtw(cfg.t_rtw),
    .block_commands(block_commands),
    .pass_data(pass_data),
    .engine_select(engine_select),
    .run(run),
    .test_active(test_active),
    .changing(changing)
  );

  // write path
  logic clear_counters;
  logic [1:0] rddata_en_launched;
  logic rddata_en_engine;
  logic [31:0] drop_command_count;
  logic [31:0] drop_write_count;

  jannu_write_path u_write_path (
    .ck_dfi(ck_dfi),
    .rst_n(rst_dfi_n),
    .mc_dfi_row(mc_dfi_row),
    .mc_dfi_col(mc_dfi_col),
    .mc_dfi_wrdata(mc_dfi_wrdata),
    .mc_dfi_wrdata_en(mc_dfi_wrdata_en),
    .mc_dfi_rddata_en(mc_dfi_rddata_en),
    .test_row(test_row),
    .test_col(test_col),
    .test_wrdata(test_wrdata),
    .test_wrdata_en(test_wrdata_en),
    .test_rddata_en(test_rddata_en),
    .block_commands(block_commands),
    .pass_data(pass_data),
    .engine_select(engine_select),
    .clear_counters(clear_counters),
    .write_latency(cfg.write_latency),
    .read_latency(cfg.read_latency),
    .phy_dfi_row(phy_dfi_row),
    .phy_dfi_col(phy_dfi_col),
    .phy_dfi_wrdata(phy_dfi_wrdata),
    .phy_dfi_wrdata_en(phy_dfi_wrdata_en),
    .phy_dfi_rddata_en(phy_dfi_rddata_en),
    .rddata_en_launched(rddata_en_launched),
    .rddata_en_engine(rddata_en_engine),
    .command_accepted(command_accepted),
    .read_accepted(read_accepted),
    .drop_command_count(drop_command_count),
    .drop_write_count(drop_write_count)
  );

  // read owners
  for (genvar pc = 0; pc < 2; pc++) begin : g_owner
    jannu_read_owner u_read_owner (
      .ck_dfi(ck_dfi),
      .rst_n(rst_dfi_n),
      .push(rddata_en_launched[pc]),
      .push_engine(rddata_en_engine),
      .pop(capture_valid[pc]),
      .head_engine(head_engine[pc]),
      .empty(owner_empty[pc])
    );
  end

  // read path
  jannu_read_path u_read_path (
    .ck_dfi(ck_dfi),
    .rst_n(rst_dfi_n),
    .phy_dfi_rddata(phy_dfi_rddata),
    .phy_dfi_rddata_valid(phy_dfi_rddata_valid),
    .head_engine(head_engine),
    .mc_dfi_rddata(mc_dfi_rddata),
    .mc_dfi_rddata_valid(mc_dfi_rddata_valid),
    .capture_data(capture_data),
    .capture_valid(capture_valid),
    .engine_valid(engine_valid)
  );

  // registers and broadcast receiver
  logic [ENGINES-1:0] start;
  logic [ENGINES-1:0] run_enable;
  element_t element;
  logic tag;
  logic [7:0] element_index;
  logic idle_refresh;
  logic clear_map;
  logic clear_prbs;
  logic [4:0] map_index;

  jannu_chan_regs u_regs (
    .ck_qtr(ck_qtr),
    .rst_n(rst_qtr_n),
    .chan_id(chan_id),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .run(run),
    .test_active(test_active),
    .changing(changing),
    .test_request(test_request),
    .drop_command_count(drop_command_count),
    .drop_write_count(drop_write_count),
    .engine_busy(engine_busy),
    .engine_done_tag(engine_done_tag),
    .engine_fail(engine_fail),
    .engine_record_count(engine_record_count),
    .engine_map_word(engine_map_word),
    .start(start),
    .run_enable(run_enable),
    .element(element),
    .tag(tag),
    .element_index(element_index),
    .cfg(cfg),
    .idle_refresh(idle_refresh),
    .clear_map(clear_map),
    .clear_prbs(clear_prbs),
    .clear_counters(clear_counters),
    .map_index(map_index),
    .st_done_tag(st_done_tag),
    .st_busy(st_busy),
    .st_fail(st_fail),
    .st_rdata(st_rdata),
    .st_rvalid(st_rvalid)
  );

  // engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    jannu_engine #(
      .INDEX(e)
    ) u_engine (
      .ck_dfi(ck_dfi),
      .ck_half(ck_half),
      .ck_qtr(ck_qtr),
      .rst_dfi_n(rst_dfi_n),
      .rst_half_n(rst_half_n),
      .rst_qtr_n(rst_qtr_n),
      .scan_en(scan_en),
      .start(start[e]),
      .element(element),
      .tag(tag),
      .element_index(element_index),
      .cfg(cfg),
      .run_enable(run_enable[e]),
      .idle_refresh(idle_refresh),
      .clear_map(clear_map),
      .clear_prbs(clear_prbs),
      .clear_counters(clear_counters),
      .busy(engine_busy[e]),
      .done_tag(engine_done_tag[e]),
      .quiet(engine_quiet[e]),
      .fail_sticky(engine_fail[e]),
      .record_count(engine_record_count[e]),
      .map_index(map_index),
      .map_word(engine_map_word[e]),
      .row_cmd(engine_row[e]),
      .col_cmd(engine_col[e]),
      .wrdata_en(engine_wrdata_en[e]),
      .rddata_en(engine_rddata_en[e]),
      .wrdata(engine_wrdata[e]),
      .rd_valid(engine_rd_valid[e]),
      .rd_data(engine_rd_data[e]),
      .rec_valid(rec_valid[e]),
      .rec_data(rec_data[e]),
      .rec_ready(rec_ready[e]),
      .rec_held(rec_held[e])
    );
  end

  // record link
  jannu_record_link u_record_link (
    .ck_qtr(ck_qtr),
    .rst_n(rst_qtr_n),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .rec_held(rec_held),
    .fr_valid(fr_valid),
    .fr_data(fr_data),
    .fr_ready(fr_ready)
  );

endmodule
