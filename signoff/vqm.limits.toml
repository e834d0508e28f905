# Vigevano-QM sign-off limits, from the requirements (Targets)
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 90 MHz; setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.334]

# Register port clock, 25 MHz, asynchronous to the core
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift, 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Parser bus, west edge
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Egress bus, east edge
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# MAC credits and time of day
[[timing.port]]
name = ["credit_*", "tod_*"]
modes = ["func"]
input_ns = [0.0, 4.4]

# Register port, against reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Every port, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput: line rate on all ports at every frame size
[[goal]]
figure = "bench_line_rate_pct"
min = 100.0

# Latency from a frame's last beat in to its first beat out, queue empty and gate open
[[goal]]
figure = "bench_latency_cycles"
max = 8

# Outline at RTL freeze: 1.3:1 at 53% starting utilization, with the
# 400 x 400 um PLL keep-out at the southeast corner (die 2,595.36 x 1,999.62 um)
[[goal]]
figure = "die_area_um2"
max = 5190000
