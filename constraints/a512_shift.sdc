# xpic_cru_a512 scan shift mode

source [file join [file dirname [info script]] shift.sdc]

# Data transition limit
# 1.0 ns is the memories' default Liberty limit. It stays above the 0.845 ns
# that the three-tap derivative's flow left at sign-off with repairs aimed at 0.75 ns (run r29).
set_max_transition 1.0 [current_design]
