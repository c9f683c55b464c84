{
  "top": "camden_ba",
  "files": [
    "rtl/ba_ahb_slave.sv",
    "rtl/ba_bridge_core.sv",
    "rtl/ba_bridge_fabric.sv",
    "rtl/ba_clock_gate.sv",
    "rtl/ba_core_regs.sv",
    "rtl/ba_hub_merge.sv",
    "rtl/ba_hub_scatter.sv",
    "rtl/ba_lane.sv",
    "rtl/ba_lane_address.sv",
    "rtl/ba_lane_bank_queue.sv",
    "rtl/ba_lane_drain.sv",
    "rtl/ba_lane_feature_table.sv",
    "rtl/ba_lane_input.sv",
    "rtl/ba_lane_lengths_fifo.sv",
    "rtl/ba_parser.sv",
    "rtl/ba_parser_framing.sv",
    "rtl/ba_parser_offsets.sv",
    "rtl/ba_parser_tagger.sv",
    "rtl/ba_regfile_64x64.sv",
    "rtl/ba_reset_sync.sv",
    "rtl/ba_skid.sv",
    "rtl/ba_sram_256x64.sv",
    "rtl/ba_sync.sv",
    "rtl/camden_ba.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/interface.rst",
  "model": "model/camden_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "ba_parser",
    "ba_lane"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "camden_ba_tb",
    "files": [
      "tb/camden_ba_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=overflow",
      "+test=config",
      "+test=framing",
      "+test=directed",
      "+test=stall_idle",
      "+test=core_reset +seed=3",
      "+test=fabric_reset +seed=4",
      "+test=reset_min +seed=5"
    ]
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/camden_ba.func.sdc"
    ]
  }
}
