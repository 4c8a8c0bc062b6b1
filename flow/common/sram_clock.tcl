# SRAM clock lead after the clock tree
#
# The clock plan clocks each SRAM 0.2 to 0.5 ns ahead of the registers of
# its clock, so that the read data, which binds, gains that time. The tree
# builder balances the SRAMs' clock pins to the registers with a chain of
# delay buffers (delaybuf_*) above them. This takes delay buffers out of
# that chain, one at a time, until each SRAM clock pin leads the mean arrival
# of its clock's registers by at least the target. An SRAM clock pin that
# leads by more than the window allows gets buffers in front of it instead.
# Stops with an error when the window cannot be reached.
#
# Usage, in a hook after clock_tree_synthesis, with propagated clocks and
# parasitics estimated:  sram_clock_lead 0.35 0.2 0.5

proc sram_clock_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && [string is double $value]} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 921 "sram_clock_lead: no register of $clock has an arrival"
  }
  return [expr {$sum / $count}]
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

# Put a cell in front of one clock sink, beside it, and return the cell
proc clock_insert {iterm master prefix} {
  set block [ord::get_db_block]
  set old_net [$iterm getNet]
  set name "${prefix}_$::clock_inserts"
  incr ::clock_inserts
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

proc sram_clock_lead {target low high} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "CLOCK" && ![string match *CLK [$mterm getName]]} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_name "[$inst getName]/[$mterm getName]"
      set pin [get_pins $pin_name]
      set clocks [get_property $pin clocks]
      # BIST clock pins are tied off
      if {[llength $clocks] == 0} {
        continue
      }
      if {[llength $clocks] != 1} {
        utl::error FLW 922 "sram_clock_lead: $pin_name has [llength $clocks] clocks"
      }
      set clock [get_name [lindex $clocks 0]]
      for {set round 0} {1} {incr round} {
        set mean [sram_clock_mean $clock]
        set lead [expr {$mean - [get_property $pin arrival_max_rise]}]
        if {$lead > $high - 0.05 && $round < 24} {
          sram_clock_delay $iterm $lead $high
          estimate_parasitics -placement
          continue
        }
        if {$lead >= $target} {
          break
        }
        set buffer [sram_clock_removable $iterm]
        if {$buffer eq "NULL"} {
          break
        }
        sram_clock_bypass $buffer
        estimate_parasitics -placement
      }
      set verdict [expr {$lead >= $low && $lead <= $high ? "within" : "OUTSIDE"}]
      puts [format "sram_clock_lead: %s leads the %s registers' mean %.3f by %.3f ns, %s %.1f to %.1f" \
        $pin_name $clock $mean $lead $verdict $low $high]
      if {$verdict ne "within"} {
        utl::error FLW 923 "sram_clock_lead: $pin_name lead $lead ns is outside $low to $high"
      }
    }
  }
}
