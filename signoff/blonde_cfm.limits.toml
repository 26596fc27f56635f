# Blonde-CFM sign-off limits
kind = "block"
kit = "ihp-sg13g2"

# Ceiling, twice the 32,000-cell estimate
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# Scan shift at 25 MHz, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Every port in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Fetch stream, distant source
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
load_ff = 50

# Waveform engine, adjacent
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# Register port
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Every port in shift, against the tester's clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Throughput, cycles per 1,872-column stripe in the sustained workload
[[goal]]
figure = "bench_stripe_cycles"
max = 1900

# Input column to the top lane's subpixel
[[goal]]
figure = "bench_latency_cycles"
max = 16

# Outline at RTL freeze, the bounding box of the L that 46% utilization gave
[[goal]]
figure = "die_area_um2"
max = 3830000
