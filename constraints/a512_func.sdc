# xpic_cru_a512 functional mode

source [file join [file dirname [info script]] func.sdc]

# Data transition limit
# 1.0 ns is the default Liberty limit of the 512-word buffer as of the other
# memories, whose outputs drive 0.08 ns into their read registers. It stays
# above the 0.845 ns that the three-tap derivative's flow left at sign-off
# with repairs aimed at 0.75 ns (run r29). The memories' input pins keep
# their own Liberty limit of 0.5952 ns, which binds there.
set_max_transition 1.0 [current_design]
