# Faujasite-LIC sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# Planned 105,000 cells; synthesis settings alone move the count by half
cells = 210000

[limits]
# 2 % per rail at 1.25 times the worse workload's power; static drop is linear in current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "shift", "capture"]
period_ns = 7.75

# Register port clock, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0

# Scan group clocks, 32.256 MHz each
[[timing.clock]]
name = ["group_clk*"]
modes = ["shift", "capture"]
period_ns = 31.0

# Uncertainty for every clock: hold, setup
[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture"]
uncertainty_ns = [0.05, 0.23]

# Pixel input
[[timing.port]]
name = ["pix_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.1]

# Coded output, 65 % of the period outside
[[timing.port]]
name = ["out_data", "out_valid"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 5.04]

[[timing.port]]
name = ["out_ready"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 5.04]

# Register port on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every other port, and the register port in the test modes
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained line period, 12 x 2,048 / LANES cycles: the block is built at
# LANES = 2 after trial synthesis (10.5 kHz)
[[goal]]
figure = "bench_line_cycles"
max = 12288

# Outline: 62 % utilization in a 1.4:1 die at RTL freeze. Release 2.1 came to
# 3,170 x 2,264.285 um; the bound leaves room to size the outline again for the
# repaired RTL at the same utilization.
[[goal]]
figure = "die_area_um2"
max = 7620000

# Func power of the sustained workload with the datapath registers clock-gated.
# Without gating the block drew 269.1 mW (run signoff-8), three quarters of it
# in flops and the clock tree.
[[goal]]
figure = "power_mw"
max = 200
