{
  "top": "lough_pmx",
  "files": [
    "rtl/pmx_sync.sv",
    "rtl/pmx_reset_sync.sv",
    "rtl/pmx_clock_gate.sv",
    "rtl/pmx_clock_mux.sv",
    "rtl/pmx_lockup.sv",
    "rtl/pmx_sram.sv",
    "rtl/pmx_format_map.sv",
    "rtl/pmx_deskew.sv",
    "rtl/pmx_mbist_collar.sv",
    "rtl/pmx_channel.sv",
    "rtl/pmx_read_band.sv",
    "rtl/pmx_benes.sv",
    "rtl/pmx_merge.sv",
    "rtl/pmx_link_rx.sv",
    "rtl/pmx_link_tx.sv",
    "rtl/pmx_spi.sv",
    "rtl/pmx_regs.sv",
    "rtl/pmx_mbist.sv",
    "rtl/pmx_core.sv",
    "rtl/lough_pmx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "pat_clk",
      "period_ns": 14.5,
      "target_ns": 14.5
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
      "tb/lough_pmx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lough_pmx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
