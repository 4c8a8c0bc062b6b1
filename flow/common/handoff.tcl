# Hand-off views of a signed-off block
#
# One corner and one mode are loaded in each session. With several corners,
# write_timing_model gives the fast view the slow delays, which hides hold
# misses at the chip level.

fconfigure stdout -buffering line

set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set folder $::env(HANDOFF_DIR)
set database $::env(HANDOFF_ODB)
set parasitics [file join $::env(HANDOFF_PARASITICS) $corner_name.spef]
set constraints [file join $::env(PROJECT_DIR) constraints $design.$mode.sdc]

# Stop on a missing input
foreach file [list $database $parasitics $constraints] {
  if {![file exists $file]} {
    puts "handoff: FAIL, $file is missing"
    exit 1
  }
}
file mkdir $folder
puts "handoff: $design, mode $mode, corner $corner_name"

# Load the signed-off layout at this corner
read_db $database
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_spef $parasitics

# Read the constraints as sign-off does. The port budgets count from the
# mean register arrival, which the SDC measures on the built tree, so the
# wires are read first. A load set by the SDC is timed only once the wires
# are read again.
set ::clock_tree_built 1
read_sdc $constraints
read_spef $parasitics
set_propagated_clock [all_clocks]

# Stop on a driver with only part of its wires, the sign of an extraction
# of another layout
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  puts -nonewline $annotation
  puts "handoff: FAIL, $parasitics does not annotate every driver of $database"
  exit 1
}

# Write the constraints as read, once, from the slow corner
if {$corner eq "slow"} {
  set sdc [file join $folder $design.$mode.sdc]
  write_sdc -no_timestamp $sdc
  puts "handoff: wrote $sdc"
}

# The timing model and abstract describe the functional mode only
if {$mode ne "func"} {
  exit 0
}

# Drop the port drivers, which write_timing_model would add to every arc,
# and the source latency, which the chip's tree will give
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

set lib [file join $folder ${design}_$corner_name.lib]
write_timing_model -library_name ${design}_$corner_name $lib
puts "handoff: wrote $lib"

if {$corner eq "slow"} {
  set lef [file join $folder $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  puts "handoff: wrote $lef"
}
