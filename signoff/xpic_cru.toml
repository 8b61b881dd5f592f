include = [
  "signoff/xpic_cru.limits.toml",
  "signoff/xpic_cru.power.toml",
  "signoff/xpic_cru.common.toml",
  "signoff/xpic_cru.modes.toml",
]
design = "design.json"
patience = 2

[vars]
layout = "build/final/xpic_cru"

[files]
synth = "build/synth/xpic_cru.v"
def = "$layout.def"
gds = "$layout.gds"
