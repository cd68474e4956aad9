{
  "top": "pqd",
  "files": [
    "build/eco1/src/rtl/pqd_sync.sv",
    "build/eco1/src/rtl/pqd_reset_sync.sv",
    "build/eco1/src/rtl/pqd_clock_gate.sv",
    "build/eco1/src/rtl/pqd_sram_1r1w_128x64.sv",
    "build/eco1/src/rtl/pqd_sram_1rw_256x64.sv",
    "build/eco1/src/rtl/pqd_in_stream.sv",
    "build/eco1/src/rtl/pqd_prepass.sv",
    "build/eco1/src/rtl/pqd_level_decoder.sv",
    "build/eco1/src/rtl/pqd_index_decoder.sv",
    "build/eco1/src/rtl/pqd_null_align.sv",
    "build/eco1/src/rtl/pqd_dict_broadcast.sv",
    "build/eco1/src/rtl/pqd_gather_lane.sv",
    "build/eco1/src/rtl/pqd_compact.sv",
    "build/eco1/src/rtl/pqd_out_stream.sv",
    "build/eco1/src/rtl/pqd_apb_slave.sv",
    "build/eco1/src/rtl/pqd_core_regs.sv",
    "build/eco1/src/rtl/pqd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pqd_tb",
    "files": [
      "build/eco1/src/tb/pqd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=random +seed=1 +cases=build/eco1/src/tests/cases",
      "+test=random +seed=2 +cases=build/eco1/src/tests/cases",
      "+test=random +seed=3 +cases=build/eco1/src/tests/cases",
      "+test=directed +cases=build/eco1/src/tests/cases",
      "+test=limits +cases=build/eco1/src/tests/cases",
      "+test=dict +cases=build/eco1/src/tests/cases",
      "+test=apb +cases=build/eco1/src/tests/cases",
      "+test=resets +cases=build/eco1/src/tests/cases",
      "+test=apbcore +cases=build/eco1/src/tests/cases",
      "+test=latency +cases=build/eco1/src/tests/cases",
      "+test=backpressure +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/pqd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pqd_func.sdc",
      "constraints/pqd_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_values_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
