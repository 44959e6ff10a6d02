{
  "top": "lough_pmx",
  "files": [
    "build/rev3_150/src/rtl/pmx_sync.sv",
    "build/rev3_150/src/rtl/pmx_reset_sync.sv",
    "build/rev3_150/src/rtl/pmx_clock_gate.sv",
    "build/rev3_150/src/rtl/pmx_clock_mux.sv",
    "build/rev3_150/src/rtl/pmx_lockup.sv",
    "build/rev3_150/src/rtl/pmx_sram.sv",
    "build/rev3_150/src/rtl/pmx_format_map.sv",
    "build/rev3_150/src/rtl/pmx_deskew.sv",
    "build/rev3_150/src/rtl/pmx_mbist_collar.sv",
    "build/rev3_150/src/rtl/pmx_channel.sv",
    "build/rev3_150/src/rtl/pmx_read_band.sv",
    "build/rev3_150/src/rtl/pmx_benes.sv",
    "build/rev3_150/src/rtl/pmx_merge.sv",
    "build/rev3_150/src/rtl/pmx_link_rx.sv",
    "build/rev3_150/src/rtl/pmx_link_tx.sv",
    "build/rev3_150/src/rtl/pmx_spi.sv",
    "build/rev3_150/src/rtl/pmx_regs.sv",
    "build/rev3_150/src/rtl/pmx_mbist.sv",
    "build/rev3_150/src/rtl/pmx_core.sv",
    "build/rev3_150/src/rtl/lough_pmx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "pat_clk",
      "period_ns": 13.332,
      "target_ns": 13.332
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "spi_cs_n",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "lough_pmx_tb",
    "files": [
      "build/rev3_150/src/tb/lough_pmx_tb.sv"
    ],
    "inc": [],
    "defines": [
      "PMX_CASES=build/rev3_150/src/tests/cases"
    ],
    "data": [
      "build/rev3_150/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=x1",
      "+test=x2",
      "+test=modes",
      "+test=spi",
      "+test=spi_reset",
      "+test=resets",
      "+test=link",
      "+test=bist",
      "+test=bist_fault +sram_fault=01234567",
      "+test=scan",
      "+test=mask"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/rev3_150/src/doc/specification.rst",
  "model": "build/rev3_150/src/model/lough_pmx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/rev3_150/src/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vector_cycles",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
