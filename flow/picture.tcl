# xpic_cru layout picture

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# Draw cells, memories, pins and the TopMetal1 straps
# The rails and the memories' Metal5 straps would hide the cells at this size.
save_image -width 900 \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Misc/Instances/Names false} \
  $::env(OUTPUT_PICTURE)
