# 150 MHz grade: settings of the grade alone, read after the shared ones

# Floorplan: core and die
# At 6.667 ns repair takes more of the frozen core than at 7.5 ns. From the
# rev12 netlist the grade's routed cells fill 70.7% of the core, against
# 69.3% for 1.2 at 7.5 ns, with no global route overflow and the tightest
# area at 94%, so the grade's bound is 72%.
set utilization_range {50.0 72.0}
