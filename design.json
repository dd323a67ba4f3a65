{
  "top": "are",
  "files": [
    "rtl/are_sync.v",
    "rtl/are_reset_sync.v",
    "rtl/are_clock_gate.v",
    "rtl/are_sram_256x32.v",
    "rtl/are_sram_512x32.v",
    "rtl/are_trig_rom.v",
    "rtl/are_apb.v",
    "rtl/are_regs.v",
    "rtl/are_inbuf.v",
    "rtl/are_dechirp.v",
    "rtl/are_bfly.v",
    "rtl/are_xform.v",
    "rtl/are_corr.v",
    "rtl/are_peak.v",
    "rtl/are_seq.v",
    "rtl/are.v"
  ],
  "inc": [
    "."
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "are_tb",
    "files": [
      "tb/are_tb_apb.sv",
      "tb/are_tb_stream.sv",
      "tb/are_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=scene_positive",
      "+test=scene_negative",
      "+test=stalls +seed=7",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets +seed=3",
      "+test=framing",
      "+test=stop_rules",
      "+test=map_read"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/are_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/are/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
