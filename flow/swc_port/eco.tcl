# ECO round on the routed partition: the descriptor queue's write clock
#
# The tree builder hangs the descriptor queue's write-only port A_CLK on a
# net of its own near the root, where it arrives about 1.1 ns before the
# partition's registers. The read port B_CLK leads its read registers by
# 0.2 to 0.5 ns (flow/common/sram_clock.tcl), so the write port is the
# earliest core_clk sink of the block and sets its flat skew. This round
# puts delay cells in front of A_CLK until it arrives with B_CLK, gives the
# write pins that then lack hold a delay cell each, and routes the new nets.
# Nothing else is repaired: the rest of the partition keeps the hold margin
# that the flow left, and a round that leaves the write port's setup or
# hold missed stops.
#
# Run as a variant of its own (make final-port), from the flow's result and
# sign-off's extraction of it; the detailed route and the antenna loop are
# the top's scripts (flow/swc_core/eco_route.tcl, eco_finish.tcl).

source $::env(SCRIPTS_DIR)/load.tcl

set eco_from $::env(ECO_FROM)
load_design ../$eco_from/6_final.odb ../$eco_from/6_final.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef

source $::env(PROJECT_DIR)/flow/common/sram_clock.tcl

set block [ord::get_db_block]
set sram [$block findInst u_desc_queue.u_macro]
if {$sram eq "NULL"} {
  utl::error FLW 970 "eco: no descriptor queue SRAM u_desc_queue.u_macro"
}
set write_clock [$sram findITerm A_CLK]
set read_clock [$sram findITerm B_CLK]
if {[llength [sram_clock_readers $sram A]] || ![llength [sram_clock_readers $sram B]]} {
  utl::error FLW 971 "eco: u_desc_queue.u_macro is expected to write on port A and read on port B"
}

# Clock arrivals of both ports at both corners, and the write port's worst
# setup and hold over its data, address and enable pins
proc eco_port_report {stage} {
  set pins [get_pins -quiet {u_desc_queue.u_macro/A_*}]
  set setup ""
  set hold ""
  foreach pin $pins {
    if {[get_property $pin direction] ne "input" || [string match *CLK [get_full_name $pin]]} continue
    foreach {name property} {setup slack_max hold slack_min} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && ([set $name] eq "" || $value < [set $name])} {
        set $name $value
      }
    }
  }
  if {$setup eq "" || $hold eq ""} {
    utl::error FLW 972 "eco: the write port's pins have no slack"
  }
  set write [get_pins u_desc_queue.u_macro/A_CLK]
  set read [get_pins u_desc_queue.u_macro/B_CLK]
  puts [format "eco: %s: A_CLK at %.3f ns (slow) and %.3f (fast), B_CLK at %.3f and %.3f, write port setup %.3f ns, hold %.3f ns" \
    $stage [get_property $write arrival_max_rise] [get_property $write arrival_min_rise] \
    [get_property $read arrival_max_rise] [get_property $read arrival_min_rise] $setup $hold]
  list $setup $hold
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
eco_port_report "start, from variant $eco_from"

# Route only the changed nets incrementally, on the guides of the flow's route
source $::env(FASTROUTE_TCL)
foreach net [$block getNets] {
  $net clearGuides
}
read_guides $::env(RESULTS_DIR)/../$eco_from/route.guide
global_route -start_incremental

proc eco_snapshot {} {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $insts
}
remove_fillers
set before [eco_snapshot]

# Delay cells in front of the write clock pin, a buffer driving the pin for
# its slew and then delay cells, until it arrives within 0.1 ns of the read
# clock pin at the slow corner (sram_clock_delay)
set aim [sram_clock_arrival [sram_clock_pin $read_clock]]
set write_pin [sram_clock_pin $write_clock]
for {set step 0} {$step < 12} {incr step} {
  set short [expr {$aim - [sram_clock_arrival $write_pin]}]
  if {$short < 0.1} break
  sram_clock_delay $write_clock [expr {$short + 0.5}] 0.5
}
set short [expr {$aim - [sram_clock_arrival $write_pin]}]
if {abs($short) > 0.15} {
  utl::error FLW 973 [format "eco: A_CLK ends %.3f ns away from B_CLK after %d cells" $short $step]
}
eco_port_report "after $step cells in front of A_CLK"

# The SRAM's hold time at its write pins is long (0.88 ns at the slow
# corner), and the write port had 0.44 ns of hold to spare with its clock
# early. Each write pin that now holds for under the margin gets delay
# cells in front of it, chosen by what it lacks with their delays at the
# fast corner, where the lack is largest; its setup has over 5 ns to spare.
# The margin is wide since the new nets have no extracted wires here: a
# first trial to 0.1 ns read -0.16 ns on global-route wires.
set hold_margin 0.2
set hold_cells 0
for {set pass 0} {$pass < 6} {incr pass} {
  set short {}
  foreach iterm [$sram getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match A_* $name] || $name eq "A_CLK" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] isSpecial]} continue
    set slack [get_property [sram_clock_pin $iterm] slack_min]
    if {[string is double -strict $slack] && $slack < $hold_margin} {
      lappend short [list $iterm [expr {$hold_margin - $slack}]]
    }
  }
  if {[llength $short] == 0} break
  foreach entry $short {
    lassign $entry iterm lack
    set master [expr {$lack > 0.12 ? "sg13g2_dlygate4sd3_1" : ($lack > 0.06 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1")}]
    set cell [clock_insert $iterm $master write_hold]
    [[$cell findITerm X] getNet] setSigType SIGNAL
    incr hold_cells
  }
  puts "eco: pass $pass, [llength $short] write pins under $hold_margin ns of hold got a delay cell"
}
lassign [eco_port_report "after $hold_cells hold delay cells on the write pins"] setup hold
if {$setup < 0 || $hold < $hold_margin - 0.02} {
  utl::error FLW 974 "eco: the write port misses setup or its hold margin after the edit"
}

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net that a new cell joins
set dirty 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dirty
    }
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells, $dirty routed nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

estimate_parasitics -global_routing
eco_port_report "after global route"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_guides $::env(RESULTS_DIR)/6_0_eco_grt.guide
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
file copy -force $::env(RESULTS_DIR)/../$eco_from/6_final.sdc $::env(RESULTS_DIR)/6_0_eco_grt.sdc
