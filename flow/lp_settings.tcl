# Layout settings of the low-power build, read after the grade's

# Clock tree
# A leaf drives at most eight register clock pins, about 40 fF with its
# wire, which the smallest buffers carry within the slew limit. The tree of
# 1.2 drove its leaves with drive-4 buffers.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_leaf_buffer sg13g2_buf_2

# Power recovery
# At 7.5 ns the netlist has slack that the repairs bought with larger cells.
# Cells are sized down until setup slack reaches the floor of each stage.
set power_recovery 100
set power_setup_floor {cts 0.2 global_route 0.05}
