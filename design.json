{
  "top": "lps",
  "files": [
    "rtl/lps_pkg.sv",
    "rtl/lps_clock_gate.sv",
    "rtl/lps_sram.sv",
    "rtl/lps_dec_in.sv",
    "rtl/lps_cfg.sv",
    "rtl/lps_order_check.sv",
    "rtl/lps_scaler.sv",
    "rtl/lps_satd_lane.sv",
    "rtl/lps_evaluator.sv",
    "rtl/lps_order.sv",
    "rtl/lps_tree_sampler.sv",
    "rtl/lps_sequencer.sv",
    "rtl/lps_vector_store.sv",
    "rtl/lps_tree_store.sv",
    "rtl/lps_seed_out.sv",
    "rtl/lps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lps_tb",
    "files": [
      "tb/lps_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=backpressure",
      "+test=reconfig",
      "+test=malformed",
      "+test=reset",
      "+test=edges",
      "+test=depth",
      "+test=sync",
      "+test=ladder432",
      "+test=misplaced"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lps_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
