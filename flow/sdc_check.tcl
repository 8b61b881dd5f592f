# xpic_cru flat constraints read-back

source flow/settings.tcl

# Read the hand-off netlist at one corner
set corner $::env(CORNER)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_verilog $::env(INPUT_NETLIST)
link_design $design

# Read the flat constraints as the chip's timer would
read_sdc $::env(SDC_FILE)

# Check the constraints
puts "\n== Constraint checks"
check_setup -verbose
puts [format "sdc: %s read at the %s corner, %d clocks, worst setup slack %.3f ns with ideal wires" \
  [file tail $::env(SDC_FILE)] $corner [llength [all_clocks]] [worst_slack -max]]
