{
  "top": "urchin_dca",
  "files": [
    "rtl/dca_affinity_table.v",
    "rtl/dca_affinity_update.v",
    "rtl/dca_clock_gate.v",
    "rtl/dca_config.v",
    "rtl/dca_control.v",
    "rtl/dca_crossbar.v",
    "rtl/dca_event_counter.v",
    "rtl/dca_first_one.v",
    "rtl/dca_first_two.v",
    "rtl/dca_hit_queue.v",
    "rtl/dca_init_sweep.v",
    "rtl/dca_learner.v",
    "rtl/dca_port_front.v",
    "rtl/dca_reset_sync.v",
    "rtl/dca_ring_node.v",
    "rtl/dca_slice_map.v",
    "rtl/dca_sram.v",
    "rtl/dca_sync.v",
    "rtl/dca_tracker.v",
    "rtl/urchin_dca.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    },
    {
      "port": "rr_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rr_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "urchin_dca_tb",
    "files": [
      "model/dca_ref.sv",
      "tb/urchin_dca_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=disabled",
      "+test=migrate",
      "+test=full",
      "+test=paused",
      "+test=credits",
      "+test=fabric_reset",
      "+test=ring_reset",
      "+test=regmap",
      "+test=learner",
      "+test=model_check"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/dca_ref.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
