# Clock delays at named clock pins

# Put the named cells, in order, between the built tree and each pin, before
# timing repair, so that the registers behind the pin capture later.
foreach {pin cells} $clock_delays {
  set name [regsub -all {[^A-Za-z0-9]+} $pin _]
  set index 0
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
      -buffer_name clock_delay_${name}_$index -net_name clock_delay_${name}_$index
    incr index
  }
  puts "clock delay: $cells ahead of $pin"
}
estimate_parasitics -placement
