{
  "top": "mfib_part",
  "files": [
    "rtl/mfib_bucket_ram.sv",
    "rtl/mfib_icg.sv",
    "rtl/mfib_part.sv",
    "rtl/mfib_part_bucket_store.sv",
    "rtl/mfib_part_entry_compare.sv",
    "rtl/mfib_part_pivot_encoder.sv",
    "rtl/mfib_part_pivots.sv",
    "rtl/mfib_part_priority_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.76923,
      "target_ns": 0.76923
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mfib_tb",
    "files": [
      "rtl/mfib.sv",
      "rtl/mfib_clock_mux.sv",
      "rtl/mfib_merge.sv",
      "rtl/mfib_overflow.sv",
      "rtl/mfib_request.sv",
      "rtl/mfib_reset.sv",
      "rtl/mfib_response.sv",
      "rtl/mfib_result.sv",
      "rtl/mfib_result_ram.sv",
      "rtl/mfib_spine.sv",
      "rtl/mfib_sync.sv",
      "rtl/models/fakeram7_2048x39.sv",
      "tb/mfib_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_part0",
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
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mfib_part/config.mk",
    "sdc": [
      "constraints/mfib_part_func.sdc",
      "constraints/mfib_part_shift.sdc"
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
