# Layout settings of the low-power build, read after the grade's

# Placement
# A denser placement shortens the nets, whose switching is most of the
# logic's power. At 0.55 the cells spread over the whole core.
set place_density 0.7

# Clock tree
# A leaf drives at most eight register clock pins, about 40 fF with its
# wire, which the smallest buffers carry within the slew limit. The tree of
# 1.2 drove its leaves with drive-4 buffers. The register pins' internal
# power hardly grows up to 0.3 ns of slew, so the tree aims at 0.18 ns at
# the slow corner instead of the libraries' pace.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_leaf_buffer sg13g2_buf_2
set clock_max_slew 0.18

# Power recovery
# At 7.5 ns the netlist has slack that the repairs bought with larger cells.
# Cells are sized down until setup slack reaches the floor of each stage.
# In the grade's layouts the routed slack read by the flow was 0.076 to
# 0.218 ns below sign-off's, and global route within 0.07 ns of routing.
set power_recovery 100
set power_setup_floor {cts 0.2 global_route 0.05}
