include = [
  "signoff/xpic_cru_lp.limits.toml",
  "signoff/xpic_cru.power.toml",
  "signoff/xpic_cru.common.toml",
  "signoff/xpic_cru.modes.toml",
]
name = "xpic_cru_lp"
design = "lowpower/design.json"
patience = 2

[vars]
layout = "build/lp/final/xpic_cru"

[files]
synth = "build/lp/synth/xpic_cru.v"
def = "$layout.def"
gds = "$layout.gds"

# At most 92% of revision 1.2's power over the locked window: 1.2 gave
# 94.58 mW there (run r24, signoff/measure/metal_window.toml on the layout of
# release 1.2 rebuilt to its sums), and 0.92 times that, rounded down to
# 0.1 mW, is 87.0 mW.
[[goal]]
figure = "power_mw"
max = 87.0

# Drop-in for 1.0: the abstract's geometry without antenna lines, and the pin
# order. The antenna figures follow the build's own routing; its full
# abstract is the baseline of its later changes (lowpower/baseline/xpic_cru.lef).
[[rebuilt]]
committed = "grade/baseline/xpic_cru_geometry.lef"
built = "build/lp/views/xpic_cru_geometry.lef"

[[rebuilt]]
committed = "eco/baseline/xpic_cru.pins"
built = "build/lp/views/xpic_cru.pins"

[[rebuilt]]
committed = "lowpower/baseline/xpic_cru.lef"
built = "build/lp/views/xpic_cru.lef"

# Faults of the flag and of the mark, planted in the build's copy as in 1.2
# The drawn mutants miss the lines that the 1.1 and 1.2 patches add, so
# these stand for them. Each must make the bench fail at 7.5 ns.
[[fault]]
name = "clear_wins"
build = "sed -i -e 's/end else if (lock_fall) begin/end else if (lock_fall \\&\\& !clear_lost) begin/' build/lp/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "any_write_clears"
build = "sed -i -e 's/ \\& hold_wdata\\[4\\];/;/' build/lp/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "clear_lost_in_bist"
build = "sed -i -e 's/assign clear_lost = write/assign clear_lost = write \\& ~bist_active/' build/lp/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "old_id"
build = "sed -i -e \"s/24'h584303/24'h584302/\" build/lp/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "reads_clear"
build = "sed -i -e 's/assign clear_lost = write \\& (hold_addr == ADDR_STATUS) \\& hold_wdata\\[4\\];/assign clear_lost = access \\& (hold_addr == ADDR_STATUS) \\& (hold_wdata[4] | ~hold_write);/' build/lp/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "mask_token_slot_only"
build = "sed -i -e 's/end else if (stage_valid\\[9\\] \\&\\& !bist_active) begin/end else begin/' build/lp/src/rtl/cru_phase_est.sv"
fails = "bench"

[[fault]]
name = "mark_never_cleared"
build = "sed -i -e \"s/end else if (stage_valid\\[9\\] \\&\\& !bist_active) begin/end else if (1'b0) begin/\" build/lp/src/rtl/cru_phase_est.sv"
fails = "bench"

[[fault]]
name = "mark_cleared_by_bubble"
build = "sed -i -e 's/end else if (stage_valid\\[9\\] \\&\\& !bist_active) begin/end else if (!bist_active) begin/' build/lp/src/rtl/cru_phase_est.sv"
fails = "bench"

[[fault]]
name = "mark_clear_wins"
build = "sed -i -e 's/end else if (tok_run \\&\\& tok_age == LOCK_LOAD) begin/end else if (tok_run \\&\\& tok_age == LOCK_LOAD \\&\\& !(stage_valid[9] \\&\\& !bist_active)) begin/' build/lp/src/rtl/cru_phase_est.sv"
fails = "bench"

[[fault]]
name = "mark_gated_clock"
build = "sed -i -e '/slot was processed with the old set/{n;s/posedge clk or/posedge gclk or/;}' build/lp/src/rtl/cru_phase_est.sv"
fails = "bench"

# Faults of the register port's reset domains, the slicer grid and the set
# attach, planted in the build's copy. Each undoes one part of the change
# that made revision 1.2's layout anew, and must make the bench fail.
[[fault]]
name = "handshake_in_main_reset"
build = "sed -i -e 's/(port_rst_n),$/(core_rst_n),/' build/lp/src/rtl/xpic_cru.sv"
fails = "bench"

[[fault]]
name = "read_hold_in_main_reset"
build = "sed -i -e '/posedge read_clk or negedge port_rst_n/{s/port_rst_n/rst_n/;n;s/port_rst_n/rst_n/;}' build/lp/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "table_read_in_main_reset"
build = "sed -i -e \"/always_ff @(posedge read_clk) begin/{s/read_clk)/read_clk or negedge rst_n)/;n;s/table_rq <= mem_dout;/if (!rst_n) table_rq <= 32'd0; else table_rq <= mem_dout;/;}\" -e '/always_ff @(posedge clk) begin/{N;N;/read_load <= 1.b0;/{s/posedge clk)/posedge clk or negedge rst_n)/;s/!srst_n/!rst_n/;};}' build/lp/src/rtl/cru_carrier.sv"
fails = "bench"

[[fault]]
name = "access_during_main_reset"
build = "sed -i -e 's/assign access = req_s2 \\& ~busy \\& run_d2;/assign access = req_s2 \\& ~busy;/' build/lp/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "attach_blocked_in_bist"
build = "sed -i -e 's/assign mark_ok = armed \\& ~travelling;/assign mark_ok = armed \\& ~travelling \\& ~bist_active;/' build/lp/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "take_blocked_in_bist"
build = "sed -i -e 's/assign mark_take = mark;/assign mark_take = mark \\& ~bist_active;/' build/lp/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "grid_without_headroom"
build = "cp rtl/cru_slicer.sv build/lp/src/rtl/cru_slicer.sv"
fails = "bench"

[[fault]]
name = "phase_error_unscaled"
build = "sed -i -e 's/    \\.SHIFT (6),/    .SHIFT (8),/' build/lp/src/rtl/cru_carrier.sv"
fails = "bench"

[[fault]]
name = "lms_step_unscaled"
build = "sed -i -e 's/    \\.PRE       (4),/    .PRE       (2),/' build/lp/src/rtl/cru_tap.sv"
fails = "bench"
