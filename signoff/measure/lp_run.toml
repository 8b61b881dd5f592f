# The low-power build measured over the whole workload run
# The build's layout under 1.0's limits, whose power figure averages the
# whole run as 1.2's recorded figure does (signoff run ... --only power).
include = [
  "signoff/xpic_cru.limits.toml",
  "signoff/xpic_cru.power.toml",
  "signoff/xpic_cru.common.toml",
  "signoff/xpic_cru.modes.toml",
]
name = "xpic_cru_lp-run"
design = "lowpower/design.json"
patience = 2

[vars]
layout = "build/lp/final/xpic_cru"

[files]
synth = "build/lp/synth/xpic_cru.v"
def = "$layout.def"
gds = "$layout.gds"
