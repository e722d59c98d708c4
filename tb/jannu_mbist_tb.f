rtl/jannu_pkg.sv
rtl/lib/jannu_clk_gate.sv
rtl/lib/jannu_clk_mux.sv
rtl/lib/jannu_sram.sv
rtl/lib/jannu_sync.sv
rtl/chan/jannu_addr_gen.sv
rtl/chan/jannu_bank_table.sv
rtl/chan/jannu_chan.sv
rtl/chan/jannu_chan_regs.sv
rtl/chan/jannu_cmd_gen.sv
rtl/chan/jannu_cmd_launch.sv
rtl/chan/jannu_compare.sv
rtl/chan/jannu_engine.sv
rtl/chan/jannu_engine_ctrl.sv
rtl/chan/jannu_engine_data.sv
rtl/chan/jannu_expect_gen.sv
rtl/chan/jannu_fail_fifo.sv
rtl/chan/jannu_fail_map.sv
rtl/chan/jannu_mode_ctrl.sv
rtl/chan/jannu_prbs_lanes.sv
rtl/chan/jannu_read_owner.sv
rtl/chan/jannu_read_path.sv
rtl/chan/jannu_record_link.sv
rtl/chan/jannu_reset_pipe.sv
rtl/chan/jannu_tag_queue.sv
rtl/chan/jannu_wdata_gen.sv
rtl/chan/jannu_write_path.sv
rtl/top/jannu_async_fifo.sv
rtl/top/jannu_bcast_arb.sv
rtl/top/jannu_cfg_endpoint.sv
rtl/top/jannu_clock_unit.sv
rtl/top/jannu_fail_logger.sv
rtl/top/jannu_lane_analysis.sv
rtl/top/jannu_mbist.sv
rtl/top/jannu_sequencer.sv
tb/models/fakeram_256x64.sv
tb/jannu_ref_pkg.sv
tb/jannu_mem_model.sv
tb/jannu_bench_pkg.sv
tb/jannu_mbist_tb.sv
