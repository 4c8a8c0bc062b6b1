# ECO round on the routed top: detailed route

source $::env(SCRIPTS_DIR)/load.tcl

# Take up the route from its last saved chunk. On the rebuilt top a
# round's route ran for hours (run T15), and a stopped build lost it all.
source [file join [file dirname [info script]] eco_resume.tcl]
set chunks [eco_take_up 6_0_eco_grt.odb 6_0_eco_partial.odb 6_0_eco_partial.chunks 6_0_eco_grt.sdc]
if {$chunks > 0} {
  puts "eco: route taken up after chunk $chunks"
}

# Count the violations in the router's report
proc eco_route_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 934 "eco: the router wrote no report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Route in chunks of iterations and save the database after each. Each
# chunk starts the router's schedule again, and its first iteration lists
# every marker of the loaded database twice.
set chunk_iterations $::env(ECO_ROUTE_ITERATIONS)
set max_chunks $::env(ECO_ROUTE_CHUNKS)
set report $::env(REPORTS_DIR)/eco_route_drc.rpt
set previous -1
while {1} {
  file delete -force $report
  detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log \
    -or_seed $::env(OR_SEED) -droute_end_iter $chunk_iterations -verbose 1
  incr chunks
  set violations [eco_route_violations $report]
  puts "eco: $violations violations after route chunk $chunks"
  eco_save 6_0_eco_partial.odb 6_0_eco_partial.chunks $chunks
  if {$violations == 0} break
  if {$chunks >= $max_chunks || ($previous >= 0 && $violations >= $previous)} break
  set previous $violations
}

# Leave a few markers that the router cannot mend to sign-off's routing
# check. On the rebuilt base these are a clock net's non-default spacing
# to a supply rail (run T15).
if {$violations > 20} {
  utl::error FLW 935 "eco: $violations violations left after $chunks route chunks"
}
if {$violations > 0} {
  utl::warn FLW 936 "eco: $violations violations left after $chunks route chunks, see $report"
}
if {![design_is_routed]} {
  utl::error FLW 932 "eco: the design has unrouted nets"
}

# Save the routed result for the antenna loop, which runs in a session of
# its own: repair_antennas crashed in the routing session (run T9)
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_route.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_grt.sdc $::env(RESULTS_DIR)/6_0_eco_route.sdc
