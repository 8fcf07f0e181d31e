{
  "top": "apiary_mce",
  "files": [
    "build/mend/src/rtl/mce_pkg.sv",
    "build/mend/src/rtl/mce_sync.sv",
    "build/mend/src/rtl/mce_reset_sync.sv",
    "build/mend/src/rtl/mce_clock_gate.sv",
    "build/mend/src/rtl/mce_macro_clock_gate.sv",
    "build/mend/src/rtl/mce_sram_64x256.sv",
    "build/mend/src/rtl/mce_sram_256x32.sv",
    "build/mend/src/rtl/mce_regport.sv",
    "build/mend/src/rtl/mce_regs.sv",
    "build/mend/src/rtl/mce_pcu.sv",
    "build/mend/src/rtl/mce_fetch.sv",
    "build/mend/src/rtl/mce_seq.sv",
    "build/mend/src/rtl/mce_opbuf.sv",
    "build/mend/src/rtl/mce_align.sv",
    "build/mend/src/rtl/mce_merge.sv",
    "build/mend/src/rtl/mce_cmp.sv",
    "build/mend/src/rtl/mce_xlate.sv",
    "build/mend/src/rtl/mce_stbuf.sv",
    "build/mend/src/rtl/apiary_mce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/mend/src/tb/tb_pkg.sv",
      "build/mend/src/tb/l1_model.sv",
      "build/mend/src/tb/tlb_model.sv",
      "build/mend/src/tb/reg_driver.sv",
      "build/mend/src/tb/link_checker.sv",
      "build/mend/src/tb/tb.sv"
    ],
    "inc": [],
    "data": [
      "build/mend/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=instructions",
      "+test=overlap",
      "+test=translate",
      "+test=faults",
      "+test=interrupt",
      "+test=reorder +bursts",
      "+test=mix",
      "+test=resets",
      "+test=registers",
      "+test=directed",
      "+test=replicas +replica_entry=c5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/mend/src/model/mce_model.py",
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
