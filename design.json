{
  "top": "cancan_sde",
  "files": [
    "rtl/cancan_clock_gate.sv",
    "rtl/cancan_sync.sv",
    "rtl/cancan_reset_sync.sv",
    "rtl/cancan_host.sv",
    "rtl/cancan_host_ahb.sv",
    "rtl/cancan_host_regs.sv",
    "rtl/cancan_host_tables.sv",
    "rtl/cancan_hub_front.sv",
    "rtl/cancan_hub_gather.sv",
    "rtl/cancan_hub_input.sv",
    "rtl/cancan_hub_lb_sram.sv",
    "rtl/cancan_hub_pass.sv",
    "rtl/cancan_hub_skid.sv",
    "rtl/cancan_lane.sv",
    "rtl/cancan_lane_config.sv",
    "rtl/cancan_lane_half.sv",
    "rtl/cancan_lane_llr.sv",
    "rtl/cancan_lane_sram.sv",
    "rtl/cancan_sde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "tb/cancan_sde_model.sv",
      "tb/cancan_sde_tb.sv"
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
      "+test=malformed",
      "+test=busy",
      "+test=tables"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cancan_sde_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cancan_sde_func.sdc"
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
