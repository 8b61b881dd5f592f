# The long-reach derivative measured over the whole workload run
# The build's layout under 1.0's limits, whose power figure averages the
# whole run as 1.2's recorded figure does (signoff run ... --only power).
include = [
  "signoff/xpic_cru.limits.toml",
  "signoff/xpic_cru_a512.power.toml",
  "signoff/xpic_cru.common.toml",
  "signoff/xpic_cru_a512.modes.toml",
]
name = "xpic_cru_a512-run"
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
