{
  "top": "cancan_sde",
  "files": [
    "build/g1200e/src/rtl/cancan_clock_gate.sv",
    "build/g1200e/src/rtl/cancan_sync.sv",
    "build/g1200e/src/rtl/cancan_reset_sync.sv",
    "build/g1200e/src/rtl/cancan_host.sv",
    "build/g1200e/src/rtl/cancan_host_ahb.sv",
    "build/g1200e/src/rtl/cancan_host_regs.sv",
    "build/g1200e/src/rtl/cancan_host_tables.sv",
    "build/g1200e/src/rtl/cancan_hub_front.sv",
    "build/g1200e/src/rtl/cancan_hub_gather.sv",
    "build/g1200e/src/rtl/cancan_hub_input.sv",
    "build/g1200e/src/rtl/cancan_hub_lb_sram.sv",
    "build/g1200e/src/rtl/cancan_hub_pass.sv",
    "build/g1200e/src/rtl/cancan_hub_skid.sv",
    "build/g1200e/src/rtl/cancan_lane.sv",
    "build/g1200e/src/rtl/cancan_lane_config.sv",
    "build/g1200e/src/rtl/cancan_lane_half.sv",
    "build/g1200e/src/rtl/cancan_lane_llr.sv",
    "build/g1200e/src/rtl/cancan_lane_sram.sv",
    "build/g1200e/src/rtl/cancan_sde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cancan_sde_tb",
    "files": [
      "build/g1200e/src/tb/cancan_sde_model.sv",
      "build/g1200e/src/tb/cancan_sde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall30",
      "+test=gaps",
      "+test=waitvalid",
      "+test=single",
      "+test=backtoback",
      "+test=corereset",
      "+test=fabricreset",
      "+test=discard",
      "+test=busy",
      "+test=tables",
      "+test=llrcfg"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/g1200e/src/tb/cancan_sde_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/config.mk",
    "sdc": [
      "constraints/cancan_sde_1200_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gcells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
