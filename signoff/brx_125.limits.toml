# Burst receiver block, 125 MHz grade: the same block and interfaces at a shorter functional period.
# One flat level, one clock (clk_core), two modes (func, scan shift).

kind = "block"
kit = "ihp-sg13g2"

# Planned size about 31,000 cells; the bar is twice that, since synthesis settings alone move the count by half.
cells = 62000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clock: 125 MHz at the slow corner
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

# Scan shift: 25 MHz on the same pin, as in the 100 MHz grade
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Sample input interface (south edge), both directions
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 15

# Decoded output interface (north edge), both directions
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 15

# Command through-bus: far neighbours on both sides
[[timing.port]]
name = ["cmd_in_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["cmd_out_*"]
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 25

# Clock, reset and test pins in functional mode: drive and load only
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 15

# Scan shift: a quarter of the shift period on every port that has a path
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

# Detect-decode loop: a 1,024-symbol burst with four iterations, three correlator lanes,
# at most 20,000 cycles as in the 100 MHz grade, so 160 us or 6,250 bursts/s at 125 MHz.
# The workload run prints 'FIGURE burst_cycles N'.
[[goal]]
figure = "bench_burst_cycles"
max = 20000

# Outline of the block, as in the 100 MHz grade.
[[goal]]
figure = "die_area_um2"
max = 3557400
