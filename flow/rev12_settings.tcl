# Revision 1.2 laid out anew: settings read after the grade's

# Reset chain depth
# In this layout fanout repair strung the main reset into a chain 60 buffers
# deep to the table read registers, which missed the shift-mode reset bound
# by 0.43 ns at sign-off, where the grade's layout of the same netlist stops
# at 29. The chain is cut back to the grade's depth after the tree is built.
set reset_depth_limit 30
set reset_chain_buffer sg13g2_buf_16
dict lappend optimization_hook cts flow/reset_chain.tcl
