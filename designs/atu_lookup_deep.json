{
  "top": "atu_lookup",
  "files": [
    "rtl/lookup_pkg.sv",
    "rtl/atu_lookup.sv",
    "rtl/clock_gate.sv",
    "rtl/cla_add.sv",
    "rtl/cla_compare.sv",
    "rtl/lookup_access.sv",
    "rtl/lookup_events.sv",
    "rtl/lookup_flop_level.sv",
    "rtl/lookup_ingress.sv",
    "rtl/lookup_move_buffer.sv",
    "rtl/lookup_record_stage.sv",
    "rtl/lookup_sram_level.sv",
    "rtl/lookup_translate.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_512x34.sv",
    "rtl/sram_32x46.sv",
    "rtl/sram_64x42.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
    "top": "atu_lookup_tb",
    "files": [
      "tb/atu_lookup_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 2,
    "plusargs": [
      "+test=update +seed=1",
      "+test=update +seed=2",
      "+test=limits +seed=1",
      "+test=spacing +seed=1",
      "+test=overwrite +seed=1",
      "+test=reset +seed=1"
    ],
    "defines": {
      "ATU_DEPTH": "1023"
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/atu_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeram7_64x21",
    "fakeram7_128x64",
    "fakeram7_256x34",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/deep.mk",
    "sdc": [
      "constraints/atu_lookup_func.sdc"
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
  "defines": {
    "ATU_DEPTH": "1023"
  }
}
