{
  "top": "xpic_cru",
  "files": [
    "rtl/cru_cmul.sv",
    "rtl/cru_slicer.sv",
    "rtl/cru_sync.sv",
    "rtl/cru_reset_sync.sv",
    "rtl/cru_clock_gate.sv",
    "rtl/cru_sram_2p.sv",
    "rtl/cru_sram_1p.sv",
    "rtl/cru_regif.sv",
    "rtl/cru_regs.sv",
    "rtl/cru_bist.sv",
    "rtl/cru_align.sv",
    "rtl/cru_tap.sv",
    "rtl/cru_canceller.sv",
    "rtl/cru_carrier.sv",
    "rtl/cru_cordic_stage.sv",
    "rtl/cru_phase_est.sv",
    "rtl/xpic_cru.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "xpic_cru_tb",
    "files": ["tb/xpic_cru_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
      "+test=cordic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xpic_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
