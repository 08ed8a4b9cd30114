# Pre-equalizer trainer: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size: the requirements give about 32,000 standard-cell instances
cells = 32000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Crossings between clk and apb_pclk, and the asynchronous resets
max_delay_ns = 7.14

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Ports in functional mode
[[timing.port]]
name = ["s_axis_bin_*"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["m_axis_coef_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
load_ff = 20.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["clk", "apb_pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_update_interval_cycles"
max = 400

[[goal]]
figure = "bench_update_latency_cycles"
max = 720

# Outline fixed at RTL freeze: 2160.48 x 1440.18 um (1.5:1) at the starting utilization of 56%
[[goal]]
figure = "die_area_um2"
max = 3111500
