# Flat sessions of the switching core
#
# Sourced by flat_timing.tcl, hold_report.tcl and clock_flat.tcl. Run from
# the project root. A script runs as a driver, which finds each level's
# netlist and parasitics and then starts one sta session for each mode and
# corner, with only that corner loaded.
#
#   PORT_OUT, CORE_OUT   sign-off folders (build/signoff/swc_port, build/signoff/swc_core)
#   ESTIMATE=1           without a sign-off layout, estimate wires from a database instead
#   PORT_ODB, CORE_ODB   those databases (the latest stage in each level's flow results)
#   MODES, CORNERS       (func shift, slow typ fast)
#   THREADS              threads of each session (3)
#   FLAT_SPEF            one SPEF in place of the joined one (for the self-test)
#   WORK                 scratch and reports (build/sta)

# Print each line as it comes, because sta's exit drops what is buffered
fconfigure stdout -buffering line

namespace eval flat {
  variable root [pwd]
  variable corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  variable roles {slow slow typ typical fast fast}
  # Sign-off spreads the kit's nominal extraction by these factors, so the estimates do too
  variable capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
  variable prefixes {swc_port PORT swc_core CORE}
  variable partitions {u_port0 u_port1 u_port2 u_port3}
  variable tool flat
  variable estimate 0
}

proc flat::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flat::fail_to_run {message} {
  variable tool
  puts "$tool: FAIL, cannot run: $message"
  exit 2
}

proc flat::work {args} {
  set folder [file join [setting WORK build/sta] {*}$args]
  file mkdir $folder
  return $folder
}

proc flat::in_session {} {
  return [info exists ::env(FLAT_SESSION)]
}

proc flat::truthy {value} {
  return [expr {[string is true -strict $value] || $value eq "1"}]
}

# Latest stage of a level's own flow
proc flat::latest_database {level} {
  set folder build/flow/$level/results/ihp-sg13g2/$level/base
  foreach stage {6_final 5_3_fillcell 5_2_route 5_1_grt 4_cts 3_place} {
    if {[file exists $folder/$stage.odb]} {
      return $folder/$stage.odb
    }
  }
  return ""
}

# Copy a SPEF with its capacitance unit scaled
proc flat::scaled_copy {source target scale} {
  set input [open $source r]
  set output [open $target w]
  set header 1
  while {[gets $input line] >= 0} {
    if {$header && [string match {\*C_UNIT*} $line]} {
      regsub {^\*C_UNIT\s+1\s} $line "*C_UNIT $scale " line
      set header 0
    }
    puts $output $line
  }
  close $input
  close $output
}

# Netlist and parasitics of one level for the corners asked for
proc flat::level_inputs {level corners} {
  variable prefixes
  variable estimate
  set prefix [dict get $prefixes $level]
  set out [setting ${prefix}_OUT build/signoff/$level]
  set netlist $out/layout/final.v
  set spefs {}
  set complete [file exists $netlist]
  foreach corner $corners {
    set spef $out/parasitics/[dict get $flat::corners $corner].spef
    dict set spefs $corner $spef
    if {![file exists $spef]} {
      set complete 0
      set missing $spef
    }
  }
  if {![file exists $netlist]} {
    set missing $netlist
  }
  if {$complete} {
    puts "$flat::tool: $level from $netlist and $out/parasitics"
    return [dict create netlist $netlist spef $spefs estimated 0]
  }
  if {![truthy [setting ESTIMATE 0]]} {
    fail_to_run "$missing does not exist (set ESTIMATE=1 to estimate wires from the database instead)"
  }

  # Write the netlist and estimate its wires from the placed database
  set database [setting ${prefix}_ODB [latest_database $level]]
  if {$database eq "" || ![file exists $database]} {
    fail_to_run "no database for $level to estimate from ('$database')"
  }
  set folder [work estimate]
  set netlist $folder/$level.v
  set spef $folder/$level.spef
  set stamp $folder/$level.source
  set fresh [expr {[file exists $netlist] && [file exists $spef] && [file exists $stamp]}]
  if {$fresh} {
    set channel [open $stamp r]
    set recorded [string trim [read $channel]]
    close $channel
    set fresh [expr {$recorded eq [file normalize $database] && [file mtime $database] <= [file mtime $spef]}]
  }
  if {!$fresh} {
    puts "$flat::tool: writing the netlist and estimated parasitics of $level from $database"
    set log $folder/$level.prepare.log
    set ::env(ODB) $database
    set ::env(NETLIST) $netlist
    set ::env(SPEF) $spef
    if {[catch {exec openroad -exit -no_splash [file join $flat::root scripts flat_prepare.tcl] > $log 2>@1} message]} {
      fail_to_run "writing $level from $database failed, see $log"
    }
    set channel [open $stamp w]
    puts $channel [file normalize $database]
    close $channel
  }
  set spefs {}
  foreach corner $corners {
    set copy $folder/$level.$corner.spef
    if {![file exists $copy] || [file mtime $copy] < [file mtime $spef]} {
      scaled_copy $spef $copy [dict get $flat::capacitance_scale $corner]
    }
    dict set spefs $corner $copy
  }
  puts "$flat::tool: ******** ESTIMATE ********"
  puts "$flat::tool: $level has no extracted layout in $out, so its wires are estimated"
  puts "$flat::tool: from the placement in $database. Nothing below is a sign-off figure."
  set estimate 1
  return [dict create netlist $netlist spef $spefs estimated 1 database $database]
}

