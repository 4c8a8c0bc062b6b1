# Port partition swc_port: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size 16,000 cells; ceiling twice that
cells = 32000

# Static IR drop: 1.0% of the 3% budget inside the partition
[limits]
ir_drop_pct = 1.0

# Signals on Metal1 to Metal5, supplies on TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks; receive at 78.125 MHz plus 100 ppm
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = ["rx_clk", "tx_clk"]
modes = ["func"]
period_ns = 12.798
uncertainty_ns = [0.05, 0.384]

# Scan shift: one 25 MHz test clock on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
