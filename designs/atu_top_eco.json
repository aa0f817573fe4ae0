{
  "top": "atu_top",
  "files": [
    "build/carry/src/rtl/lookup_pkg.sv",
    "build/carry/src/rtl/atu_lookup.sv",
    "build/carry/src/rtl/clock_gate.sv",
    "build/carry/src/rtl/cla_add.sv",
    "build/carry/src/rtl/cla_compare.sv",
    "build/carry/src/rtl/lookup_access.sv",
    "build/carry/src/rtl/lookup_events.sv",
    "build/carry/src/rtl/lookup_flop_level.sv",
    "build/carry/src/rtl/lookup_ingress.sv",
    "build/carry/src/rtl/lookup_move_buffer.sv",
    "build/carry/src/rtl/lookup_record_stage.sv",
    "build/carry/src/rtl/lookup_sram_level.sv",
    "build/carry/src/rtl/lookup_translate.sv",
    "build/carry/src/rtl/sram_128x64.sv",
    "build/carry/src/rtl/sram_256x128.sv",
    "build/carry/src/rtl/sram_256x34.sv",
    "build/carry/src/rtl/sram_32x46.sv",
    "build/carry/src/rtl/sram_64x42.sv",
    "build/carry/src/rtl/apb_regfile.sv",
    "build/carry/src/rtl/atu_top.sv",
    "build/carry/src/rtl/cmd_crossing.sv",
    "build/carry/src/rtl/core_reset_seq.sv",
    "build/carry/src/rtl/fault_log.sv",
    "build/carry/src/rtl/port_counters.sv",
    "build/carry/src/rtl/status_crossing.sv",
    "build/carry/src/rtl/sync_bit.sv",
    "build/carry/src/rtl/update_broadcast.sv",
    "build/carry/src/rtl/update_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
    "top": "atu_top_tb",
    "files": [
      "build/carry/src/tb/atu_top_tb.sv"
    ],
    "inc": [
      "build/carry/src/tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=limits +seed=1",
      "+test=fault_log +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_apb +seed=1",
      "+test=reset_apb_pop +seed=1",
      "+test=reset_both +seed=1 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/atu_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeram7_64x21",
    "fakeram7_128x64",
    "fakeram7_256x34",
    "fakeram_256x128",
    "atu_lookup"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/atu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation of a Self-Resetting CMOS 64-Bit Parallel Adder with Enhanced Testability"
    ]
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}
