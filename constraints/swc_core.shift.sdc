# Top constraints, scan shift mode

# One 25 MHz test clock drives every clock pin
foreach port {core_clk hclk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  create_clock -name $port -period 40.0 [get_ports $port]
}
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift through the chains
set_case_analysis 1 [get_ports scan_en]
# Pass every reset from its pin and force the clock gates on
set_case_analysis 1 [get_ports test_mode]
# Hold every reset inactive, since an asserted reset clears the chains.
# With the synchronizers bypassed, the reset pins would otherwise reach the
# partitions' registers as data of the 40 ns test clock.
set_case_analysis 1 [get_ports {core_rst_n hresetn tx_rst_n pcs*_rx_rst_n}]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# Time every port against the clock of its domain
proc shift_ports {clock inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max 18.0 [get_ports $inputs]
    set_input_delay {*}$outside -min 0.8 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max 18.0 [get_ports $outputs]
    set_output_delay {*}$outside -min -0.5 [get_ports $outputs]
  }
}

for {set port 0} {$port < 4} {incr port} {
  shift_ports rx_clk$port [list pcs${port}_rx_d* pcs${port}_rx_c* pcs${port}_rx_rst_n] {}
}
shift_ports tx_clk tx_rst_n {pcs*_tx_d* pcs*_tx_c*}
shift_ports hclk {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*} {hreadyout hresp hrdata* irq}
shift_ports core_clk {core_rst_n scan_en test_mode scan_in*} scan_out*

# Every scan flip-flop takes SCD in shift, but the kit's hold check at D
# carries no condition on SCE. D is not sampled in this mode, so that check
# is dropped between registers; ports keep theirs.
# The synthesized netlist has no scan flip-flops yet. The search is
# hierarchical, so that a flat session with the partitions' netlists finds
# theirs too.
set scan_data [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*"] -filter "lib_pin_name == D"]
if {[llength $scan_data]} {
  set_false_path -hold -from [all_registers] -to $scan_data
}
