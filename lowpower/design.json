{
  "top": "xpic_cru",
  "files": [
    "build/lp/src/rtl/cru_cmul.sv",
    "build/lp/src/rtl/cru_slicer.sv",
    "build/lp/src/rtl/cru_sync.sv",
    "build/lp/src/rtl/cru_reset_sync.sv",
    "build/lp/src/rtl/cru_clock_gate.sv",
    "build/lp/src/rtl/cru_sram_2p.sv",
    "build/lp/src/rtl/cru_sram_1p.sv",
    "build/lp/src/rtl/cru_regif.sv",
    "build/lp/src/rtl/cru_regs.sv",
    "build/lp/src/rtl/cru_bist.sv",
    "build/lp/src/rtl/cru_align.sv",
    "build/lp/src/rtl/cru_tap.sv",
    "build/lp/src/rtl/cru_canceller.sv",
    "build/lp/src/rtl/cru_carrier.sv",
    "build/lp/src/rtl/cru_cordic_stage.sv",
    "build/lp/src/rtl/cru_phase_est.sv",
    "build/lp/src/rtl/xpic_cru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "xpic_cru_tb",
    "files": [
      "build/lp/src/tb/xpic_cru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/rev12"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=qam_window",
      "+test=resets",
      "+test=bubbles",
      "+test=registers",
      "+test=skew",
      "+test=offset_stop",
      "+test=bist",
      "+test=fullscale",
      "+test=staged",
      "+test=cordic",
      "+test=lock_lost"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lp/src/model/xpic_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
