# Layout settings of the 150 MHz grade, read after the block's

# Placement
# The 1.1 grid of spare groups goes in before detailed placement, so that
# metal-only changes stay possible. Its settings and procedure are those of
# the 1.1 ECO, read ahead of this file.
set place_spares 1
