{
  "top": "digest_lane",
  "files": [
    "rtl/digest_pkg.sv",
    "rtl/cdc_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_256x128.sv",
    "rtl/regfile_128x64.sv",
    "rtl/ring_station.sv",
    "rtl/lane_buffer.sv",
    "rtl/lane_align.sv",
    "rtl/lane_hash.sv",
    "rtl/lane_counts.sv",
    "rtl/lane_context.sv",
    "rtl/lane_state.sv",
    "rtl/lane_quartile.sv",
    "rtl/lane_record.sv",
    "rtl/digest_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lane_tb",
    "files": [
      "rtl/sim/fakeram_256x128.sv",
      "rtl/sim/fakeregfile_128x64.sv",
      "tb/lane_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=credits",
      "+test=records",
      "+test=halving",
      "+test=reuse",
      "+test=cut",
      "+test=throughput,rate_short,rate_long",
      "+test=grant",
      "+test=ring,ring_pair,ring_held,ring_full",
      "+test=resets,ring_forget",
      "+test=fetch,level_edge,ring_deep,fetch_pass",
      "+test=empty_close",
      "+test=ring_pass,ring_random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/digest_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "sdc/digest_lane.sdc"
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
