# Congestion of the placed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# Route once without the long overflow repair, for a map of the channels
global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file [file join $::env(REPORTS_DIR) 3_place_congestion.rpt]
