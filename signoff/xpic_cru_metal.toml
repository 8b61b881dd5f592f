include = [
  "signoff/xpic_cru.limits.toml",
  "signoff/xpic_cru.power.toml",
  "signoff/xpic_cru.common.toml",
  "signoff/xpic_cru.modes.toml",
]
name = "xpic_cru-metal"
design = "eco/metal/design.json"
patience = 2

[vars]
layout = "build/metal/final/xpic_cru"

[files]
synth = "build/metal/synth/xpic_cru.v"
def = "$layout.def"
gds = "$layout.gds"

# Metal only: every cell of 1.1 stays, with its size and place, and the
# masks of Metal5 and above keep their shapes.
[frozen]
start = "build/eco/final/xpic_cru.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal5", "TopVia1", "TopMetal1"]
# spare_1_3_flop becomes the mark u_est.lock_mark. It keeps its name and
# place, and is the one new sink of the clk tree, on clknet_leaf_130_clk,
# which had seven sinks. The one rewired scan connection is the input A of
# scan_out_gate_1, which took the scan path from u_bist.mem_din[1]$_DFF_P_
# and now takes the mark's Q, appended to chain 1. make metal-checks covers
# the chains.
except = ["spare_1_3_flop"]
reason = "revision 1.2: spare_1_3_flop becomes u_est.lock_mark, a new sink of the clk tree on clknet_leaf_130_clk, which had seven sinks; scan_out_gate_1/A rewired to its Q, appended to chain 1"

# ECO budget: no cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# The chip holds the 1.0 abstract and pin order, so the ECO must write the same
[[rebuilt]]
committed = "eco/baseline/xpic_cru.lef"
built = "build/metal/views/xpic_cru.lef"

[[rebuilt]]
committed = "eco/baseline/xpic_cru.pins"
built = "build/metal/views/xpic_cru.pins"

# Faults of the flag and of the mark, planted in the patched copy
# The drawn mutants miss the lines that the patches add, so these stand for
# them. Each must make the bench fail.
[[fault]]
name = "clear_wins"
build = "sed -i -e 's/end else if (lock_fall) begin/end else if (lock_fall \\&\\& !clear_lost) begin/' build/metal/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "any_write_clears"
build = "sed -i -e 's/ \\& hold_wdata\\[4\\];/;/' build/metal/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "clear_lost_in_bist"
build = "sed -i -e 's/assign clear_lost = write/assign clear_lost = write \\& ~bist_active/' build/metal/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "old_id"
build = "sed -i -e \"s/24'h584303/24'h584302/\" build/metal/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "reads_clear"
build = "sed -i -e 's/assign clear_lost = write \\& (hold_addr == ADDR_STATUS) \\& hold_wdata\\[4\\];/assign clear_lost = access \\& (hold_addr == ADDR_STATUS) \\& (hold_wdata[4] | ~hold_write);/' build/metal/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "mask_token_slot_only"
build = "sed -i -e 's/end else if (stage_valid\\[9\\] \\&\\& !bist_active) begin/end else begin/' build/metal/src/rtl/cru_phase_est.sv"
fails = "bench"

[[fault]]
name = "mark_never_cleared"
build = "sed -i -e \"s/end else if (stage_valid\\[9\\] \\&\\& !bist_active) begin/end else if (1'b0) begin/\" build/metal/src/rtl/cru_phase_est.sv"
fails = "bench"

[[fault]]
name = "mark_cleared_by_bubble"
build = "sed -i -e 's/end else if (stage_valid\\[9\\] \\&\\& !bist_active) begin/end else if (!bist_active) begin/' build/metal/src/rtl/cru_phase_est.sv"
fails = "bench"

[[fault]]
name = "mark_clear_wins"
build = "sed -i -e 's/end else if (tok_run \\&\\& tok_age == LOCK_LOAD) begin/end else if (tok_run \\&\\& tok_age == LOCK_LOAD \\&\\& !(stage_valid[9] \\&\\& !bist_active)) begin/' build/metal/src/rtl/cru_phase_est.sv"
fails = "bench"

[[fault]]
name = "mark_gated_clock"
build = "sed -i -e '/slot was processed with the old set/{n;s/posedge clk or/posedge gclk or/;}' build/metal/src/rtl/cru_phase_est.sv"
fails = "bench"
