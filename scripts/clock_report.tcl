# Clock insertion, skew, SRAM lead and port-register spread
#
# Usage: LEVEL=swc_port ODB=... SDC=... CORNER=slow openroad -exit -no_splash scripts/clock_report.tcl
# Exits 1 when a target is missed and 2 when something cannot be read.

proc fail_to_run {message} {
  puts "clock_report: cannot run: $message"
  exit 2
}

foreach name {LEVEL ODB SDC CORNER PLATFORM_DIR PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)

# Targets of the clock plan for each level
set targets [dict create \
  swc_port [dict create insertion {core_clk 3.0 rx_clk 4.6 tx_clk 4.6} skew 0.5 lead {0.2 0.5} spread 0.25] \
  swc_core [dict create insertion {core_clk 5.1 hclk 5.1 rx_clk0 4.6 rx_clk1 4.6 rx_clk2 4.6 rx_clk3 4.6 tx_clk 4.6} skew 0.8 lead {0.2 0.5} spread 0.25]]
if {![dict exists $targets $level]} {
  fail_to_run "no targets for level $level"
}
set target [dict get $targets $level]

# Read the database, the views of this corner and the constraints
if {![file exists $::env(ODB)]} {
  fail_to_run "$::env(ODB) does not exist"
}
read_db $::env(ODB)
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set stdcell [dict get $corner_names $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$stdcell.lib
set sram_corner [string map {m40C m55C} $stdcell]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && ![info exists sram_read($master)]} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_corner.lib
    set sram_read($master) 1
  }
}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
puts "clock_report: $level at the $corner corner, $::env(ODB)"

set missed 0
proc check {ok message} {
  if {$ok} {
    puts "pass $message"
  } else {
    puts "FAIL $message"
    incr ::missed
  }
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    return ""
  }
  return $value
}

proc summary {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $sorted]}] [lindex $sorted 0] [lindex $sorted end]]
}

# Latency of the registers behind a partition's clock pin, from its view
proc view_latency {pin_name} {
  if {![info exists ::env(EXTRA_LIBS)]} {
    fail_to_run "no partition view for $pin_name (EXTRA_LIBS)"
  }
  foreach lib $::env(EXTRA_LIBS) {
    set channel [open $lib r]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} continue
    set at [string first max_clock_tree_path $text $start]
    if {$at >= 0 && [regexp -start $at {values\("([0-9.]+)"\)} $text -> value]} {
      return $value
    }
  }
  fail_to_run "no clock tree latency for $pin_name in $::env(EXTRA_LIBS)"
}

# Insertion and skew of each clock at its registers. At the top a
# partition's registers count at its clock pin's arrival plus the latency
# of its own tree.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set values {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    # SRAM clock pins are judged by their lead below
    if {[string match RM_IHPSG13_* $cell] || $cell eq "swc_port"} {
      continue
    }
    set value [arrival $pin]
    if {$value ne ""} {
      lappend values $value
    }
  }
  set top_count [llength $values]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == swc_port"]] {
    if {[get_property $pin direction] ne "input"} continue
    set pin_clocks [lmap item [get_property $pin clocks] {get_name $item}]
    set lib_pin [get_property $pin lib_pin_name]
    if {$name ni $pin_clocks || ![string match *clk $lib_pin]} continue
    set value [arrival $pin]
    if {$value ne ""} {
      lappend values [expr {$value + [view_latency $lib_pin]}]
      puts [format "clock_report: %s at %.3f ns, its registers at %.3f" [get_full_name $pin] $value [lindex $values end]]
    }
  }
  if {[llength $values] == 0} {
    fail_to_run "no register of $name has an arrival"
  }
  lassign [summary $values] mean low high
  set limit 99.0
  foreach {pattern bound} [dict get $target insertion] {
    if {[string match $pattern $name]} {
      set limit $bound
    }
  }
  set partitions [expr {[llength $values] - $top_count}]
  set counted [expr {$partitions ? "$top_count registers and $partitions partitions" : "[llength $values] registers"}]
  check [expr {$high <= $limit}] [format "insertion %s: mean %.3f, %.3f to %.3f ns over %s, limit %.1f" $name $mean $low $high $counted $limit]
  check [expr {$high - $low <= [dict get $target skew]}] [format "skew %s: %.3f ns, limit %.2f" $name [expr {$high - $low}] [dict get $target skew]]
}

# Registers reached from a net, through buffers
proc registers_from {net depth} {
  set found {}
  if {$net eq "NULL" || $depth < 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL"} {
      lappend found "[$inst getName]/CLK"
    } elseif {[string match sg13g2_buf* [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[registers_from [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Register that drives a net, through buffers
proc register_driving {net depth} {
  if {$net eq "NULL" || $depth < 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL"} {
      return [list "[$inst getName]/CLK"]
    }
    if {[string match sg13g2_buf* [$master getName]]} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal]} {
          return [register_driving [$in getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return {}
}

proc pin_arrival {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    return ""
  }
  return [arrival $pin]
}

# Lead of each SRAM clock over the registers of its read data
lassign [dict get $target lead] lead_low lead_high
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  foreach port {A B} {
    set sram_arrival [pin_arrival "$name/${port}_CLK"]
    if {$sram_arrival eq ""} {
      continue
    }
    set leads {}
    foreach iterm [$inst getITerms] {
      if {![string match "${port}_DOUT*" [[$iterm getMTerm] getName]]} {
        continue
      }
      foreach register [registers_from [$iterm getNet] 3] {
        set value [pin_arrival $register]
        if {$value ne ""} {
          lappend leads [expr {$value - $sram_arrival}]
        }
      }
    }
    if {[llength $leads] == 0} {
      continue
    }
    lassign [summary $leads] mean low high
    check [expr {$low >= $lead_low && $high <= $lead_high}] [format "sram %s %s_CLK: leads its %d read registers by %.3f to %.3f ns, window %.1f to %.1f" $name $port [llength $leads] $low $high $lead_low $lead_high]
  }
}

# Spread of the registers on each clock's port paths
set port_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    lappend port_pins {*}[registers_from $net 3]
  } else {
    lappend port_pins {*}[register_driving $net 3]
  }
}
set port_pins [lsort -unique $port_pins]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set members {}
  foreach pin [all_registers -clock $name -clock_pins] {
    dict set members [get_full_name $pin] 1
  }
  set values {}
  foreach pin $port_pins {
    if {[dict exists $members $pin]} {
      set value [pin_arrival $pin]
      if {$value ne ""} {
        lappend values $value
      }
    }
  }
  if {[llength $values] == 0} {
    continue
  }
  lassign [summary $values] mean low high
  set spread [expr {max($high - $mean, $mean - $low)}]
  check [expr {$spread <= [dict get $target spread]}] [format "ports %s: %d registers within %.3f ns of their mean %.3f, limit %.2f" $name [llength $values] $spread $mean [dict get $target spread]]
}

if {$missed > 0} {
  puts "clock_report: $missed targets missed"
  exit 1
}
puts "clock_report: every target met"
