# xpic_cru revision 1.2 layout check and database

source flow/settings.tcl
source flow/read_layout.tcl

# Read the spliced layout
read_layout $::env(INPUT_DEF)

# Check the rows, the antennas and the rules on the whole layout
check_placement -verbose
check_antennas
detailed_route -check_only -output_drc $::env(DRC_REPORT) -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -verbose 1
write_db $::env(OUTPUT_DB)
