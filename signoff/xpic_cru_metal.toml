include = [
  "signoff/xpic_cru.limits.toml",
  "signoff/xpic_cru.power.toml",
  "signoff/xpic_cru.common.toml",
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
except = ["spare_*_flop"]
reason = "revision 1.2: the spare flip-flop that becomes u_est.lock_mark is a new sink of the clk tree"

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
