# Timing of the top after a global route, before and after repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

proc grt_timing_report {label} {
  puts "grt_timing: $label"
  foreach corner {slow fast} {
    puts "grt_timing: $label, worst hold at the $corner corner"
    report_checks -corner $corner -path_delay min -group_path_count 2 -format full_clock_expanded \
      -digits 3 -fields {slew cap fanout}
  }
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_worst_slack -max -digits 3
}

# Route the tree's database globally as the flow does
source_step_tcl PRE GLOBAL_ROUTE
pin_access
global_route -congestion_iterations 60
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
grt_timing_report "after global route"

# Repair slew and capacitance on the routed lengths
repair_design_helper
estimate_parasitics -global_routing
grt_timing_report "after repair_design"
