# Switching core top swc_core: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic 15,000 cells; ceiling twice that
cells = 30000

# Static IR drop: 2.0% of the 3% budget at the top
[limits]
ir_drop_pct = 2.0

# Signals up to TopMetal1, supplies on TopMetal2
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Functional clocks; receive and transmit at 78.125 MHz plus 100 ppm
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.511]

[[timing.clock]]
name = ["rx_clk*", "tx_clk"]
modes = ["func"]
period_ns = 12.798
uncertainty_ns = [0.05, 0.384]

# Scan shift: one 25 MHz test clock on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PCS receive: 45% of the period outside, 1.0 ns hold
[[timing.port]]
name = ["pcs*_rx_d", "pcs*_rx_c"]
modes = ["func"]
input_ns = [1.0, 5.8]
against = "mean"

# PCS transmit: 5.8 ns outside, 0.5 ns hold at the receiver
[[timing.port]]
name = ["pcs*_tx_d", "pcs*_tx_c"]
modes = ["func"]
output_ns = [-0.5, 5.8]
against = "mean"

# AHB inputs and the AHB reset: 65% of the hclk period across the fabric, held 0.8 ns
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hready", "hwdata"]
modes = ["func"]
input_ns = [0.8, 11.1]
against = "mean"

# AHB outputs and interrupt: 65% of the hclk period
[[timing.port]]
name = ["hreadyout", "hresp", "hrdata", "irq"]
modes = ["func"]
output_ns = [0.0, 11.1]
against = "mean"

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.8, 18.0]
output_ns = [-0.5, 18.0]
against = "mean"

# Drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

# Line rate on all four ports in the sustained workload
[[goal]]
figure = "bench_line_rate_pct"
min = 100.0
