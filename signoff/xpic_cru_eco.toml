include = [
  "signoff/xpic_cru.limits.toml",
  "signoff/xpic_cru.power.toml",
  "signoff/xpic_cru.common.toml",
  "signoff/xpic_cru.modes.toml",
]
name = "xpic_cru-eco"
design = "eco/design.json"
patience = 2

[vars]
layout = "build/eco/final/xpic_cru"

[files]
synth = "build/eco/synth/xpic_cru.v"
def = "$layout.def"
gds = "$layout.gds"

[frozen]
start = "build/final/xpic_cru.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new cones' gates, the flag and the spares are added, so only removals
# and new clock sinks are named here. The removed cells are the gates of the
# old cones of u_regs.rd_hold[4], [8] and [9], which fed nothing else.
# u_regs.lock_lost is the one new sink of the clk tree, on a leaf that had
# room for it. The spare flip-flops have their clock pins tied low, so they
# are on no tree, yet count as sinks.
# The one rewired scan connection is the input A of scan_out_gate_2, which
# took the scan path from u_regs.tbl_wdata[16] through its repair buffer and
# now takes the Q of u_regs.lock_lost, appended to chain 2. The placement
# check does not see it; make check-scan and check-chain-view cover it.
except = [
  "rebuffer2282",
  "u_carrier._20000_", "u_carrier._20004_", "u_carrier._20005_",
  "u_regs._0606_", "u_regs._0608_", "u_regs._0610_", "u_regs._0626_", "u_regs._0639_",
  "u_regs._0644_", "u_regs._0645_", "u_regs._0646_", "u_regs._0647_", "u_regs._0648_",
  "u_regs._0722_", "u_regs._0763_", "u_regs._0764_", "u_regs._0765_", "u_regs._0766_",
  "u_regs._0814_", "u_regs._0815_", "u_regs._0829_", "u_regs._0830_", "u_regs._0831_",
  "u_regs._0832_",
  "u_regs.lock_lost*",
  "spare_*",
]
reason = "revision 1.1: the removed gates of the replaced cones of STATUS[4] and the ID byte; the lock_lost flip-flop as a new sink of the clk tree, on clknet_leaf_70_clk, which had seven sinks; spare flip-flops with tied clocks, counted as sinks; scan_out_gate_2/A rewired to the appended lock_lost"

# ECO budget: nothing moves, and the patch and spares together stay small
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

# The chip holds the 1.0 abstract and pin order, so the ECO must write the same
[[rebuilt]]
committed = "eco/baseline/xpic_cru.lef"
built = "build/eco/views/xpic_cru.lef"

[[rebuilt]]
committed = "eco/baseline/xpic_cru.pins"
built = "build/eco/views/xpic_cru.pins"

# Faults of the flag, planted in the patched copy
# The drawn mutants miss the lines that the patch adds, so these stand for
# them. Each must make the bench fail.
[[fault]]
name = "clear_wins"
build = "sed -i -e 's/end else if (lock_fall) begin/end else if (lock_fall \\&\\& !clear_lost) begin/' build/eco/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "any_write_clears"
build = "sed -i -e 's/ \\& hold_wdata\\[4\\];/;/' build/eco/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "clear_lost_in_bist"
build = "sed -i -e 's/assign clear_lost = write/assign clear_lost = write \\& ~bist_active/' build/eco/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "old_id"
build = "sed -i -e \"s/24'h584302/24'h584301/\" build/eco/src/rtl/cru_regs.sv"
fails = "bench"

[[fault]]
name = "reads_clear"
build = "sed -i -e 's/assign clear_lost = write \\& (hold_addr == ADDR_STATUS) \\& hold_wdata\\[4\\];/assign clear_lost = access \\& (hold_addr == ADDR_STATUS) \\& (hold_wdata[4] | ~hold_write);/' build/eco/src/rtl/cru_regs.sv"
fails = "bench"