# Find both levels' inputs and pass them to the sessions
proc flat::prepare {corners} {
  set inputs {}
  foreach level {swc_port swc_core} {
    dict set inputs $level [level_inputs $level $corners]
  }

  # Join the levels' wires at the partition pins into one file per corner.
  # Read one level at a time, a net that crosses a pin keeps only the last
  # file's half, and its driver or loads on the other side go unannotated.
  set folder [work stitched]
  foreach corner $corners {
    set top_spef [dict get $inputs swc_core spef $corner]
    set port_spef [dict get $inputs swc_port spef $corner]
    set flat_spef $folder/flat.$corner.spef
    set fresh [expr {[file exists $flat_spef] && [file mtime $flat_spef] >= [file mtime $top_spef]
      && [file mtime $flat_spef] >= [file mtime $port_spef]}]
    if {!$fresh} {
      puts "$flat::tool: joining $top_spef and $port_spef"
      set log $folder/flat.$corner.log
      if {[catch {exec python3 [file join $flat::root scripts spef_stitch.py] --top $top_spef \
            --partition $port_spef --out $flat_spef > $log 2>@1}]} {
        file delete $flat_spef
        fail_to_run "joining the parasitics failed, see $log"
      }
    }
    dict set inputs flat $corner $flat_spef
  }
  set ::env(FLAT_INPUTS) $inputs
  return $inputs
}

# Run one sta session for each mode and corner, one after the other
proc flat::sessions {script modes corners} {
  variable tool
  set threads [setting THREADS 3]
  set results {}
  foreach mode $modes {
    foreach corner $corners {
      puts "$tool: session $mode $corner"
      set ::env(FLAT_SESSION) [list $mode $corner]
      set result [file join [work $tool] $mode.$corner.result]
      file delete $result
      set status 0
      if {[catch {exec sta -no_splash -threads $threads -exit $script >@stdout 2>@stderr}]} {
        set status 2
        if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
          set status [lindex $::errorCode 2]
        }
      }
      set figures {}
      if {[file exists $result]} {
        set channel [open $result r]
        set figures [read $channel]
        close $channel
      }
      dict set results [list $mode $corner] [dict create status $status figures $figures]
    }
  }
  unset ::env(FLAT_SESSION)
  return $results
}

# Hand the session's figures to the driver
proc flat::save {figures} {
  variable tool
  variable mode
  variable corner
  set channel [open [file join [work $tool] $mode.$corner.result] w]
  puts $channel $figures
  close $channel
}

