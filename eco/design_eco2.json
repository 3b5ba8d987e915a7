{
  "top": "bogor_mds",
  "files": [
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/synchronizer.sv",
    "build/eco2/src/rtl/reset_synchronizer.sv",
    "build/eco2/src/rtl/bist_collar.sv",
    "build/eco2/src/rtl/predictor_ram.sv",
    "build/eco2/src/rtl/regfile_ram.sv",
    "build/eco2/src/rtl/dispatch.sv",
    "build/eco2/src/rtl/training_queue.sv",
    "build/eco2/src/rtl/predictor.sv",
    "build/eco2/src/rtl/age_matrix.sv",
    "build/eco2/src/rtl/queue_bank.sv",
    "build/eco2/src/rtl/store_buffer.sv",
    "build/eco2/src/rtl/forward_lane.sv",
    "build/eco2/src/rtl/verify_lane.sv",
    "build/eco2/src/rtl/register_ring.sv",
    "build/eco2/src/rtl/mbist.sv",
    "build/eco2/src/rtl/tap.sv",
    "build/eco2/src/rtl/bogor_mds.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bogor_mds_tb",
    "files": [
      "build/eco2/src/tb/macro_fault_pkg.sv",
      "build/eco2/src/model/reference_model.sv",
      "build/eco2/src/tb/bogor_mds_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets +bypassed_resets",
      "+test=crossings",
      "+test=ring +min_confidence +capture_reset",
      "+test=bist +trst_after_bist +update_edge",
      "+test=bist_fault +fault_instance=u_data_q1_odd +fault_macro=9",
      "+test=review +head_guard +last_slot +cancel_regrant",
      "+test=wrap +rewritten_store",
      "+test=flush",
      "+test=training +forced_hold +training_wait +stale_retraining +mixed_retraining"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/reference_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/bogor_mds.sdc"
    ]
  },
  "goal": {
    "figure": "bench_forwarded_loads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
