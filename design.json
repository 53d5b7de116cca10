{
  "top": "sundog_ebc",
  "files": [
    "rtl/ebc_accbank.v",
    "rtl/ebc_apb.v",
    "rtl/ebc_chslice.v",
    "rtl/ebc_clkgate.v",
    "rtl/ebc_clkgate_scan.v",
    "rtl/ebc_clkmux.v",
    "rtl/ebc_drain.v",
    "rtl/ebc_engine.v",
    "rtl/ebc_kernel.v",
    "rtl/ebc_lane.v",
    "rtl/ebc_link_rx.v",
    "rtl/ebc_link_tx.v",
    "rtl/ebc_occ.v",
    "rtl/ebc_queue.v",
    "rtl/ebc_regs.v",
    "rtl/ebc_rstsync.v",
    "rtl/ebc_sched.v",
    "rtl/ebc_sram1p.v",
    "rtl/ebc_sram2p.v",
    "rtl/ebc_sync.v",
    "rtl/ebc_tclkmux.v",
    "rtl/ebc_xdet.v",
    "rtl/sundog_ebc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.998,
      "target_ns": 6.998
    },
    {
      "port": "clk_link",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_sundog_ebc",
    "files": [
      "tb/tb_sundog_ebc.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=close",
      "+test=window",
      "+test=fullqueue",
      "+test=crossing",
      "+test=apb",
      "+test=corestop",
      "+test=reset",
      "+test=saturation",
      "+test=minreset",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sundog_ebc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/func.sdc"
    ]
  },
  "goal": {
    "figure": "edge_interval_at_four_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
