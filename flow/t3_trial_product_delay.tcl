# Trial of the derivative: later clock at the product registers

# A delay cell ahead of the products' clock gate makes the product registers
# capture later, which the products' stage can use and the rounding and sum
# stages after it can spare.
set clock_delays {u_canc.u_prod_gate.u_cell/CLK sg13g2_dlygate4sd1_1}
dict lappend optimization_hook cts flow/clock_delays.tcl
