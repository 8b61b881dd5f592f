# Layout settings of the low-power build, read after the grade's

# Placement
# Without timing weights the placer keeps every net short, and places fewer
# repair buffers; at 7.5 ns the paths that the weights served have slack. A
# denser placement shortens the nets further. At 0.55 the cells spread over
# the whole core.
set place_timing_driven 0
set place_density 0.7

# Clock tree
# Drive-1 buffers drive the leaves, with the tree aimed at 0.24 ns of slew at
# the register pins at the slow corner, which gives at most 0.15 ns at the
# typical corner. The register pins' internal power hardly grows up to
# 0.3 ns of slew. The tree of 1.2 drove its leaves with drive-4 buffers.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_leaf_buffer sg13g2_buf_1
set clock_max_slew 0.24

# Power recovery
# At 7.5 ns the netlist has slack that the repairs bought with larger cells.
# Cells are sized down until setup slack reaches the floor of each stage.
# In the grade's layouts the routed slack read by the flow was 0.076 to
# 0.218 ns below sign-off's, and global route within 0.07 ns of routing.
set power_recovery 100
set power_setup_floor {cts 0.2 global_route 0.05}
