# Flat timing of the switching core
#
# Usage, from the project root: sta -no_splash -exit scripts/flat_timing.tcl
# The settings are those of flat_session.tcl, and PATHS (5) sets how many of
# the worst paths are listed. Exits 1 on a violation and 2 when it cannot run.

set script [file normalize [info script]]
source [file join [file dirname $script] flat_session.tcl]
set flat::tool flat_timing
set paths [flat::setting PATHS 5]

if {[flat::in_session]} {
  flat::load
  set mode $flat::mode
  set corner $flat::corner
  set folder [flat::work flat_timing]

  # Worst slack and failing endpoints of each check
  set figures {}
  foreach {check side} {setup max hold min} {
    set worst [flat::ns [sta::worst_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    dict set figures $check [list $worst $failing]
    puts [format "flat_timing: %s %s %s: worst slack %s ns, %d endpoints failing" $mode $corner $check $worst $failing]
  }

  # Worst paths, listed here and reported in full
  foreach {check side} {setup max hold min} {
    set report $folder/$mode.$corner.$check.rpt
    report_checks -path_delay $side -group_path_count $paths -sort_by_slack -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 3 > $report
    set ends [find_timing_paths -path_delay $side -group_path_count $paths -sort_by_slack]
    foreach end [lrange $ends 0 [expr {$paths - 1}]] {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      puts [format "flat_timing: %s %s %s path %8.3f ns  %s -> %s" $mode $corner $check \
        [get_property $end slack] $start $finish]
    }
    puts "flat_timing: $check paths in $report"
  }

  flat::save $figures
  if {[lindex [dict get $figures setup] 1] > 0 || [lindex [dict get $figures hold] 1] > 0} {
    exit 1
  }
  exit 0
}

set modes [flat::setting MODES {func shift}]
set corners [flat::setting CORNERS {slow typ fast}]
flat::prepare $corners
set results [flat::sessions $script $modes $corners]

# Summary of every mode and corner
set failed 0
set broken 0
set worst {setup {} hold {}}
puts "flat_timing: mode   corner  setup (ns)  failing  hold (ns)  failing"
dict for {key result} $results {
  lassign $key mode corner
  set status [dict get $result status]
  if {$status == 2 || [dict get $result figures] eq ""} {
    puts [format "flat_timing: %-6s %-6s did not run" $mode $corner]
    incr broken
    continue
  }
  set figures [dict get $result figures]
  lassign [dict get $figures setup] setup setup_failing
  lassign [dict get $figures hold] hold hold_failing
  puts [format "flat_timing: %-6s %-6s %10s %8d %10s %8d" $mode $corner $setup $setup_failing $hold $hold_failing]
  if {$setup_failing > 0 || $hold_failing > 0} {
    incr failed
  }
  foreach check {setup hold} {
    set value [lindex [dict get $figures $check] 0]
    set previous [dict get $worst $check]
    if {$value ne "" && ($previous eq "" || $value < [lindex $previous 0])} {
      dict set worst $check [list $value "$mode $corner"]
    }
  }
}

set note [expr {$flat::estimate ? ", ESTIMATED parasitics" : ""}]
set figures [format "worst setup %s ns (%s), worst hold %s ns (%s)%s" \
  [lindex [dict get $worst setup] 0] [lindex [dict get $worst setup] 1] \
  [lindex [dict get $worst hold] 0] [lindex [dict get $worst hold] 1] $note]
if {$broken > 0} {
  puts "flat_timing: FAIL, $broken sessions did not run; $figures"
  exit 2
}
if {$failed > 0} {
  puts "flat_timing: FAIL, $failed of [dict size $results] mode and corner sessions violate; $figures"
  exit 1
}
puts "flat_timing: pass in [dict size $results] mode and corner sessions; $figures"
exit 0
