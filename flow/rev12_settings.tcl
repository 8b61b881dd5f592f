# Revision 1.2 laid out anew: settings read after the grade's

# Reset chain depth
# Fanout repair can string the main reset into a chain of buffers. In one
# layout of 1.2 it ran 60 deep to the table read registers and missed the
# shift-mode reset bound by 0.43 ns at sign-off, where the grade's layout
# stopped at 29 (run r35). Any chain is cut back to 30 stages after the tree.
set reset_depth_limit 30
set reset_chain_buffer sg13g2_buf_16
dict lappend optimization_hook cts flow/reset_chain.tcl
