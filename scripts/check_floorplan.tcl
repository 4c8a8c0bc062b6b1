# Floorplan check
#
# Usage, from the project root:
#   LEVEL=swc_port ODB=build/flow/swc_port/results/ihp-sg13g2/swc_port/base/3_place.odb \
#     openroad -exit -no_splash scripts/check_floorplan.tcl
# CONFIG defaults to flow/$LEVEL/config.mk. The exit code is 1 when a target
# is missed and 2 when an input cannot be read.

# Targets of each level
#   utilization   standard cells and SRAMs over the core less partition footprints (%)
#   tolerance     allowed distance from the utilization target (points)
#   macros        {master pattern, orientations, edge, gap to the edge (um), halo (um)};
#                 the top's SRAMs have their register columns beside them, so no halo
#   pins          {side, port patterns}; every signal port must fall under one
#   chains        scan chains from scan_in to scan_out
#   layers        lowest and highest signal layer, supply pin layer
set targets {
  swc_port {
    utilization 54.0
    tolerance 3.0
    macros {
      {RM_IHPSG13_2P_256x32_c2_bm_bist {R270} east 1.0 10.0}
    }
    pins {
      {south {rx_clk rx_rst_n pcs_rx_d* pcs_rx_c* tx_clk tx_rst_n pcs_tx_d* pcs_tx_c*}}
      {north {*}}
    }
    chains 4
    layers {Metal2 Metal5 TopMetal1}
  }
  swc_core {
    utilization 52.0
    tolerance 3.0
    macros {
      {RM_IHPSG13_1P_512x64_c2_bm_bist {R270} {} 0.0 0.0}
      {RM_IHPSG13_2P_512x16_c2_bm_bist {R270} {} 0.0 0.0}
      {swc_port {R0} south 30.0 0.0}
    }
    pins {
      {south {rx_clk* pcs*_rx_rst_n pcs*_rx_d* pcs*_rx_c* pcs*_tx_d* pcs*_tx_c* tx_clk tx_rst_n}}
      {north {*}}
    }
    chains 8
    layers {Metal2 TopMetal1 TopMetal2}
  }
}

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "pass $message"
}

proc unreadable {message} {
  puts "ERROR $message"
  exit 2
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Inputs
foreach name {LEVEL ODB} {
  if {![info exists ::env($name)]} {
    unreadable "set $name (LEVEL is one of [dict keys $targets])"
  }
}
set level $::env(LEVEL)
if {![dict exists $targets $level]} {
  unreadable "no targets for level $level"
}
set target [dict get $targets $level]
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/$level/config.mk"}]
puts "check_floorplan: $level, database $::env(ODB), settings $config"

if {[catch {read_db $::env(ODB)} message]} {
  unreadable "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  unreadable "$::env(ODB) holds no design"
}
set core [$block getCoreArea]
set die [$block getDieArea]
if {[$core dx] == 0 || [$core dy] == 0} {
  unreadable "$::env(ODB) has no core area"
}
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]

# Flow settings
if {[catch {open $config r} channel]} {
  unreadable "cannot read $config"
}
set settings {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $channel

# Routing layers set in the flow
lassign [dict get $target layers] lowest highest supply
foreach {key wanted} [list MIN_ROUTING_LAYER $lowest MAX_ROUTING_LAYER $highest] {
  if {![dict exists $settings $key]} {
    fail "layers: $config does not set $key"
  } elseif {[dict get $settings $key] ne $wanted} {
    fail "layers: $key is [dict get $settings $key], the plan has $wanted"
  } else {
    pass "layers: $key $wanted"
  }
}

# Layer order, for pins above the top signal layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $highest] getRoutingLevel]
set supply_layer [$tech findLayer $supply]
set high_pins {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_layer} {
          fail "layers: supply pin [$bterm getName] on [$layer getName], not $supply"
        } else {
          incr supply_pins
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
if {[llength $high_pins]} {
  fail "layers: [llength $high_pins] signal pins above $highest, such as [lindex $high_pins 0]"
} else {
  pass "layers: no signal pin above $highest"
}
if {$supply_pins == 0} {
  puts "note: no supply pins yet"
} else {
  pass "layers: $supply_pins supply pin shapes on $supply"
}

# Utilization
set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    if {[string match "RM_IHPSG13_*" [$master getName]]} {
      set sram_area [expr {$sram_area + $area}]
    } else {
      set partition_area [expr {$partition_area + $area}]
    }
  } elseif {[$master getType] eq "CORE" && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - $partition_area}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
set wanted [dict get $target utilization]
set tolerance [dict get $target tolerance]
set message [format "utilization: %.1f%% (cells %.0f um2, SRAMs %.0f um2, over %.0f um2), target %.1f +- %.1f" \
  $utilization $cell_area $sram_area $core_area $wanted $tolerance]
if {abs($utilization - $wanted) > $tolerance} {
  fail $message
} else {
  pass $message
}

# Macros: orientation, edge and halo
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend cells $inst
  }
}
foreach rule [dict get $target macros] {
  lassign $rule pattern orientations edge gap halo
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" || ![string match $pattern [$master getName]]} {
      continue
    }
    incr found
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
      fail "macro $name: not placed"
      continue
    }
    if {[$inst getOrient] ni $orientations} {
      fail "macro $name: turned [$inst getOrient], the plan has $orientations"
    } else {
      pass "macro $name: turned [$inst getOrient]"
    }
    if {$edge ne ""} {
      switch $edge {
        east {set distance [expr {[$core xMax] - [$box xMax]}]}
        west {set distance [expr {[$box xMin] - [$core xMin]}]}
        north {set distance [expr {[$core yMax] - [$box yMax]}]}
        south {set distance [expr {[$box yMin] - [$core yMin]}]}
      }
      if {$distance < 0 || [microns $distance] > $gap} {
        fail [format "macro %s: %.2f um from the %s edge of the core, the plan has at most %.2f" $name [microns $distance] $edge $gap]
      } else {
        pass [format "macro %s: %.2f um from the %s edge" $name [microns $distance] $edge]
      }
    }
    if {$halo > 0} {
      set reach [ord::microns_to_dbu $halo]
      set x0 [expr {[$box xMin] - $reach}]
      set y0 [expr {[$box yMin] - $reach}]
      set x1 [expr {[$box xMax] + $reach}]
      set y1 [expr {[$box yMax] + $reach}]
      set intruders {}
      foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
          lappend intruders [$cell getName]
        }
      }
      set rows 0
      foreach row [$block getRows] {
        set other [$row getBBox]
        if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
          incr rows
        }
      }
      if {[llength $intruders] || $rows} {
        fail "macro $name: [llength $intruders] cells and $rows rows inside its $halo um halo"
      } else {
        pass "macro $name: $halo um halo clear"
      }
    }
  }
  if {!$found} {
    fail "macro: none of $pattern in the design"
  }
}

