{
  "top": "brr_beam",
  "files": [
    "rtl/brr_sync2.sv",
    "rtl/brr_sram_2p_1024x32.sv",
    "rtl/beam_in.sv",
    "rtl/beam_wr.sv",
    "rtl/beam_xclr.sv",
    "rtl/beam_buf.sv",
    "rtl/beam_rd.sv",
    "rtl/beam_interp.sv",
    "rtl/brr_beam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.523,
      "target_ns": 9.523
    },
    {
      "port": "clk_smp",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brr_tb",
    "files": [
      "rtl/brr_clkgate.sv",
      "rtl/brr_sram_1p_256x32.sv",
      "rtl/brr_sram_1p_256x64.sv",
      "rtl/brr_sram_2p_256x32.sv",
      "rtl/brr_port.sv",
      "rtl/brr_clkrst.sv",
      "rtl/brr_regs.sv",
      "rtl/brr_settings.sv",
      "rtl/brr_sched.sv",
      "rtl/brr_merge.sv",
      "rtl/brr_ofifo.sv",
      "rtl/brr_top.sv",
      "tb/brr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=smp_stops",
      "+test=beam_gate",
      "+test=reset_each",
      "+test=reset_sweep",
      "+test=reset_all",
      "+test=backpressure",
      "+test=axi",
      "+test=blind",
      "+test=sequence",
      "+test=overrun",
      "+test=repairs"
    ],
    "instance": "dut.u_beam0"
  },
  "spec": "doc/specification.rst",
  "model": "model/brr_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/brr_beam_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
