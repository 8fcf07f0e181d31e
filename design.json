{
  "top": "apiary_mce",
  "files": [
    "rtl/mce_pkg.sv",
    "rtl/mce_sync.sv",
    "rtl/mce_reset_sync.sv",
    "rtl/mce_clock_gate.sv",
    "rtl/mce_sram_64x256.sv",
    "rtl/mce_sram_256x32.sv",
    "rtl/mce_regport.sv",
    "rtl/mce_regs.sv",
    "rtl/mce_pcu.sv",
    "rtl/mce_fetch.sv",
    "rtl/mce_seq.sv",
    "rtl/mce_opbuf.sv",
    "rtl/mce_align.sv",
    "rtl/mce_merge.sv",
    "rtl/mce_cmp.sv",
    "rtl/mce_xlate.sv",
    "rtl/mce_stbuf.sv",
    "rtl/apiary_mce.sv"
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
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/l1_model.sv",
      "tb/tlb_model.sv",
      "tb/reg_driver.sv",
      "tb/link_checker.sv",
      "tb/tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=instructions",
      "+test=overlap",
      "+test=translate",
      "+test=faults",
      "+test=interrupt",
      "+test=reorder",
      "+test=mix",
      "+test=resets",
      "+test=registers",
      "+test=directed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mce_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_move_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
