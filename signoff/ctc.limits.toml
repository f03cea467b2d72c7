# Pingyao-CTC sign-off limits, from the specification's targets

kind = "block"
kit  = "ihp-sg13g2"

# Size: estimated at 31,000 cells at a refresh width of 64 and held at
# twice that; the first synthesis counted 42,565 without buffers
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.695

# Clocks in functional mode
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk_host"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.26]

# Clocks in scan shift, 25 MHz on both clock pins
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# Host AXI4 slave
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.5]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Cycle-start output
[[timing.port]]
name      = "cycle_start"
modes     = ["func"]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_2"
load_ff   = 20

# MAC interfaces: receive and transmit streams, time inputs and outputs
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.9]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Refresh of 64 stations and 8 KB from full port buffers, at a refresh width of 64
[[goal]]
figure = "bench_refresh_cycles"
max    = 1400

# Outline at RTL freeze: 3:2, 46% starting utilization of cells and macros
# (die 2,340.96 x 1,561.14 um)
[[goal]]
figure = "die_area_um2"
max    = 3655000
