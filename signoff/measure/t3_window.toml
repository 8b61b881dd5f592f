# The three-tap derivative measured over the low-power build's window
# The derivative's layout under the locked power settings of the low-power
# build, for its power figure only (signoff run ... --only power), beside
# revision 1.2's figure over the same window.
include = [
  "signoff/xpic_cru_lp.limits.toml",
  "signoff/xpic_cru_t3.power.toml",
  "signoff/xpic_cru.common.toml",
  "signoff/xpic_cru.modes.toml",
]
name = "xpic_cru_t3-window"
design = "t3/design.json"
patience = 2

[vars]
layout = "build/t3/final/xpic_cru"

[files]
synth = "build/t3/synth/xpic_cru.v"
def = "$layout.def"
gds = "$layout.gds"
