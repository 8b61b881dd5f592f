# Revision 1.2 measured over the low-power build's window
# The layout of release 1.2 under the build's locked power settings, for its
# power figure only (signoff run ... --only power). It sets the build's goal.
include = [
  "signoff/xpic_cru_lp.limits.toml",
  "signoff/xpic_cru.power.toml",
  "signoff/xpic_cru.common.toml",
  "signoff/xpic_cru.modes.toml",
]
name = "xpic_cru-metal-window"
design = "eco/metal/design.json"
patience = 2

[vars]
layout = "build/metal/final/xpic_cru"

[files]
synth = "build/metal/synth/xpic_cru.v"
def = "$layout.def"
gds = "$layout.gds"
