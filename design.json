{
  "top": "kiln_rmd",
  "files": [
    "rtl/kiln_pkg.sv",
    "rtl/kiln_array.sv",
    "rtl/kiln_candout.sv",
    "rtl/kiln_clamp.sv",
    "rtl/kiln_clock_gate.sv",
    "rtl/kiln_coef.sv",
    "rtl/kiln_ingest.sv",
    "rtl/kiln_mip.sv",
    "rtl/kiln_mip_bdry.sv",
    "rtl/kiln_mip_upsample.sv",
    "rtl/kiln_mip_wmem.sv",
    "rtl/kiln_nbrmem.sv",
    "rtl/kiln_refgen.sv",
    "rtl/kiln_regs.sv",
    "rtl/kiln_reset_sync.sv",
    "rtl/kiln_rmd.sv",
    "rtl/kiln_satd.sv",
    "rtl/kiln_satd_beatq.sv",
    "rtl/kiln_satd_srcbuf.sv",
    "rtl/kiln_satd_xform.sv",
    "rtl/kiln_sched.sv",
    "rtl/kiln_sorter.sv",
    "rtl/kiln_sram_128x64.sv",
    "rtl/kiln_sram_256x128.sv",
    "rtl/kiln_sram_64x256.sv",
    "rtl/kiln_srcmem.sv",
    "rtl/kiln_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kiln_rmd_tb",
    "files": [
      "tb/kiln_model.sv",
      "tb/kiln_rmd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sizes +seed=2",
      "+test=matrix_order +seed=3",
      "+test=stalls +seed=4",
      "+test=registers +seed=5",
      "+test=core_reset +seed=6",
      "+test=reg_reset +seed=7",
      "+test=isolation +seed=8",
      "+test=few_modes +seed=9",
      "+test=matrix_drop +seed=10",
      "+test=gather +seed=11",
      "+test=isolation_stream +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/kiln_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "kiln_mip"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kiln_rmd/config.mk",
    "sdc": [
      "constraints/kiln_rmd_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
