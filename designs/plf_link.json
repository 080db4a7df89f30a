{
  "top": "plf_link",
  "files": [
    "rtl/plf_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/sync_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/link/link_capture.sv",
    "rtl/link/link_fifo.sv",
    "rtl/link/packet_decoder.sv",
    "rtl/link/link_status.sv",
    "rtl/link/replay_filter.sv",
    "rtl/link/stream_lane.sv",
    "rtl/link/bank_pool.sv",
    "rtl/link/control_lane.sv",
    "rtl/link/link_drain.sv",
    "rtl/link/plf_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "lnk_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plf_link_tb",
    "files": [
      "tb/plf_ref.sv",
      "tb/plf_scoreboard.sv",
      "tb/plf_link_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=sends",
      "+test=pool",
      "+test=banks",
      "+test=readback",
      "+test=order",
      "+test=gating",
      "+test=resets",
      "+test=registers",
      "+test=time_carry",
      "+test=time_borrow"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/plf_ref.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/plf_link.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
