# Tap arrangement of the derivative: bands kept through the clock tree

# The adopted bands, each tap's update and error copies in the west third,
# stay in force through detailed placement and the clock tree and are
# dropped before global route. Every cell outside a band, the tree's buffers
# and the repairs' included, is kept out of the west third until then.
dict lappend optimization_hook global_place flow/tap_regions.tcl
dict lappend optimization_hook global_route flow/tap_regions_clear.tcl
set tap_region_count 3
set tap_region_span {10.08 600.0 165.0 1202.04}
