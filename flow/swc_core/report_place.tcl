# Placed size and timing of the top

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# Count the top's own cells, with buffers and tie cells apart
set cells 0
set buffers 0
set ties 0
set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "swc_port"} {
    set partition_area [expr {$partition_area + $area}]
    continue
  }
  if {[$master getType] eq "BLOCK"} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[$master isFiller] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  switch -glob [$master getName] {
    sg13g2_buf_* { incr buffers }
    sg13g2_tie* { incr ties }
  }
  set cell_area [expr {$cell_area + $area}]
}
set free [expr {$core_area - $partition_area}]
puts [format "place: %d cells, %d buffers and %d tie cells among them, cell area %.0f um2" \
  $cells $buffers $ties $cell_area]
puts [format "place: SRAM %.0f um2, core %.0f um2 less %.0f um2 of partitions" $sram_area $core_area $partition_area]
puts [format "place: utilization %.1f%% (cells and SRAMs), cells alone %.1f%% of the free area" \
  [expr {100.0 * ($cell_area + $sram_area) / $free}] [expr {100.0 * $cell_area / ($free - $sram_area)}]]

# Worst slack and total negative slack of each clock at each corner
foreach corner {slow fast} {
  foreach group {core_clk hclk} {
    foreach side {max min} {
      set ends [find_timing_paths -path_group $group -corner $corner -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      set worst ""
      set total 0.0
      set failing 0
      foreach path_end $ends {
        set slack [$path_end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      if {$worst ne ""} {
        puts [format "timing: %s %s %s worst %.3f ns, %d endpoints failing, total %.3f ns over %d" \
          $corner $group [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $worst] \
          $failing [sta::time_sta_ui $total] [llength $ends]]
      }
    }
  }
}

# Slack between the top's own registers, apart from the partitions' views
proc on_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 1
  }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

set internal {}
foreach corner {slow fast} {
  foreach side {max min} {
    set worst ""
    set failing 0
    set count 0
    foreach path_end [find_timing_paths -path_group core_clk -corner $corner -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set start [[[$path_end path] start_path] pin]
      if {[on_macro $start] || [on_macro [$path_end pin]]} continue
      incr count
      set slack [$path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [$path_end pin]]
      }
      if {$slack < 0} {
        incr failing
      }
      if {$corner eq "slow" && $side eq "max" && [llength $internal] < 20} {
        lappend internal [list [sta::time_sta_ui $slack] [get_full_name [$start instance]] [get_full_name [$path_end pin]]]
      }
    }
    puts [format "timing: %s core_clk %s between top registers worst %.3f ns at %s, %d of %d endpoints failing" \
      $corner [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $worst] $worst_end $failing $count]
  }
}

# Write the worst of them in full
set report [file join $::env(REPORTS_DIR) ${stage}_top_paths.rpt]
file delete $report
foreach path $internal {
  lassign $path slack from to
  report_checks -corner slow -from [get_cells $from] -to [get_pins $to] \
    -fields {fanout cap slew} -digits 3 >> $report
  puts [format "top path: slack %.3f from %s to %s" $slack $from $to]
}
puts "place: worst paths between top registers in $report"

# Write the worst setup paths in full and list them
set report [file join $::env(REPORTS_DIR) ${stage}_worst_paths.rpt]
report_checks -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $report
foreach path_end [find_timing_paths -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set from [expr {[$start is_top_level_port] ? [get_full_name $start] : [get_full_name [$start instance]]}]
  puts [format "path: slack %.3f from %s to %s" [sta::time_sta_ui [$path_end slack]] $from [get_full_name [$path_end pin]]]
}
puts "place: worst paths in $report"
