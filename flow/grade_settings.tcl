# Layout settings of the 150 MHz grade, read after the block's

# Placement
# The 1.1 grid of spare groups goes in before detailed placement, so that
# metal-only changes stay possible. Its settings and procedure are those of
# the 1.1 ECO, read ahead of this file.
set place_spares 1

# Read registers
# A read costs about 5.6 ns of the 6.667 ns period at the slow corner, so
# every register on a memory read pin is held in front of its pin before
# global placement. The procedure is read ahead of this file.
set read_register_ports {A_DOUT B_DOUT}

# Clock tree and repair
# Hold into the memories came out 0.04 to 0.05 ns below the flow's margin in
# sign-off's extraction, so their clock pins are repaired against 0.1 ns of
# hold uncertainty instead of 0.05.
set memory_hold_uncertainty 0.1

# With the read registers held, timing repair after the clock tree moved the
# first reg_rst_n synchronizer stage onto the port net, ahead of its buffer,
# so the port nets are kept out of the repairs.
set keep_port_nets 1
