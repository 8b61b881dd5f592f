# Data slew target of the repairs

# The cells' own limit is 2.5 ns at the slow corner, so repair left slews of
# up to 1.6 ns on long data nets, such as the register file's read
# multiplexer. A design-wide limit makes it buffer or upsize those drivers.
set_max_transition $data_max_slew [current_design]
puts "data slew: repairs aim at $data_max_slew ns"
