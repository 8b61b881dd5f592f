# xpic_cru layout picture

source flow/settings.tcl
source flow/read_layout.tcl

read_layout $::env(INPUT_DEF)

# Draw cells, memories, pins and the wires that show at this size
# The rails and the Metal5 straps would hide the cells, and the routed Metal3
# would hide the rest.
set options {}
foreach layer [dict get $picture_hidden_layers $::env(STAGE)] {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width [dict get $picture_width $::env(STAGE)] {*}$options \
  -display_option {Misc/Instances/Names false} \
  $::env(OUTPUT_PICTURE)
