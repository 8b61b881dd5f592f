# The compact build measured over the whole workload run
# The build's layout under 1.0's limits, whose power figure averages the
# whole run as 1.2's recorded figure does (signoff run ... --only power).
include = [
  "signoff/xpic_cru.limits.toml",
  "signoff/xpic_cru_compact.power.toml",
  "signoff/xpic_cru.common.toml",
  "signoff/xpic_cru_compact.modes.toml",
]
name = "xpic_cru_compact-run"
design = "compact/design.json"
patience = 2

[vars]
layout = "build/compact/final/xpic_cru"

[files]
synth = "build/compact/synth/xpic_cru.v"
def = "$layout.def"
gds = "$layout.gds"