proc flat::read_parasitics {file args} {
  set channel [open $file r]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
    if {[string match {\*D_NET*} $line]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

# Load the linked core at one corner with one mode's constraints
proc flat::load {} {
  variable mode
  variable corner
  variable root
  variable tool
  lassign $::env(FLAT_SESSION) mode corner
  set inputs $::env(FLAT_INPUTS)
  if {![dict exists $flat::corners $corner]} {
    fail_to_run "unknown corner $corner (slow, typ or fast)"
  }
  set library_corner [dict get $flat::corners $corner]
  set sram_corner [string map {m40C m55C} $library_corner]
  set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]
  set pdk [setting PDK_ROOT /opt/pdk]

  # Read the cells and SRAMs of this corner
  read_liberty $platform/lib/sg13g2_stdcell_$library_corner.lib
  set srams {}
  foreach level {swc_port swc_core} {
    set netlist [dict get $inputs $level netlist]
    if {![file exists $netlist]} {
      fail_to_run "$netlist does not exist"
    }
    set channel [open $netlist r]
    lappend srams {*}[regexp -all -inline {RM_IHPSG13_\w+} [read $channel]]
    close $channel
  }
  foreach sram [lsort -unique $srams] {
    read_liberty $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }

  # Link the top with the partition as a module
  read_verilog [dict get $inputs swc_port netlist]
  read_verilog [dict get $inputs swc_core netlist]
  if {![link_design swc_core]} {
    fail_to_run "swc_core does not link"
  }
  foreach partition $flat::partitions {
    set cell [get_cells -quiet $partition]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "swc_port"} {
      fail_to_run "the top has no swc_port instance $partition"
    }
  }

  # Annotate the wires of both levels, joined at the partition pins
  set flat_spef [setting FLAT_SPEF [dict get $inputs flat $corner]]
  read_parasitics $flat_spef

  # Constrain as sign-off does
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $library_corner
  set ::env(SIGNOFF_ROLE) [dict get $flat::roles $corner]
  set sdc $root/constraints/swc_core.$mode.sdc
  if {![file exists $sdc]} {
    fail_to_run "no constraints for mode $mode ($sdc)"
  }
  if {[catch {uplevel #0 [list source $sdc]} message]} {
    fail_to_run "$sdc: $message"
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_clock_uncertainty -hold 0.05 [all_clocks]
  if {$mode eq "func"} {
    set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
    set_clock_uncertainty -setup 0.511 [get_clocks hclk]
    set_clock_uncertainty -setup 0.384 [get_clocks {rx_clk* tx_clk}]
  } else {
    set_clock_uncertainty -setup 1.2 [all_clocks]
  }

  # The top's constraints leave out the crossings inside the partitions, so
  # bound them as the partition's own constraints do, at the top's clocks
  if {$mode eq "func"} {
    set line_clocks [get_clocks {rx_clk* tx_clk}]
    set_max_delay 12.798 -ignore_clock_latency -from $line_clocks -to [get_clocks core_clk]
    set_false_path -hold -from $line_clocks -to [get_clocks core_clk]
    set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to $line_clocks
    set_false_path -hold -from [get_clocks core_clk] -to $line_clocks
  }

  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Read the wires again, because a load set after them is not seen until then
  read_parasitics $flat_spef

  # Count the drivers left without wires. Unused SRAM outputs and the tree's
  # dummy loads have none, but a net with only part of its wires means that
  # the levels were not joined.
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail_to_run "cannot read the parasitic annotation report"
  }
  if {$partial > 0} {
    fail_to_run "$partial drivers have only part of their wires in $flat_spef"
  }

  set estimated [expr {[dict get $inputs swc_port estimated] || [dict get $inputs swc_core estimated]}]
  set flat::estimate $estimated
  if {[dict get $inputs swc_core estimated] && ![regexp {[4-6]_\w+\.odb$} [dict get $inputs swc_core database]]} {
    puts "$tool: NOTE the top's database has no clock tree yet, so its clocks run unbuffered"
  }
  set source [expr {$estimated ? "ESTIMATED parasitics" : "extracted parasitics"}]
  puts "$tool: $mode $corner loaded, [llength [get_cells -hierarchical *]] instances, $source,\
    derates 0.95 early and 1.05 late, uncertainties of the limits tables"
}

# Level of an instance, pin or port: top or the partition instance
proc flat::level_of {name} {
  if {[regexp {^(u_port[0-9]+)/} $name -> partition]} {
    return $partition
  }
  return top
}

proc flat::ns {seconds} {
  if {$seconds eq "" || abs($seconds) > 1e10} {
    return ""
  }
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Leaf input pins on the whole flat net of a pin, across the levels
proc flat::loads_of {pin} {
  set found {}
  set iterator [[lindex $pin 0] connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] && [get_property $other direction] eq "input"} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

proc flat::arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    return ""
  }
  return $value
}

proc flat::summary {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $sorted]}] [lindex $sorted 0] [lindex $sorted end]]
}
