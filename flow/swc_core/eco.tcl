# ECO round on the routed top: repair and global route

source $::env(SCRIPTS_DIR)/load.tcl

set eco_from $::env(ECO_FROM)
load_design ../$eco_from/6_final.odb ../$eco_from/6_final.sdc
set_propagated_clock [all_clocks]

# Sign-off's own extraction at the slow and fast corners. The flow's final
# report has the kit's nominal extraction, and sign-off's slow corner has
# 12% more capacitance.
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef

# Hold the AHB outputs 0.5 ns at the receiver, as the scan shift mode does.
# The flow's constraints are the functional ones, which hold them 0 ns, and
# run T8 missed hold in shift mode on all 35 by up to 0.31 ns.
set held 0
set sdc_file [open $::env(RESULTS_DIR)/../$eco_from/6_final.sdc]
foreach line [split [read $sdc_file] "\n"] {
  if {![regexp {^set_output_delay \S+ -clock \[get_clocks \{hclk\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} $line -> pin port]} continue
  if {![regexp {^(hreadyout|hresp|hrdata\[[0-9]+\]|irq)$} $port]} continue
  set_output_delay -0.5 -clock [get_clocks hclk] -min -reference_pin [get_pins $pin] [get_ports $port]
  incr held
}
close $sdc_file
if {$held != 35} {
  utl::error FLW 933 "eco: found $held of the 35 AHB outputs' hold budgets in the constraints"
}

set block [ord::get_db_block]

proc eco_report {stage} {
  puts "eco: $stage"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
}

eco_report "start, from variant $eco_from"

# Route only the changed nets incrementally, on every track. With the full
# route's reserves, the first try had not placed 1,422 nets after 15 minutes.
# Without the guides, every net counts as new.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2-$::env(MAX_ROUTING_LAYER) 0.0

# Clear the guides that the database already holds before reading the
# previous round's. Read on top of them, the guides doubled in every round,
# to 1.57 GB after round eco10 of run T12.
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}

# Read each guide box once. The incremental route below adds many nets'
# guides again on top of those read, and on the rebuilt top they grew from
# 16 MB to 3.3 GB over rounds eco1 to eco11 (run T18).
set guides $::env(RESULTS_DIR)/6_0_eco_from.guide
file copy -force $::env(RESULTS_DIR)/../$eco_from/route.guide $guides
puts [exec python3 $::env(PROJECT_DIR)/scripts/guide_dedupe.py $guides]
read_guides $guides
global_route -start_incremental

# Record every cell and every net's pins
proc eco_snapshot {} {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $insts
}
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set net_pins [$net getName] [eco_net_pins $net]
}

# Repair design rules, setup at the slow corner and hold at the fast one
remove_fillers
set before [eco_snapshot]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The round's own edits, ahead of repair
if {[env_var_exists_and_non_empty ECO_EDITS]} {
  source $::env(ECO_EDITS)
  eco_report "after the round's edits"
}

if {![env_var_exists_and_non_empty ECO_SKIP_REPAIR_DESIGN]} {
  repair_design_helper
  eco_report "after repair_design"
}
repair_timing_helper -setup
eco_report "after setup repair"
repair_timing_helper -hold
eco_report "after hold repair"

# Legalize only new, resized and moved cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict get $before $name] ne $now} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
set dirty [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net]} {
    dict set dirty $name 1
  }
}
puts "eco: $moved new, resized or moved cells; [dict size $dirty] nets to route again"
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route them globally, and leave the detailed route to a session of its
# own that can be taken up again
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Keep each guide box once in the database too
set guides $::env(RESULTS_DIR)/6_0_eco_grt.guide
write_guides $guides
puts [exec python3 $::env(PROJECT_DIR)/scripts/guide_dedupe.py $guides]
foreach net [$block getNets] {
  $net clearGuides
}
read_guides $guides
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
file copy -force $::env(RESULTS_DIR)/../$eco_from/6_final.sdc $::env(RESULTS_DIR)/6_0_eco_grt.sdc
