{
  "top": "mfib",
  "files": [
    "rtl/mfib.sv",
    "rtl/mfib_bucket_ram.sv",
    "rtl/mfib_clock_mux.sv",
    "rtl/mfib_icg.sv",
    "rtl/mfib_merge.sv",
    "rtl/mfib_overflow.sv",
    "rtl/mfib_part.sv",
    "rtl/mfib_part_bucket_store.sv",
    "rtl/mfib_part_entry_compare.sv",
    "rtl/mfib_part_pivot_encoder.sv",
    "rtl/mfib_part_pivots.sv",
    "rtl/mfib_part_priority_select.sv",
    "rtl/mfib_request.sv",
    "rtl/mfib_reset.sv",
    "rtl/mfib_response.sv",
    "rtl/mfib_result.sv",
    "rtl/mfib_result_ram.sv",
    "rtl/mfib_spine.sv",
    "rtl/mfib_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.76923,
      "target_ns": 0.76923
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mfib_tb",
    "files": [
      "tb/mfib_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=errors",
      "+test=hazards",
      "+test=parity",
      "+test=nopivot",
      "+test=reset_start",
      "+test=reset_mid",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=scanmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mfib_model.py",
  "macros": [
    "mfib_part",
    "fakeram7_64x256",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mfib/config.mk",
    "sdc": [
      "constraints/mfib_func.sdc",
      "constraints/mfib_shift.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
