# Trial of the long-reach derivative: the buffer's clock pins on the balanced tree

# Without the leaf of its own, the read path shows what the offset buys.
dict set optimization_hook cts [lsearch -all -inline -not [dict get $optimization_hook cts] flow/early_memory_clock.tcl]
