# xpic_cru timing views

source flow/settings.tcl

# Read the final design at the named corners
set corner_libs [list \
  slow_1p08V_125C $slow_libs \
  typ_1p20V_25C [string map {slow_1p08V_125C typ_1p20V_25C} $slow_libs] \
  fast_1p32V_m40C $fast_libs]
set corners $::env(CORNERS)
read_db $::env(INPUT_DB)
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Read the sign-off extraction of the corner
read_spef $::env(SPEF_FILE)

# Time the built clock trees
set ::clock_tree_built 1

if {[info exists ::env(OUTPUT_SDC)]} {
  # Write the constraints as one flat file
  # The port budgets count from the register nearest the mean clock arrival,
  # which is chosen here over all corners at once.
  read_sdc $::env(SDC_FILE)
  write_sdc $::env(OUTPUT_SDC)

  # Leave the drivers' library to the session that reads the file
  # With several corners loaded, the writer names the slow library on every
  # driver. A fast session could then not read the file, and one with several
  # corners would drive the fast corner's inputs with slow cells.
  set file [open $::env(OUTPUT_SDC)]
  set text [read $file]
  close $file
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set file [open $::env(OUTPUT_SDC) w]
  puts -nonewline $file $text
  close $file
} else {
  # Read the constraints without their input drivers
  # A timing model can count the driver of the clock port into every arc, and
  # the chip's own cells drive the pins.
  if {[llength $corners] != 1} {
    error "views: a timing model takes exactly one corner, not $corners"
  }
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(SDC_FILE)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  # Write the block as one Liberty cell of this corner
  write_timing_model -library_name ${design}_$corners $::env(OUTPUT_LIB)
}
