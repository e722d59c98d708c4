{
  "top": "jannu_chan",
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
    "rtl/chan/jannu_write_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_dfi",
      "period_ns": 0.67797,
      "target_ns": 0.67797
    },
    {
      "port": "ck_half",
      "period_ns": 1.35594,
      "target_ns": 1.35594
    },
    {
      "port": "ck_qtr",
      "period_ns": 2.71188,
      "target_ns": 2.71188
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "jannu_chan_tb",
    "files": [
      "tb/jannu_ref_pkg.sv",
      "tb/jannu_mem_model.sv",
      "tb/jannu_bench_pkg.sv",
      "tb/jannu_chan_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=march_prbs",
      "+test=lanes",
      "+test=log_rate",
      "+test=mode_switch",
      "+test=turnaround",
      "+test=config",
      "+test=resets",
      "+test=record_hold",
      "+test=mode_abandon"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/jannu_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/jannu_chan/setup.tcl",
    "sdc": [
      "constraints/jannu_chan/func.sdc"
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
