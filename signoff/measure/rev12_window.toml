# Revision 1.2 measured over the low-power build's window
# The 1.2 layout under the low-power build's locked power settings, for its
# power figure only (signoff run ... --only power). The build's goal was set
# from release 1.2 measured the same way.
include = [
  "signoff/xpic_cru_lp.limits.toml",
  "signoff/xpic_cru.power.toml",
  "signoff/xpic_cru.common.toml",
  "signoff/xpic_cru.modes.toml",
]
name = "xpic_cru-rev12-window"
design = "rev12/design.json"
patience = 2

[vars]
layout = "build/rev12/final/xpic_cru"

[files]
synth = "build/rev12/synth/xpic_cru.v"
def = "$layout.def"
gds = "$layout.gds"
