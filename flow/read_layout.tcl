# xpic_cru layout from a DEF

# Read the kit's and the memories' abstracts and a DEF
proc read_layout {def_file} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_def $def_file
}
