# Tap arrangement of the derivative: bands with each tap's products

# Synthesis keeps the complex multipliers whole beside the taps' updates
# (T3_KEEP_bands_products), so that each tap's product joins its update and
# error copies in the tap's band for global placement.
dict lappend optimization_hook global_place flow/tap_regions.tcl
dict lappend optimization_hook detail_place flow/tap_regions_clear.tcl
set tap_region_count 3
set tap_region_span {10.08 600.0 165.0 1202.04}
set tap_region_members {update error_copies products}
