# Waialeale-IRC sign-off limits, from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Twice the 33,000-cell estimate, so that synthesis settings can move the count
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Crossings and asynchronous inputs are bounded by one core period
max_delay_ns = 8.333

# Clocks, functional mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
uncertainty_ns = [0.05, 0.25]

# Clocks, scan shift at 25 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# Ports, functional mode
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name     = ["ts_strobe"]
modes    = ["func"]
input_ns = [0.0, 4.6]

[[timing.port]]
name      = ["llr_*"]
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Ports, scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Throughput: one burst in 11,000 core cycles
[[goal]]
figure = "bench_max_burst_cycles"
max    = 11000

# Latency: carrier c's last LLR within (c+1) x 11,000 cycles of the timeslot's final sample
[[goal]]
figure = "bench_min_deadline_slack_cycles"
min    = 0

# Outline: the base revision's die at 50% utilization, from the routed
# standard-cell and SRAM area of the frozen RTL (2.487 mm2), 1.6 to 1
[[goal]]
figure = "die_area_um2"
max    = 5100000
