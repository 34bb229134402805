{
  "top": "pse_part",
  "files": [
    "rtl/pse_pkg.sv",
    "rtl/pse_clock_gate.sv",
    "rtl/pse_sram_128x64.sv",
    "rtl/pse_sram_32x46.sv",
    "rtl/pse_staging_fifo.sv",
    "rtl/pse_delay_unit.sv",
    "rtl/pse_sincos.sv",
    "rtl/pse_rotator.sv",
    "rtl/pse_accumulator.sv",
    "rtl/pse_part_admission.sv",
    "rtl/pse_part.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pse_part_tb",
    "files": ["rtl/pse_pkg.sv", "tb/models/pse_bank_log.sv", "tb/pse_part_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=set_boundary",
      "+test=set_boundary_wait",
      "+test=drain_stall",
      "+test=far_starts",
      "+test=end_marker",
      "+test=few_angles",
      "+test=reset",
      "+test=law_ranges",
      "+test=marker_reach",
      "+test=law_switch"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pse_model.py",
  "macros": ["fakeram7_128x64", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/pse_part/config.mk", "sdc": ["constraints/pse_part.sdc"]},
  "goal": {"figure": "bench_sample_latency", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
