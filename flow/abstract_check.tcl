# xpic_cru abstract read-back

source flow/settings.tcl

# Read the kit's technology and the block's abstract into a fresh session
read_lef $tech_lef
read_lef $::env(INPUT_LEF)
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  error "abstract: $::env(INPUT_LEF) holds no macro $design"
}

# List the macro, its pins with their ports and shapes, and its obstructions
# Coordinates are in database units of the technology.
proc box_line {box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    set name via
  } else {
    set name [$layer getName]
  }
  return [format "%s %d %d %d %d" $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set lines {}
lassign [$master getOrigin] origin_x origin_y
lappend lines [format "macro %s class %s units %d origin %d %d size %d %d" $design [$master getType] \
  [[$db getTech] getDbUnitsPerMicron] $origin_x $origin_y [$master getWidth] [$master getHeight]]
set shapes 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set ports [$mterm getMPins]
  lappend lines [format "pin %s use %s direction %s ports %d" $name [$mterm getSigType] [$mterm getIoType] \
    [llength $ports]]
  set index 0
  foreach port $ports {
    foreach box [$port getGeometry] {
      lappend lines "shape $name $index [box_line $box]"
      incr shapes
    }
    incr index
  }
}
set obstructions [$master getObstructions]
foreach box $obstructions {
  lappend lines "obstruction [box_line $box]"
}
lappend lines [format "end pins %d shapes %d obstructions %d" [llength [$master getMTerms]] $shapes \
  [llength $obstructions]]

# Write the listing
set file [open $::env(OUTPUT_LISTING) w]
puts $file [join $lines \n]
close $file
puts "abstract: [lindex $lines end]"
