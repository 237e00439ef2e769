{
  "top": "alfonsino",
  "files": [
    "rtl/cfg.sv",
    "rtl/clock_gate.sv",
    "rtl/cmdfifo.sv",
    "rtl/dsc_bpsearch.sv",
    "rtl/dsc_dec.sv",
    "rtl/dsc_inbuf.sv",
    "rtl/dsc_lineprev.sv",
    "rtl/dsc_out.sv",
    "rtl/dsc_pred.sv",
    "rtl/dsc_rc.sv",
    "rtl/dsc_recon.sv",
    "rtl/dsc_vld.sv",
    "rtl/gram_arb.sv",
    "rtl/link.sv",
    "rtl/mbist.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_status.sv",
    "rtl/merger.sv",
    "rtl/ratebuf.sv",
    "rtl/reset_sync.sv",
    "rtl/scanout.sv",
    "rtl/sram_gram.sv",
    "rtl/sram_ratebuf.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap.sv",
    "rtl/alfonsino_core.sv",
    "rtl/alfonsino.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "byte_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alfonsino_tb",
    "files": [
      "tb/pixel_timing_check.sv",
      "tb/control_known_check.sv",
      "tb/alfonsino_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=partial",
      "+test=mbist_jtag",
      "+test=mbist_status",
      "+test=ich",
      "+test=scale",
      "+test=cycles",
      "+test=cycles_late +figure_only"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/alfonsino.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_slice_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}