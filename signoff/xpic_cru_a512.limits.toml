# Rubavu-CRU specification limits for the long-reach derivative xpic_cru_a512

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the planned 33,000. The size ratio of
# 1.0 makes the setting itself the ceiling.
cells = 66000

[limits]
ir_drop_pct = 3
size_ratio = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Power at full traffic: the workload run's throughput window, edges 11,560
# to 15,656 at 7.5 ns, in the functional mode at the typical corner.
[power]
workload = "test=workload"
from_ns = 86700
to_ns = 117420
mode = "func"
corner = "typ_1p20V_25C"

# Clocks by mode. The shift entry comes last so that functional periods bind first.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Drive and load at every port, in every mode.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10.0

# Functional port budgets by interface.
[[timing.port]]
name = ["main_*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["cross_*"]
modes = ["func"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["bist_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]

# Scan ports in both modes. Scan outputs are held low outside test mode.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan shift: every other timed port.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Sustained throughput and fixed latency, from the workload run.
[[goal]]
figure = "bench_symbols_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
min = 160
max = 160

# The outline of 1.0, 1,579.20 x 1,062.18 um, so that the derivative takes
# revision 1.2's slot in the chip.
[[goal]]
figure = "die_area_um2"
max = 1677400
