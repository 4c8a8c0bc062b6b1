# ECO round on the routed top: antennas and filler

source $::env(SCRIPTS_DIR)/load.tcl

# Take up the antenna loop from its last saved round. Each round routes the
# whole top again for up to an hour, and a stopped loop would lose them all.
source [file join [file dirname [info script]] eco_resume.tcl]
set rounds [eco_take_up 6_0_eco_route.odb 6_0_eco_antenna.odb 6_0_eco_antenna.rounds 6_0_eco_route.sdc]
if {$rounds > 0} {
  puts "eco: antenna loop taken up after round $rounds"
}
set_propagated_clock [all_clocks]

# Repair antennas on the routed wires and route the repaired nets again
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_antenna_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -or_seed $::env(OR_SEED) -verbose 1]
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
  eco_save 6_0_eco_antenna.odb 6_0_eco_antenna.rounds $rounds
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
if {$antenna_nets != 0} {
  utl::error FLW 931 "eco: $antenna_nets nets break the antenna rule after $rounds rounds of repair"
}
if {![design_is_routed]} {
  utl::error FLW 932 "eco: the design has unrouted nets"
}
puts "eco: antennas clean after $rounds rounds of repair"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_0_eco_route.sdc $::env(RESULTS_DIR)/6_final.sdc
