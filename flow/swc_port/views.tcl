# Partition views for the top
#
# One corner is loaded in each session: with several, write_timing_model
# gives the fast view the slow clock-to-output, which hides hold misses at
# the top.
set corner $::env(VIEW_CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "3_place"}]
set views [file join $::env(WORK_HOME) [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "views"}]]
file mkdir $views

read_db [file join $::env(RESULTS_DIR) $stage.odb]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Time a built tree, so that each arc carries the partition's own latency
set tree [expr {[string index $stage 0] >= 4}]
if {$tree} {
  set ::clock_tree_built 1
}
# Views time the functional mode, with scan held off
read_sdc $::env(PROJECT_DIR)/constraints/swc_port.func.sdc

# Drop the port drivers, which write_timing_model would add to every arc,
# and the source latency, which the top's tree will give
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

set spef [file join $::env(RESULTS_DIR) [string range $stage 0 0]_final.spef]
if {[file exists $spef] && [string index $stage 0] == 6} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$tree} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name swc_port_$corner [file join $views swc_port_$corner.lib]
puts "views: [file join $views swc_port_$corner.lib]"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views swc_port.lef]
  puts "views: [file join $views swc_port.lef]"
}
