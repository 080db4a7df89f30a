{
  "top": "plf_top",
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
    "rtl/link/plf_link.sv",
    "rtl/top/merge_window.sv",
    "rtl/top/record_formatter.sv",
    "rtl/top/output_buffer.sv",
    "rtl/top/reg_block.sv",
    "rtl/top/gate_control.sv",
    "rtl/top/plf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "lnk_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lnk_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lnk_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lnk_clk3",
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
      "port": "lnk_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plf_tb",
    "files": [
      "tb/plf_ref.sv",
      "tb/plf_scoreboard.sv",
      "tb/plf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=phase",
      "+test=short",
      "+test=replay",
      "+test=alternate",
      "+test=order",
      "+test=banks",
      "+test=link_reset",
      "+test=resets",
      "+test=gating",
      "+test=idle",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/plf_ref.sv",
  "macros": [
    "plf_link",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/plf_top.func.sdc"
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
