# Power-priced placement and repair with laypnr's own commands
# Random input activity stands in for the workload, whose first 2,048 cycles
# hold the reset and the table load rather than traffic. Pricing power at 1
# also lines registers up along their clock.
set_power_test -vectorless
set_opt_config -area_per_power 1
