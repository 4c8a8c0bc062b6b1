# Port partition, scan shift mode
source /opt/signoff/sdc.tcl

# Look up ports, failing on a pattern that matches none
proc partition_ports {args} {
  set found {}
  foreach pattern $args {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} {
      error "swc_port.shift.sdc: no port matches '$pattern'"
    }
    lappend found {*}$matched
  }
  return $found
}

# One test clock on every clock pin
create_clock -name test_clk -period 40.0 [partition_ports core_clk rx_clk tx_clk]
set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift with the reset synchronizers passing the reset pins through
set_case_analysis 1 [partition_ports scan_en test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Every port against the tester
set tester [at_mean_arrival test_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 18.0 $inputs
set_input_delay {*}$tester -min 0.8 $inputs
set_output_delay {*}$tester -max 18.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]

# Every scan flip-flop takes SCD in shift, but the kit's hold check at D
# carries no condition on SCE. D is not sampled in this mode, so that check
# is dropped between registers; ports keep theirs.
# The synthesized netlist has no scan flip-flops yet.
set scan_data [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*"] -filter "lib_pin_name == D"]
if {[llength $scan_data]} {
  set_false_path -hold -from [all_registers] -to $scan_data
}
