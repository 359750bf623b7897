{
  "top": "asansol_epi",
  "files": [
    "rtl/epi_pkg.sv",
    "rtl/epi_sync.sv",
    "rtl/epi_reset_sync.sv",
    "rtl/epi_clock_gate.sv",
    "rtl/epi_sram_512x32.sv",
    "rtl/epi_regs.sv",
    "rtl/epi_input.sv",
    "rtl/epi_linebuf.sv",
    "rtl/epi_window.sv",
    "rtl/epi_sequencer.sv",
    "rtl/epi_lane.sv",
    "rtl/epi_aggregate.sv",
    "rtl/epi_select.sv",
    "rtl/asansol_epi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.12,
      "target_ns": 12.12
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "asansol_epi_tb",
    "files": [
      "build/bench/src/model/epi_model.sv",
      "build/bench/src/tb/asansol_epi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_hand.txt",
      "tests/cases/model_rows.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=order",
      "+test=resets",
      "+test=config",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=floor_zero",
      "+test=floor_values",
      "+test=floor_resets",
      "+test=short_resets +reg_period_ns=60",
      "+test=discard_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/bench/src/model/epi_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kpixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
