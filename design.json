{
  "top": "digest_cluster",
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
    "rtl/digest_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/cluster_ingress.sv",
    "rtl/spine_station.sv",
    "rtl/cluster_egress.sv",
    "rtl/digest_cluster.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cluster_tb",
    "files": [
      "rtl/sim/fakeram_256x128.sv",
      "rtl/sim/fakeregfile_128x64.sv",
      "tb/cluster_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=segments",
      "+test=halving",
      "+test=protocol",
      "+test=backpressure,level_full,fetch_lanes",
      "+test=ring,ring_pair,ring_full",
      "+test=core_reset,level_core_reset",
      "+test=egress_reset,first_credit",
      "+test=ring_reset,level_ring_reset",
      "+test=ring_counts,ring_random",
      "+test=ring_ready,ident,ring_deep,ring_held"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/digest_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "digest_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "sdc/digest_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
