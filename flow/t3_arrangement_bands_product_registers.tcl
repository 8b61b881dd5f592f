# Tap arrangement of the derivative: bands with the product registers

# The adopted bands for global placement, which also hold each tap's first
# product registers (prod_*). Synthesis merges the rest of the products'
# logic into the canceller, so it follows its nets.
dict lappend optimization_hook global_place flow/tap_regions.tcl
dict lappend optimization_hook detail_place flow/tap_regions_clear.tcl
set tap_region_count 3
set tap_region_span {10.08 600.0 165.0 1202.04}
set tap_region_members {update error_copies product_registers}
