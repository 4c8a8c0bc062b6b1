# Top constraints shared by the flow and the functional mode

# Core and AHB clocks from one PLL, rising edges aligned
create_clock -name core_clk -period 8.51 [get_ports core_clk]
create_clock -name hclk -period 17.02 -waveform {0 8.51} [get_ports hclk]
set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
set_clock_uncertainty -setup 0.511 [get_clocks hclk]

# PCS clocks, asynchronous to the core and to each other
foreach port {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  create_clock -name $port -period 12.798 [get_ports $port]
}
set_clock_uncertainty -setup 0.384 [get_clocks {rx_clk* tx_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The kit's fanout limit, also on nets that a partition or an SRAM drives,
# whose views carry no limit of their own
set_max_fanout 8 [current_design]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# PCS receive of each port
for {set port 0} {$port < 4} {incr port} {
  set outside [at_mean_arrival rx_clk$port]
  set inputs [get_ports [list pcs${port}_rx_d* pcs${port}_rx_c*]]
  set_input_delay {*}$outside -max 5.8 $inputs
  set_input_delay {*}$outside -min 1.0 $inputs
}

# PCS transmit of all ports
set outside [at_mean_arrival tx_clk]
set outputs [get_ports {pcs*_tx_d* pcs*_tx_c*}]
set_output_delay {*}$outside -max 5.8 $outputs
set_output_delay {*}$outside -min -0.5 $outputs

# AHB, with hresetn timed like the other inputs for recovery and removal
set outside [at_mean_arrival hclk]
set inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set_input_delay {*}$outside -max 11.1 $inputs
set_input_delay {*}$outside -min 0.8 $inputs
set outputs [get_ports {hreadyout hresp hrdata* irq}]
set_output_delay {*}$outside -max 11.1 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Scan data, idle in functional mode but still wired to the chains
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4.25 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.8 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.25 [get_ports scan_out*]
set_output_delay {*}$outside -min -0.5 [get_ports scan_out*]

# Asynchronous resets each enter a synchronizer. Bound their delay to one
# core period and drop the hold check, which a synchronizer does not need.
set resets [get_ports {core_rst_n pcs*_rx_rst_n tx_rst_n}]
set_max_delay -ignore_clock_latency 8.51 -from $resets
# No hold requirement on an asynchronous reset
set_false_path -hold -from $resets

# The partitions' scan chains begin in the receive domain, so a scan input
# reaches a partition register of a PCS clock. Scan data is idle in
# functional mode, so bound each of these crossings to one line clock period
# and drop its hold check. The input delay counts from the mean core register
# arrival, about 4.5 ns at the slow corner, so one core period would not hold
# the port delay and the wire.
set_max_delay -ignore_clock_latency 12.798 -from [get_ports scan_in*] -to [get_clocks {rx_clk* tx_clk}]
# No hold requirement on idle scan data into a PCS domain
set_false_path -hold -from [get_ports scan_in*] -to [get_clocks {rx_clk* tx_clk}]
