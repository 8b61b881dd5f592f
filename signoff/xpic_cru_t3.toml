include = [
  "signoff/xpic_cru_t3.limits.toml",
  "signoff/xpic_cru_t3.power.toml",
  "signoff/xpic_cru.common.toml",
  "signoff/xpic_cru.modes.toml",
]
name = "xpic_cru_t3"
design = "t3/design.json"
patience = 2

[vars]
layout = "build/t3/final/xpic_cru"

[files]
synth = "build/t3/synth/xpic_cru.v"
def = "$layout.def"
gds = "$layout.gds"
