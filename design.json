{
  "top": "d2da",
  "files": [
    "rtl/d2da_pkg.sv",
    "rtl/d2da_sync.sv",
    "rtl/d2da_clock_gate.sv",
    "rtl/d2da_reset.sv",
    "rtl/d2da_sram_128x64.sv",
    "rtl/d2da_sram_64x256.sv",
    "rtl/d2da_sram_64x28.sv",
    "rtl/d2da_sram_256x34.sv",
    "rtl/d2da_crc16.sv",
    "rtl/d2da_regs.sv",
    "rtl/d2da_axi_port.sv",
    "rtl/d2da_window_match.sv",
    "rtl/d2da_xlate.sv",
    "rtl/d2da_req_xbar.sv",
    "rtl/d2da_tracker.sv",
    "rtl/d2da_link_ctrl.sv",
    "rtl/d2da_tx_channel.sv",
    "rtl/d2da_rx_channel.sv",
    "rtl/d2da_rsp_xbar.sv",
    "rtl/d2da.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "d2da_tb",
    "files": [
      "tb/d2da_ref_pkg.sv",
      "tb/d2da_remote.sv",
      "tb/d2da_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=replay",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=order",
      "+test=map",
      "+test=credit",
      "+test=reset",
      "+test=start",
      "+test=windows",
      "+test=backlog +order"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/d2da_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/d2da_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Advanced Interface Bus (AIB) Die-to-Die PHY Deep Dive"
    ]
  }
}
