# Flat hold report of the switching core
#
# Usage, from the project root: sta -no_splash -exit scripts/hold_report.tcl
# The settings are those of flat_session.tcl. Exits 1 on a hold violation or
# when a level's hold buffers take more than their share of its cell area,
# and 2 when it cannot run.

set script [file normalize [info script]]
source [file join [file dirname $script] flat_session.tcl]
set flat::tool hold_report
set groups {partition sram crossing scan rest}
set group_titles {
  partition "partition port paths"
  sram "SRAM pins"
  crossing "hclk and core_clk crossings"
  scan "scan"
  rest "the rest"
}
# Hold buffers against each level's standard-cell area
set hold_limits {partition 8.0 top 10.0}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

# Group of one hold path, in this order of precedence
proc group_of {start finish start_clock finish_clock} {
  set pin [lindex [split $finish /] end]
  set finish_instance [join [lrange [split $finish /] 0 end-1] /]
  if {$pin eq "SCD" || [string match scan_lockup* [lindex [split $finish_instance /] end]]
      || [string match scan_in* $start] || [string match scan_out* $finish]} {
    return scan
  }
  if {$start_clock ne $finish_clock && [lsort [list $start_clock $finish_clock]] eq {core_clk hclk}} {
    return crossing
  }
  if {[dict exists $::srams $finish_instance]} {
    return sram
  }
  if {[flat::level_of $start] ne [flat::level_of $finish]} {
    return partition
  }
  return rest
}

# Standard-cell and hold-buffer area of the top and of one partition
proc level_areas {} {
  set areas {top {cells 0.0 hold 0.0 count 0} partition {cells 0.0 hold 0.0 count 0}}
  set sizes {}
  foreach cell [get_cells -hierarchical *] {
    set reference [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $reference] || [regexp {^sg13g2_(fill|decap)} $reference]} {
      continue
    }
    if {![dict exists $sizes $reference]} {
      set library_cell [get_lib_cells -quiet */$reference]
      dict set sizes $reference [expr {[llength $library_cell] ? [get_property [lindex $library_cell 0] area] : ""}]
    }
    set area [dict get $sizes $reference]
    if {$area eq ""} {
      continue
    }
    set name [get_full_name $cell]
    set level [flat::level_of $name]
    if {$level eq "top"} {
      set key top
    } elseif {$level eq "u_port0"} {
      set key partition
    } else {
      continue
    }
    dict set areas $key cells [expr {[dict get $areas $key cells] + $area}]
    if {[regexp {^hold\d+$} [lindex [split $name /] end]]} {
      dict set areas $key hold [expr {[dict get $areas $key hold] + $area}]
      dict set areas $key count [expr {[dict get $areas $key count] + 1}]
    }
  }
  return $areas
}

if {[flat::in_session]} {
  flat::load
  set mode $flat::mode
  set corner $flat::corner

  # SRAM instances
  set srams {}
  foreach cell [get_cells -hierarchical *] {
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      dict set srams [get_full_name $cell] 1
    }
  }

  # Sort every hold endpoint into its group
  set figures {}
  foreach group $groups {
    dict set figures groups $group [list 0 0 "" ""]
  }
  set listing [open [file join [flat::work hold_report] $mode.$corner.failing] w]
  set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  puts "hold_report: $mode $corner: [llength $ends] hold endpoints"
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set start_clock [clock_name [get_property $end startpoint_clock]]
    set finish_clock [clock_name [get_property $end endpoint_clock]]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    set group [group_of $start $finish $start_clock $finish_clock]
    lassign [dict get $figures groups $group] count failing worst example
    incr count
    if {$slack < 0} {
      incr failing
      puts $listing [format "%-9s %8.3f %s -> %s" $group $slack $start $finish]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set example "$start -> $finish"
    }
    dict set figures groups $group [list $count $failing $worst $example]
  }
  close $listing

  foreach group $groups {
    lassign [dict get $figures groups $group] count failing worst example
    set shown [expr {$worst eq "" ? "none" : [format "%.3f ns" $worst]}]
    puts [format "hold_report: %s %s %-30s worst %s, %d of %d failing" $mode $corner \
      [dict get $group_titles $group] $shown $failing $count]
    if {$example ne ""} {
      puts "hold_report:   worst at $example"
    }
  }

  dict set figures areas [level_areas]
  flat::save $figures
  exit 0
}

set modes [flat::setting MODES {func shift}]
set corners [flat::setting CORNERS {slow typ fast}]
flat::prepare $corners
set results [flat::sessions $script $modes $corners]

# Groups of every mode and corner
set failed 0
set broken 0
set worst ""
set areas ""
puts [format "hold_report: %-6s %-6s %s" mode corner [join [lmap group $groups {format "%-21s" $group}] ""]]
dict for {key result} $results {
  lassign $key mode corner
  set figures [dict get $result figures]
  if {[dict get $result status] != 0 || $figures eq ""} {
    puts [format "hold_report: %-6s %-6s did not run" $mode $corner]
    incr broken
    continue
  }
  set cells {}
  foreach group $groups {
    lassign [dict get $figures groups $group] count failing slack
    set shown [expr {$slack eq "" ? "-" : [format %.3f $slack]}]
    lappend cells [format "%-21s" "$shown ($failing/$count)"]
    incr failed $failing
    if {$slack ne "" && ($worst eq "" || $slack < [lindex $worst 0])} {
      set worst [list $slack "$mode $corner $group"]
    }
  }
  puts [format "hold_report: %-6s %-6s %s" $mode $corner [join $cells ""]]
  if {$areas eq ""} {
    set areas [dict get $figures areas]
  }
}
puts "hold_report: each entry is the worst slack in ns (failing/endpoints)"

# Hold buffers of each level, the same in every session
set over 0
if {$areas ne ""} {
  foreach {level limit} $hold_limits {
    set cells [dict get $areas $level cells]
    set hold [dict get $areas $level hold]
    set share [expr {$cells > 0 ? 100.0 * $hold / $cells : 0.0}]
    set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
    if {$share > $limit} {
      incr over
    }
    puts [format "%s hold buffers %s: %d cells, %.0f um2 of %.0f um2 standard cells, %.2f%%, limit %.1f%%" \
      $verdict $level [dict get $areas $level count] $hold $cells $share $limit]
  }
}

set note [expr {$flat::estimate ? ", ESTIMATED parasitics" : ""}]
set shown [expr {$worst eq "" ? "none" : [format "%.3f ns (%s)" {*}$worst]}]
if {$broken > 0} {
  puts "hold_report: FAIL, $broken sessions did not run; worst hold $shown$note"
  exit 2
}
if {$failed > 0 || $over > 0} {
  puts "hold_report: FAIL, $failed failing hold endpoints over all sessions, $over levels over their hold-buffer share; worst hold $shown$note"
  exit 1
}
puts "hold_report: pass, no hold violation and hold buffers within their share; worst hold $shown$note"
exit 0
