# SRAM clock lead after the clock tree
#
# The clock plan clocks each SRAM 0.2 to 0.5 ns ahead of the registers that
# take its read data, so that the read data, which binds, gains that time.
# The read registers of one SRAM hang on several leaves of the tree and
# spread by up to 0.35 ns, more than the window. Early leaves therefore get
# a buffer in front of their read registers first, until the registers meet
# within a tolerance. The tree builder balances the SRAM clock pin to the
# registers with delay buffers (delaybuf_*) above it. These are taken out,
# one at a time, until the pin leads the earliest read register by the
# target, and a pin that leads by far more gets buffers in front of it
# instead. A pin left outside the window gets a warning, and the clock report
# fails it.
#
# Usage, in a hook after clock_tree_synthesis, with propagated clocks and
# parasitics estimated:  sram_clock_lead 0.44 0.2 0.5, and a fourth argument
# for the room left under the window's top (0.02 ns by default)

proc sram_clock_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    return ""
  }
  return $value
}

# Clock pins of the registers that a net reaches, through buffers
proc sram_clock_registers {net depth} {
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
      lappend found [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf* [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[sram_clock_registers [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Clock pins of the registers behind one port's read data
proc sram_clock_readers {inst port} {
  set readers {}
  foreach iterm [$inst getITerms] {
    if {[string match "${port}_DOUT*" [[$iterm getMTerm] getName]]} {
      lappend readers {*}[sram_clock_registers [$iterm getNet] 3]
    }
  }
  return [lsort -unique $readers]
}

proc sram_clock_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Earliest and latest arrival over a list of clock pins
proc sram_clock_span {iterms} {
  set low ""
  set high ""
  foreach iterm $iterms {
    set value [sram_clock_arrival [sram_clock_pin $iterm]]
    if {$value eq ""} {
      utl::error FLW 921 "sram_clock_lead: [[$iterm getInst] getName] has no clock arrival"
    }
    if {$low eq "" || $value < $low} {
      set low $value
    }
    if {$high eq "" || $value > $high} {
      set high $value
    }
  }
  list $low $high
}

# The instance that drives a net, or NULL
proc sram_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sram_clock_signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    if {$output && [$iterm isOutputSignal]} {
      return $iterm
    }
    if {!$output && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Take one buffer out: its loads move to its input net
proc sram_clock_bypass {inst} {
  set in_net [[sram_clock_signal_iterm $inst 0] getNet]
  set out_net [[sram_clock_signal_iterm $inst 1] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $in_net
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  puts "sram_clock_lead: removed $name"
}

# The nearest delay buffer above an SRAM clock pin whose output feeds only
# one load, or NULL
proc sram_clock_removable {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set inst [sram_clock_driver $net]
    if {$inst eq "NULL"} {
      return NULL
    }
    if {[string match delaybuf_* [$inst getName]] && [llength [$net getITerms]] == 2} {
      return $inst
    }
    set input [sram_clock_signal_iterm $inst 0]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# A cell name that the block does not hold yet
proc clock_insert_name {prefix} {
  set block [ord::get_db_block]
  while {[$block findInst "${prefix}_$::clock_inserts"] ne "NULL" || [$block findNet "${prefix}_${::clock_inserts}_net"] ne "NULL"} {
    incr ::clock_inserts
  }
  set name "${prefix}_$::clock_inserts"
  incr ::clock_inserts
  return $name
}

# Put a cell in front of one clock sink, beside it, and return the cell
proc clock_insert {iterm master prefix} {
  set block [ord::get_db_block]
  set old_net [$iterm getNet]
  set name [clock_insert_name $prefix]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set box [$iterm getBBox]
  $cell setLocation [expr {max([$box xMin] - [[$cell getMaster] getWidth], 0)}] [$box yMin]
  $cell setPlacementStatus PLACED
  $iterm disconnect
  foreach pin [$cell getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $old_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  return $cell
}
if {![info exists ::clock_inserts]} {
  set ::clock_inserts 0
}

# Delay one SRAM clock pin. A buffer drives the pin itself, for its slew,
# and later cells go in front of the chain, delay cells where the pin leads
# by far more than the window.
proc sram_clock_delay {iterm lead high} {
  set target $iterm
  while {1} {
    set driver [sram_clock_driver [$target getNet]]
    if {$driver eq "NULL" || ![string match sram_clock_delay_* [$driver getName]]} break
    set target [sram_clock_signal_iterm $driver 0]
  }
  if {$target eq $iterm} {
    set master sg13g2_buf_4
  } elseif {$lead - $high > 0.6} {
    set master sg13g2_dlygate4sd3_1
  } else {
    set master sg13g2_buf_2
  }
  clock_insert $target $master sram_clock_delay
  puts "sram_clock_lead: $master in front of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Put one cell in front of several sinks of one net, at their centre
proc clock_insert_group {iterms master prefix} {
  set block [ord::get_db_block]
  set old_net [[lindex $iterms 0] getNet]
  set name [clock_insert_name $prefix]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  set count [llength $iterms]
  $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
  $cell setPlacementStatus PLACED
  foreach pin [$cell getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $old_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $cell
}

# Delay the early read registers of one SRAM port, leaf by leaf, toward the
# latest. A group gets a buffer only where it lags by more than the step.
# Where a buffer overshoots the latest register, a stronger one with less
# delay takes its place, so that the tree grows no later.
proc sram_clock_equalize {readers step name} {
  set masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  lassign [sram_clock_span $readers] first latest
  set inserted 0
  for {set round 0} {$round < 8} {incr round} {
    set early [dict create]
    foreach iterm $readers {
      set value [sram_clock_arrival [sram_clock_pin $iterm]]
      if {$latest - $value > $step} {
        dict lappend early [[$iterm getNet] getName] $iterm
      }
    }
    if {[dict size $early] == 0} break
    set cells {}
    dict for {net iterms} $early {
      lassign [sram_clock_span $iterms] group_first group_last
      set master [expr {$latest - $group_last > 0.25 ? "sg13g2_buf_1" : "sg13g2_buf_4"}]
      lappend cells [list [clock_insert_group $iterms $master sram_clock_equalize] $iterms]
    }
    incr inserted [llength $cells]
    estimate_parasitics -placement

    # Strengthen the buffers that overshoot
    for {set fix 0} {$fix < 4} {incr fix} {
      set swapped 0
      foreach entry $cells {
        lassign $entry cell iterms
        lassign [sram_clock_span $iterms] group_first group_last
        set index [lsearch $masters [[$cell getMaster] getName]]
        if {$group_last > $latest + 0.02 && $index < [llength $masters] - 1} {
          $cell swapMaster [[ord::get_db] findMaster [lindex $masters [expr {$index + 1}]]]
          incr swapped
        }
      }
      if {$swapped == 0} break
      estimate_parasitics -placement
    }
  }
  lassign [sram_clock_span $readers] first last
  puts [format "sram_clock_lead: %s read registers at %.3f to %.3f ns, %d buffers" $name $first $last $inserted]
  list $first $last
}

proc sram_clock_lead {target low high {margin 0.02}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set port_name [[$iterm getMTerm] getName]
      if {![regexp {^([AB])_CLK$} $port_name -> port] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_name "[$inst getName]/$port_name"
      set pin [get_pins $pin_name]
      # Write-only ports and BIST clocks have no read registers
      set readers [sram_clock_readers $inst $port]
      if {[llength [get_property $pin clocks]] == 0 || [llength $readers] == 0} {
        continue
      }
      lassign [sram_clock_equalize $readers 0.07 $pin_name] first last

      # Lead the earliest register by the target, or by less where the
      # registers spread so far that the latest would leave the window
      set aim [expr {max($low + 0.03, min($target, $high - $margin - ($last - $first)))}]
      for {set round 0} {1} {incr round} {
        lassign [sram_clock_span $readers] first last
        set arrival [sram_clock_arrival $pin]
        set lead [expr {$first - $arrival}]
        set lead_last [expr {$last - $arrival}]
        if {$lead_last > $high - $margin && $lead > $low + 0.1 && $round < 24} {
          sram_clock_delay $iterm $lead $high
          estimate_parasitics -placement
          continue
        }
        if {$lead >= $aim} {
          break
        }
        set buffer [sram_clock_removable $iterm]
        if {$buffer eq "NULL"} {
          break
        }
        sram_clock_bypass $buffer
        estimate_parasitics -placement
      }

      # Size the cell in front of the pin for the last few picoseconds, which
      # taking out a whole delay buffer overshoots
      set driver [sram_clock_driver [$iterm getNet]]
      if {$lead < $aim && $driver ne "NULL" && [string match sram_clock_delay_* [$driver getName]]} {
        set best [list [[$driver getMaster] getName] $lead]
        foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
          $driver swapMaster [[ord::get_db] findMaster $master]
          estimate_parasitics -placement
          lassign [sram_clock_span $readers] first last
          set arrival [sram_clock_arrival $pin]
          set trial [expr {$first - $arrival}]
          if {$last - $arrival <= $high - $margin && abs($trial - $aim) < abs([lindex $best 1] - $aim)} {
            set best [list $master $trial]
          }
        }
        $driver swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        estimate_parasitics -placement
        lassign [sram_clock_span $readers] first last
        set arrival [sram_clock_arrival $pin]
        set lead [expr {$first - $arrival}]
        set lead_last [expr {$last - $arrival}]
        puts "sram_clock_lead: [$driver getName] sized to [lindex $best 0]"
      }
      set verdict [expr {$lead >= $low && $lead_last <= $high ? "within" : "OUTSIDE"}]
      puts [format "sram_clock_lead: %s leads its %d read registers by %.3f to %.3f ns, %s %.1f to %.1f" \
        $pin_name [llength $readers] $lead $lead_last $verdict $low $high]
      if {$verdict ne "within"} {
        utl::warn FLW 923 "sram_clock_lead: $pin_name leads by $lead to $lead_last ns, outside $low to $high"
      }
    }
  }
}

# Mean arrival at a level's own registers of a clock, macros left out
proc clock_register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell] || $cell eq "swc_port"} continue
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double $value]} continue
    set sum [expr {$sum + $value}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 953 "clock_register_mean: no register of $clock has an arrival"
  }
  return [expr {$sum / $count}]
}
