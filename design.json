{
  "top": "pse_top",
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
    "rtl/pse_part.sv",
    "rtl/pse_reset_sync.sv",
    "rtl/pse_sync_bit.sv",
    "rtl/pse_sram_2048x39.sv",
    "rtl/pse_input_skid.sv",
    "rtl/pse_parser.sv",
    "rtl/pse_presets.sv",
    "rtl/pse_hub.sv",
    "rtl/pse_drain_queue.sv",
    "rtl/pse_merge.sv",
    "rtl/pse_async_fifo.sv",
    "rtl/pse_fifo_reset.sv",
    "rtl/pse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "out_clk",
      "period_ns": 1.333,
      "target_ns": 1.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pse_top_tb",
    "files": [
      "tb/models/pse_bank_log.sv",
      "tb/pse_top_reference.sv",
      "tb/pse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=out_reset +then=reload_other_preset",
      "+test=core_power_up +power_up=core +then=reset_handshake,far_period +phase_ps=750 +law_seed=3",
      "+test=backpressure +then=reload_last_beat",
      "+test=few_angles +then=far_period +phase_ps=270",
      "+test=preset_switch +then=restart",
      "+test=config_errors +then=random_break",
      "+test=dropped_beat +then=order_tail,reload_midset,reload_before_select",
      "+test=far_starts +then=reload_crossing",
      "+test=mixed +then=set_period",
      "+test=realign +then=reload_bad_slope"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pse_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_32x46",
    "fakeram7_2048x39",
    "pse_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pse_top/config.mk",
    "sdc": [
      "constraints/pse_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_set_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "out_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
