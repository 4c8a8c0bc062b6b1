# Port partition, functional mode
source /opt/signoff/sdc.tcl

# Look up ports, failing on a pattern that matches none
proc partition_ports {args} {
  set found {}
  foreach pattern $args {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} {
      error "swc_port.func.sdc: no port matches '$pattern'"
    }
    lappend found {*}$matched
  }
  return $found
}

# Drop excluded ports from a list
proc without_ports {ports excluded} {
  set names [lmap port $excluded {get_full_name $port}]
  set kept {}
  foreach port $ports {
    if {[get_full_name $port] ni $names} {
      lappend kept $port
    }
  }
  return $kept
}

# Clocks
create_clock -name core_clk -period 8.51 [partition_ports core_clk]
create_clock -name rx_clk -period 12.798 [partition_ports rx_clk]
create_clock -name tx_clk -period 12.798 [partition_ports tx_clk]

set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
set_clock_uncertainty -setup 0.384 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk rx_clk tx_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan and test controls are tied low in functional operation
set_case_analysis 0 [partition_ports scan_en test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port groups
set clock_inputs [partition_ports core_clk rx_clk tx_clk]
set reset_inputs [partition_ports rx_rst_n tx_rst_n]
set test_inputs [partition_ports scan_en test_mode]
set pcs_inputs [partition_ports pcs_rx_d* pcs_rx_c*]
set pcs_outputs [partition_ports pcs_tx_d* pcs_tx_c*]
set core_reset [partition_ports core_rst_n]
set scan_inputs [partition_ports scan_in*]
set scan_outputs [partition_ports scan_out*]
set core_inputs [without_ports [all_inputs] [concat $clock_inputs $reset_inputs $core_reset $test_inputs $pcs_inputs $scan_inputs]]
set core_outputs [without_ports [all_outputs] [concat $pcs_outputs $scan_outputs]]

# Core buses, registered on both sides of the pin
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 5.5 $core_inputs
set_input_delay {*}$core -min 0.1 $core_inputs
set_output_delay {*}$core -max 5.5 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# The top drives the core reset from a register beside the partition's pin,
# which leaves the reset tree inside the partition 4.75 ns
set_input_delay {*}$core -max 3.5 $core_reset
set_input_delay {*}$core -min 0.1 $core_reset

# PCS receive and transmit
set receive [at_mean_arrival rx_clk]
set_input_delay {*}$receive -max 6.1 $pcs_inputs
set_input_delay {*}$receive -min 0.9 $pcs_inputs

set transmit [at_mean_arrival tx_clk]
set_output_delay {*}$transmit -max 6.1 $pcs_outputs
set_output_delay {*}$transmit -min -0.6 $pcs_outputs

# The receive and transmit resets assert at any time and are released
# through reset synchronizers, so their wires are bounded to one line clock
# period and have no hold check.
set_max_delay 12.798 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The scan ports carry nothing with scan_en held at 0, but the scan
# multiplexers still pass their paths to flip-flops of every clock. Bound
# them to one core period, like asynchronous ports, without a hold check.
set_max_delay 8.51 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 8.51 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# The receive FIFO's words, write pointer and reset handshake cross into
# core_clk, and its read pointer and handshake cross back. Pointers and
# handshakes pass two-flop synchronizers, so each crossing is bounded to one
# period of its source clock and has no hold check.
set_max_delay 12.798 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# The transmit FIFO crosses into tx_clk and back the same way
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay 12.798 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
