# Flow checks

# Stop on anything that check_setup reports. Ports that match a pattern in
# asynchronous carry only a set_max_delay, so they may lack a port delay,
# and an endpoint that only such a port drives through buffers is left to
# that bound.
proc check_constraints {stage {asynchronous {}}} {
  set report [file join $::env(REPORTS_DIR) "check_setup_$stage.rpt"]
  check_setup -verbose > $report
  set channel [open $report r]
  set lines [split [read $channel] "\n"]
  close $channel

  set found {}
  set heading ""
  foreach line $lines {
    if {[regexp {^Warning: (.*)} $line -> heading]} {
      continue
    }
    set item [string trim $line]
    if {$item eq "" || $heading eq ""} {
      continue
    }
    if {[string match "*missing set_*put_delay*" $heading] && [matches_any $item $asynchronous]} {
      continue
    }
    if {[string match "*unconstrained endpoints*" $heading] && [matches_any [driving_port $item] $asynchronous]} {
      continue
    }
    lappend found "$heading $item"
  }
  if {[llength $found]} {
    puts [join [lrange $found 0 19] "\n"]
    utl::error FLW 911 "check_setup is not clean after $stage ([llength $found] items), see $report"
  }
  puts "constraints: check_setup clean after $stage"
}

# The port behind an instance pin, through buffers; empty if there is none
proc driving_port {pin_name} {
  set block [ord::get_db_block]
  set split [string last "/" $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # The database keeps the netlist's escapes in bus-like names
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return ""
  }
  set pin [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  for {set depth 0} {$depth < 16 && $pin ne "NULL"} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set pin "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
        set pin [[$driver getInst] findITerm A]
      }
    }
  }
  return ""
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Stop on a macro that is unplaced, off the grid, outside the core, turned
# against the allowed orientations or overlapping another
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
      utl::error FLW 912 "macro $name is $status, not fixed"
    }
    if {[$inst getOrient] ni $orientations} {
      utl::error FLW 913 "macro $name is turned [$inst getOrient], not one of $orientations"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      utl::error FLW 914 "macro $name at ($x, $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 915 "macro $name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 916 "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "macros: [llength $macros] placed legally"
}

# Stop on a supply pin that is on no supply net, or a supply net that is
# not in one piece
proc check_supplies {} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      set type [[$pin getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    utl::error FLW 917 "[llength $loose] supply pins are on no supply net, such as [lrange $loose 0 4]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
  puts "supplies: every supply pin connected, every grid in one piece"
}
