# Slew repair after the clock tree

# The tree's stage runs timing repair only, so a data pin that the tree's
# legalization took over the slew target stayed there until global route.
# Repair slews and loads here too, before the timing repairs.
repair_design -slew_margin $::repair_margin -cap_margin $::repair_margin
puts "tree slew repair: data pins repaired to $::data_max_slew ns before the timing repairs"
