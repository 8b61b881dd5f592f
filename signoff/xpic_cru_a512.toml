include = [
  "signoff/xpic_cru_a512.limits.toml",
  "signoff/xpic_cru_a512.power.toml",
  "signoff/xpic_cru.common.toml",
  "signoff/xpic_cru_a512.modes.toml",
  "signoff/xpic_cru_a512.faults.toml",
]
name = "xpic_cru_a512"
design = "a512/design.json"
patience = 2

[vars]
layout = "build/a512/final/xpic_cru"

[files]
synth = "build/a512/synth/xpic_cru.v"
def = "$layout.def"
gds = "$layout.gds"

# The 512-entry alignment buffer, beside 1.2's three other memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The build's own abstract, antenna figures included, as the baseline of its
# later changes
[[rebuilt]]
committed = "a512/baseline/xpic_cru.lef"
built = "build/a512/views/xpic_cru.lef"
