# Tap arrangement of the derivative: bands for global placement

# Each tap's update and error copies are held in a band of the
# west third for global placement only, tap 0 above the alignment buffer,
# whose read word feeds its product.
dict lappend optimization_hook global_place flow/tap_regions.tcl
dict lappend optimization_hook detail_place flow/tap_regions_clear.tcl
set tap_region_count 3
set tap_region_span {10.08 600.0 165.0 1202.04}
