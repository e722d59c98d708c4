{
  "top": "jannu_mbist",
  "files": [
    "rtl/jannu_pkg.sv",
    "rtl/lib/jannu_clk_gate.sv",
    "rtl/lib/jannu_clk_mux.sv",
    "rtl/lib/jannu_sram.sv",
    "rtl/lib/jannu_sync.sv",
    "rtl/chan/jannu_addr_gen.sv",
    "rtl/chan/jannu_bank_table.sv",
    "rtl/chan/jannu_chan.sv",
    "rtl/chan/jannu_chan_regs.sv",
    "rtl/chan/jannu_cmd_gen.sv",
    "rtl/chan/jannu_cmd_launch.sv",
    "rtl/chan/jannu_compare.sv",
    "rtl/chan/jannu_engine.sv",
    "rtl/chan/jannu_engine_ctrl.sv",
    "rtl/chan/jannu_engine_data.sv",
    "rtl/chan/jannu_expect_gen.sv",
    "rtl/chan/jannu_fail_fifo.sv",
    "rtl/chan/jannu_fail_map.sv",
    "rtl/chan/jannu_mode_ctrl.sv",
    "rtl/chan/jannu_prbs_lanes.sv",
    "rtl/chan/jannu_read_owner.sv",
    "rtl/chan/jannu_read_path.sv",
    "rtl/chan/jannu_record_link.sv",
    "rtl/chan/jannu_reset_pipe.sv",
    "rtl/chan/jannu_tag_queue.sv",
    "rtl/chan/jannu_wdata_gen.sv",
    "rtl/chan/jannu_write_path.sv",
    "rtl/top/jannu_async_fifo.sv",
    "rtl/top/jannu_bcast_arb.sv",
    "rtl/top/jannu_cfg_endpoint.sv",
    "rtl/top/jannu_clock_unit.sv",
    "rtl/top/jannu_fail_logger.sv",
    "rtl/top/jannu_lane_analysis.sv",
    "rtl/top/jannu_mbist.sv",
    "rtl/top/jannu_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_dfi",
      "period_ns": 0.67797,
      "target_ns": 0.67797
    },
    {
      "port": "ck_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jannu_mbist_tb",
    "files": [
      "tb/jannu_ref_pkg.sv",
      "tb/jannu_mem_model.sv",
      "tb/jannu_bench_pkg.sv",
      "tb/jannu_mbist_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=log_rate",
      "+test=bypass",
      "+test=march_prbs",
      "+test=lanes",
      "+test=mode_switch",
      "+test=rejoin",
      "+test=illegal",
      "+test=turnaround",
      "+test=resets",
      "+test=config",
      "+test=scan_hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/jannu_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "jannu_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jannu_mbist/setup.tcl",
    "sdc": [
      "constraints/jannu_mbist/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
