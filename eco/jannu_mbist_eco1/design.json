{
  "top": "jannu_mbist",
  "files": [
    "build/jannu_mbist_eco1/src/rtl/jannu_pkg.sv",
    "build/jannu_mbist_eco1/src/rtl/lib/jannu_clk_gate.sv",
    "build/jannu_mbist_eco1/src/rtl/lib/jannu_clk_mux.sv",
    "build/jannu_mbist_eco1/src/rtl/lib/jannu_sram.sv",
    "build/jannu_mbist_eco1/src/rtl/lib/jannu_sync.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_addr_gen.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_bank_table.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_chan.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_chan_regs.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_cmd_gen.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_cmd_launch.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_compare.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_engine.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_engine_ctrl.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_engine_data.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_expect_gen.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_fail_fifo.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_fail_map.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_mode_ctrl.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_prbs_lanes.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_read_owner.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_read_path.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_record_link.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_reset_pipe.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_tag_queue.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_wdata_gen.sv",
    "build/jannu_mbist_eco1/src/rtl/chan/jannu_write_path.sv",
    "build/jannu_mbist_eco1/src/rtl/top/jannu_async_fifo.sv",
    "build/jannu_mbist_eco1/src/rtl/top/jannu_bcast_arb.sv",
    "build/jannu_mbist_eco1/src/rtl/top/jannu_cfg_endpoint.sv",
    "build/jannu_mbist_eco1/src/rtl/top/jannu_clock_unit.sv",
    "build/jannu_mbist_eco1/src/rtl/top/jannu_fail_logger.sv",
    "build/jannu_mbist_eco1/src/rtl/top/jannu_lane_analysis.sv",
    "build/jannu_mbist_eco1/src/rtl/top/jannu_mbist.sv",
    "build/jannu_mbist_eco1/src/rtl/top/jannu_sequencer.sv"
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
      "build/jannu_mbist_eco1/src/tb/jannu_ref_pkg.sv",
      "build/jannu_mbist_eco1/src/tb/jannu_mem_model.sv",
      "build/jannu_mbist_eco1/src/tb/jannu_bench_pkg.sv",
      "build/jannu_mbist_eco1/src/tb/jannu_mbist_tb.sv"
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
      "constraints/jannu_mbist_eco1/func.sdc"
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