# Pin sides
proc side_of {bterm die} {
  set box [$bterm getBBox]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set wanted ""
  foreach rule [dict get $target pins] {
    lassign $rule side patterns
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    if {$wanted ne ""} {
      break
    }
  }
  set actual [side_of $bterm $die]
  if {$actual ne $wanted} {
    lappend misplaced "$name ($actual, not $wanted)"
  }
  incr counted
}
if {[llength $misplaced]} {
  fail "pins: [llength $misplaced] of $counted on the wrong side, such as [lrange $misplaced 0 2]"
} else {
  pass "pins: $counted on their sides"
}

# Scan chains, traced from each scan input to a scan output through
# buffers, lockup latches and partitions
proc scan_sinks {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[string match "scan_out*" [$port getName]]} {
        lappend found [list port $port]
      }
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      set pin_name [[$pin getMTerm] getName]
      if {[$master getType] eq "BLOCK"} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin_name -> bit]} {
          lappend found [list block [$inst findITerm "scan_out\[$bit\]"]]
        }
      } elseif {$pin_name eq "SCD"} {
        lappend found [list flop [$inst findITerm Q]]
      } elseif {[$master getName] eq "sg13g2_dllrq_1" && $pin_name eq "D"} {
        lappend found [list latch [$inst findITerm Q]]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  set scan_pin [$inst findITerm SCD]
  if {$scan_pin ne "NULL"} {
    incr scan_flops
    if {[$scan_pin getNet] ne "NULL"} {
      incr stitched
    }
  }
}
if {$scan_flops == 0} {
  puts "note: no scan flip-flops yet, chains not checked"
} elseif {$stitched == 0} {
  puts "note: $scan_flops scan flip-flops, not stitched yet, chains not checked"
} else {
  set chains 0
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set flops 0
    set through_block 0
    set seen {}
    set ends ""
    while {$net ne "NULL" && ![dict exists $seen $net]} {
      dict set seen $net 1
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        puts "scan: [$bterm getName] stops after $flops flip-flops at a net with [llength $sinks] scan loads"
        break
      }
      lassign [lindex $sinks 0] kind next
      if {$kind eq "port"} {
        set ends [$next getName]
        break
      }
      if {$kind eq "flop"} {
        incr flops
      } elseif {$kind eq "block"} {
        set through_block 1
      }
      set net [$next getNet]
    }
    if {$ends ne "" && !$through_block && $flops > 0} {
      incr chains
      lappend lengths $flops
      puts "scan: [$bterm getName] to $ends through $flops flip-flops"
    } elseif {$ends ne "" && $through_block} {
      puts "scan: [$bterm getName] to $ends through a partition"
    }
  }
  set wanted [dict get $target chains]
  set message "scan: $chains chains of own flip-flops ($stitched of $scan_flops stitched), the plan has $wanted"
  if {$chains != $wanted || $stitched != $scan_flops} {
    fail $message
  } else {
    pass $message
  }
}

if {$failures} {
  puts "check_floorplan: $failures targets missed"
  exit 1
}
puts "check_floorplan: every target met"
exit 0
