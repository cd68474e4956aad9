{
  "top": "pqd",
  "files": [
    "rtl/pqd_sync.sv",
    "rtl/pqd_reset_sync.sv",
    "rtl/pqd_clock_gate.sv",
    "rtl/pqd_sram_1r1w_128x64.sv",
    "rtl/pqd_sram_1rw_256x64.sv",
    "rtl/pqd_in_stream.sv",
    "rtl/pqd_prepass.sv",
    "rtl/pqd_level_decoder.sv",
    "rtl/pqd_index_decoder.sv",
    "rtl/pqd_null_align.sv",
    "rtl/pqd_dict_broadcast.sv",
    "rtl/pqd_gather_lane.sv",
    "rtl/pqd_compact.sv",
    "rtl/pqd_out_stream.sv",
    "rtl/pqd_apb_slave.sv",
    "rtl/pqd_core_regs.sv",
    "rtl/pqd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pqd_tb",
    "files": ["tb/pqd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3",
                 "+test=directed", "+test=limits", "+test=dict", "+test=apb", "+test=resets", "+test=apbcore",
                 "+test=latency", "+test=backpressure"]
  },
  "spec": "doc/interface.rst",
  "model": "model/pqd_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/pqd_func.sdc", "constraints/pqd_shift.sdc"]},
  "goal": {"figure": "bench_values_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
