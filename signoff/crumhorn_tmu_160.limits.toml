# the 160 MHz grade of crumhorn_tmu: every target of the 140 MHz block, at a core clock of 6.25 ns
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 32,000 cells, since synthesis settings alone move the count by half
cells = 64000

[timing]
max_delay_ns = 6.25

# core clock, 160 MHz grade: the derivative of the 140 MHz block on the same outline, pins and macros
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.21]

# scan shift, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# test access port, 20 MHz, asynchronous to clk
[[timing.clock]]
name = "tck"
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

# vector streams, north
[[timing.port]]
name = "vec_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# edges to the pin electronics, east
[[timing.port]]
name = "edge_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.2]

# status, south
[[timing.port]]
name = "status_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.6]

# match interface, west; the compare logic sits across the die
[[timing.port]]
name = "match_*"
modes = ["func", "mbist"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# test access port, relative to tck
[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 15.0]

# scan ports, relative to their clock
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# functional ports during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# 2% per rail at 1.25 times the power-virus power; static drop scales with current, so 1.6% at the virus's own power
[limits]
ir_drop_pct = 1.6

# TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# the power virus is the IR case
[power]
workload = "test=virus"

# four edges per cycle sustained, all eight domains active
[[goal]]
figure = "bench_edges_per_cycle"
min = 4.0

# a due marker reaches the outputs within 8 cycles
[[goal]]
figure = "bench_due_latency_cycles"
max = 8

# a match event restarts the domains within 4 cycles
[[goal]]
figure = "bench_restart_cycles"
max = 4

# outline at RTL freeze: 3:2, 53% starting utilization, die 2536.32 um x 1693.44 um
[[goal]]
figure = "die_area_um2"
max = 4295200
