# Dace-SPF: the specification's limits for the block dace_spf

kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the 31,000-cell estimate, since synthesis settings alone move the count by half
cells = 62000

[timing]

# functional clocks (115 MHz, 62.5 MHz, 125 MHz); setup uncertainty 3% of each period, hold 50 ps

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# scan shift: every flop on scan_clk (25 MHz)

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# every port: the neighbours' driver and load

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 30

# pixel port on pix_clk

[[timing.port]]
name = ["pix_valid", "pix_data*"]
modes = ["func"]
input_ns = [0.0, 6.4]
against = "mean"

[[timing.port]]
name = ["pix_ready"]
modes = ["func"]
output_ns = [0.0, 7.2]
against = "mean"

# spot port on tx_clk

[[timing.port]]
name = ["spot_valid", "spot_data*"]
modes = ["func"]
output_ns = [0.0, 3.6]
against = "mean"

[[timing.port]]
name = ["spot_ready"]
modes = ["func"]
input_ns = [0.0, 3.2]
against = "mean"

# scan chains on scan_clk: 30% of the period outside the block

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
against = "mean"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 12.0]
against = "mean"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# throughput: the link's 250 Mpixel/s sees no backpressure, and the flush ends within 1,100 core cycles

[[goal]]
figure = "bench_link_stall_cycles"
max = 0

[[goal]]
figure = "bench_flush_cycles"
max = 1100

# outline at RTL freeze: the 1.6:1 rectangle that 53% starting utilization gives the frozen design,
# 2,822.88 x 1,765.26 um; area recovered later may shrink it, nothing may grow it

[[goal]]
figure = "die_area_um2"
max = 4983200
