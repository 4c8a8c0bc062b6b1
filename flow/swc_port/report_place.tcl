# Placed timing and size
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# Cell count and utilization, SRAM included
set cells 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match "sg13g2_buf_*" [$master getName]]} {
    incr buffers
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "place: %d cells, %d of them buffers, cell area %.0f um2, SRAM %.0f um2" $cells $buffers $cell_area $macro_area]
puts [format "place: core %.2f x %.2f um, utilization %.1f%%" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Slack of each clock at each corner
foreach corner {slow fast} {
  foreach group {core_clk rx_clk tx_clk asynchronous} {
    foreach side {max min} {
      set ends [find_timing_paths -path_group $group -corner $corner -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      set worst ""
      set total 0.0
      foreach path_end $ends {
        set slack [$path_end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      if {$worst ne ""} {
        puts [format "timing: %s %s %s worst %.3f ns, total negative %.3f ns over %d endpoints" \
          $corner $group [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [llength $ends]]
      }
    }
  }
}

# Worst of every group at either corner
puts [format "timing: every group setup worst %.3f ns, hold worst %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Worst setup paths of core_clk with their logic depth
set report [file join $::env(REPORTS_DIR) 3_place_worst_paths.rpt]
report_checks -path_group core_clk -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $report
foreach path_end [find_timing_paths -path_group core_clk -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set pins [$path pins]
  set start [[$path start_path] pin]
  set instances {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    if {[lsearch -exact $instances $inst] < 0} {
      lappend instances $inst
    }
  }

  # Count the gates between the launching and the capturing register
  set depth [expr {[llength $instances] - 1 - ![$start is_top_level_port]}]
  set from [expr {[$start is_top_level_port] ? [get_full_name $start] : [get_full_name [$start instance]]}]
  puts [format "path: slack %.3f depth %d from %s to %s" [sta::time_sta_ui [$path_end slack]] $depth $from [get_full_name [$path_end pin]]]
}
