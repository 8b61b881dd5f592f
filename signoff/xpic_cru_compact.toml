include = [
  "signoff/xpic_cru_compact.limits.toml",
  "signoff/xpic_cru_compact.power.toml",
  "signoff/xpic_cru.common.toml",
  "signoff/xpic_cru_compact.modes.toml",
]
name = "xpic_cru_compact"
design = "compact/design.json"
patience = 2

[vars]
layout = "build/compact/final/xpic_cru"

[files]
synth = "build/compact/synth/xpic_cru.v"
def = "$layout.def"
gds = "$layout.gds"

# The build's own abstract, antenna figures included, as the baseline of its
# later changes. It is a new macro in an outline of its own, so none of 1.0's
# views is compared.
[[rebuilt]]
committed = "compact/baseline/xpic_cru.lef"
built = "build/compact/views/xpic_cru.lef"

# Faults of the flag and of the mark, planted in the build's copy as in 1.2
# The drawn mutants miss the lines that the 1.1 and 1.2 patches add, so
# these stand for them. Each must make the bench fail.
[[fault]]
name = "clear_wins"
build = "sed -i -e 's/end else if (lock_fall) begin/end else if (lock_fall \\&\\& !clear_lost) begin/' build/compact/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "any_write_clears"
build = "sed -i -e 's/ \\& hold_wdata\\[4\\];/;/' build/compact/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "clear_lost_in_bist"
build = "sed -i -e 's/assign clear_lost = write/assign clear_lost = write \\& ~bist_active/' build/compact/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "old_id"
build = "sed -i -e \"s/24'h584303/24'h584302/\" build/compact/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "reads_clear"
build = "sed -i -e 's/assign clear_lost = write \\& (hold_addr == ADDR_STATUS) \\& hold_wdata\\[4\\];/assign clear_lost = access \\& (hold_addr == ADDR_STATUS) \\& (hold_wdata[4] | ~hold_write);/' build/compact/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "mask_token_slot_only"
build = "sed -i -e 's/end else if (stage_valid\\[9\\] \\&\\& !bist_active) begin/end else begin/' build/compact/src/rtl/cru_phase_est.sv"
fails = "bench"

[[fault]]
name = "mark_never_cleared"
build = "sed -i -e \"s/end else if (stage_valid\\[9\\] \\&\\& !bist_active) begin/end else if (1'b0) begin/\" build/compact/src/rtl/cru_phase_est.sv"
fails = "bench"

[[fault]]
name = "mark_cleared_by_bubble"
build = "sed -i -e 's/end else if (stage_valid\\[9\\] \\&\\& !bist_active) begin/end else if (!bist_active) begin/' build/compact/src/rtl/cru_phase_est.sv"
fails = "bench"

[[fault]]
name = "mark_clear_wins"
build = "sed -i -e 's/end else if (tok_run \\&\\& tok_age == LOCK_LOAD) begin/end else if (tok_run \\&\\& tok_age == LOCK_LOAD \\&\\& !(stage_valid[9] \\&\\& !bist_active)) begin/' build/compact/src/rtl/cru_phase_est.sv"
fails = "bench"

[[fault]]
name = "mark_gated_clock"
build = "sed -i -e '/slot was processed with the old set/{n;s/posedge clk or/posedge gclk or/;}' build/compact/src/rtl/cru_phase_est.sv"
fails = "bench"

# Faults of the register port's reset domains, the slicer grid and the set
# attach, planted in the build's copy. Each undoes one part of the change
# that made revision 1.2's layout anew, and must make the bench fail.
[[fault]]
name = "handshake_in_main_reset"
build = "sed -i -e 's/(port_rst_n),$/(core_rst_n),/' build/compact/src/rtl/xpic_cru_compact.sv"
fails = "bench"

[[fault]]
name = "read_hold_in_main_reset"
build = "sed -i -e '/posedge read_clk or negedge port_rst_n/{s/port_rst_n/rst_n/;n;s/port_rst_n/rst_n/;}' build/compact/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "table_read_in_main_reset"
build = "sed -i -e \"/always_ff @(posedge read_clk) begin/{s/read_clk)/read_clk or negedge rst_n)/;n;s/table_rq <= mem_dout;/if (!rst_n) table_rq <= 32'd0; else table_rq <= mem_dout;/;}\" -e '/always_ff @(posedge clk) begin/{N;N;/read_load <= 1.b0;/{s/posedge clk)/posedge clk or negedge rst_n)/;s/!srst_n/!rst_n/;};}' build/compact/src/rtl/cru_carrier.sv"
fails = "bench"

[[fault]]
name = "access_during_main_reset"
build = "sed -i -e 's/assign access = req_s2 \\& ~busy \\& run_d2;/assign access = req_s2 \\& ~busy;/' build/compact/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "attach_blocked_in_bist"
build = "sed -i -e 's/assign mark_ok = armed \\& ~travelling;/assign mark_ok = armed \\& ~travelling \\& ~bist_active;/' build/compact/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "take_blocked_in_bist"
build = "sed -i -e 's/assign mark_take = mark;/assign mark_take = mark \\& ~bist_active;/' build/compact/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "grid_without_headroom"
build = "cp rtl/cru_slicer.sv build/compact/src/rtl/cru_slicer.sv"
fails = "bench"

[[fault]]
name = "phase_error_unscaled"
build = "sed -i -e 's/    \\.SHIFT (6),/    .SHIFT (8),/' build/compact/src/rtl/cru_carrier.sv"
fails = "bench"

[[fault]]
name = "lms_step_unscaled"
build = "sed -i -e 's/    \\.PRE       (4),/    .PRE       (2),/' build/compact/src/rtl/cru_tap.sv"
fails = "bench"
