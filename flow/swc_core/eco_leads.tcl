# ECO clock fits at two corners

# The round times the slow and the fast corner in one session, where the
# late derate rules the slow arrival and the early derate the fast one. The
# clock reports read both corners with the late derate, so fast arrivals
# are scaled by the ratio of the two.
set ::eco_fast_scale [expr {1.05 / 0.95}]

proc eco_corner_arrival {pin} {
  set slow [get_property $pin arrival_max_rise]
  set fast [get_property $pin arrival_min_rise]
  if {![string is double -strict $slow] || ![string is double -strict $fast]} {
    utl::error FLW 960 "edits: [get_full_name $pin] has no clock arrival"
  }
  list $slow [expr {$fast * $::eco_fast_scale}]
}

# Earliest and latest arrival at both corners, and the worst slew
proc eco_corner_span {pins} {
  set span {}
  foreach pin $pins {
    lassign [eco_corner_arrival $pin] slow fast
    set slew [get_property $pin slew_max]
    if {$span eq ""} {
      set span [list $slow $slow $fast $fast $slew]
      continue
    }
    lassign $span slow_low slow_high fast_low fast_high worst
    set span [list [expr {min($slow_low, $slow)}] [expr {max($slow_high, $slow)}] \
      [expr {min($fast_low, $fast)}] [expr {max($fast_high, $fast)}] [expr {max($worst, $slew)}]]
  }
  return $span
}

proc eco_apply_choice {cells choice} {
  foreach step $choice {
    lassign $step index master
    [lindex $cells $index] swapMaster [[ord::get_db] findMaster $master]
  }
}

proc eco_masters_of {cells} {
  lmap cell $cells {[$cell getMaster] getName}
}

proc eco_restore {cells masters} {
  foreach cell $cells master $masters {
    $cell swapMaster [[ord::get_db] findMaster $master]
  }
}

# A round routes the input net of every resized cell again. Round eco16's
# new loads on clknet_7_62_0_core_clk_regs routed that upper net again and
# took 0.23 ns off all five of its leaves (run F2).
proc eco_on_upper_net {cell} {
  set driver [sram_clock_driver [[sram_clock_signal_iterm $cell 0] getNet]]
  expr {$driver ne "NULL" && [regexp {^clkbuf_[0-9]+_} [$driver getName]]}
}

# Span of the pins under each ladder choice of one or two cells
proc eco_ladder_spans {cells pins} {
  set masters [lmap entry $::eco_clock_ladder {lindex $entry 0}]
  set old [eco_masters_of $cells]
  set choices {}
  for {set index 0} {$index < [llength $cells]} {incr index} {
    foreach master $masters {
      lappend choices [list [list $index $master]]
    }
  }
  if {[llength $cells] == 2} {
    foreach one $masters {
      foreach two $masters {
        lappend choices [list [list 0 $one] [list 1 $two]]
      }
    }
  }
  set spans [list [list {} [eco_corner_span $pins] 0]]
  foreach choice $choices {
    eco_apply_choice $cells $choice
    set upper 0
    foreach step $choice {
      incr upper [eco_on_upper_net [lindex $cells [lindex $step 0]]]
    }
    lappend spans [list $choice [eco_corner_span $pins] $upper]
    eco_restore $cells $old
  }
  return $spans
}

# Cells that tune a group of read registers. A tree leaf that clocks the
# group alone, beside the tree's dummy loads, counts too: five such leaves
# of u_bank4 and u_bank5 led by 0.15 to 0.19 ns after round eco16 (run F2).
proc eco_group_cells {iterms} {
  set own [lrange [eco_clock_own_cells $iterms] 0 1]
  if {[llength $own]} {
    return $own
  }
  set net [[lindex $iterms 0] getNet]
  set driver [sram_clock_driver $net]
  if {$driver eq "NULL" || ![regexp {^(clkbuf_leaf_|clock_port_register_)} [$driver getName]]} {
    return {}
  }
  set sinks [lmap iterm $iterms {$iterm getId}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $driver || [string match clkload* [$inst getName]]} continue
    if {[$iterm getId] ni $sinks} {
      return {}
    }
  }
  return [list $driver]
}

# Room left inside the window at both corners
proc eco_lead_room {group clock low high} {
  lassign $group slow_low slow_high fast_low fast_high
  lassign $clock slow fast
  expr {min($slow_low - $slow - $low, $high - $slow_high + $slow, \
    $fast_low - $fast - $low, $high - $fast_high + $fast)}
}

# Best choice of each group for one clock pin arrival, and the worst room.
# A choice that moves its group by a nanosecond pays 50 ps of room, and one
# that routes an upper net again pays 5 ps. Without the first, u_link_ram's
# pin and read registers went 0.5 ns later together on a trial, for a few
# picoseconds of room, and hold at its address pins failed.
proc eco_port_room {clock_at group_spans caps low high slew_limit} {
  set worst ""
  set picks {}
  foreach spans $group_spans cap $caps {
    set now [lindex $spans 0 1]
    set pick ""
    foreach entry $spans {
      lassign $entry choice span upper
      if {$choice ne "" && ([lindex $span 4] > $slew_limit || [lindex $span 1] > $cap)} continue
      set room [eco_lead_room $span $clock_at $low $high]
      set drift [expr {abs([lindex $span 0] + [lindex $span 1] - [lindex $now 0] - [lindex $now 1]) / 2.0}]
      set score [expr {$room - 0.05 * $drift - 0.005 * $upper}]
      if {$pick eq "" || $score > [lindex $pick 2] + 0.001} {
        set pick [list $choice $room $score]
      }
    }
    lappend picks [lindex $pick 0]
    if {$worst eq "" || [lindex $pick 1] < $worst} {
      set worst [lindex $pick 1]
    }
  }
  list $worst $picks
}

# Best swap of one cell, or two together, on a clock pin's chain
proc eco_chain_move {chain width clock_pin group_spans caps low high slew_limit room} {
  set masters [lmap entry $::eco_clock_ladder {lindex $entry 0}]
  set old [eco_masters_of $chain]
  set choices {}
  for {set one 0} {$one < [llength $chain]} {incr one} {
    foreach first $masters {
      if {$first eq [lindex $old $one]} continue
      if {$width == 1} {
        lappend choices [list [list $one $first]]
        continue
      }
      for {set two [expr {$one + 1}]} {$two < [llength $chain]} {incr two} {
        foreach second $masters {
          if {$second ne [lindex $old $two]} {
            lappend choices [list [list $one $first] [list $two $second]]
          }
        }
      }
    }
  }
  set move ""
  foreach choice $choices {
    eco_apply_choice $chain $choice
    set trial [eco_port_room [eco_corner_arrival $clock_pin] $group_spans $caps $low $high $slew_limit]
    eco_restore $chain $old
    if {[lindex $trial 0] > $room + 0.001} {
      set move [list $choice $trial]
      set room [lindex $trial 0]
    }
  }
  return $move
}

# Fit one read port at both corners by swaps
proc eco_fit_port {entry low high slew_limit port_cap latest keep} {
  lassign $entry clock name readers groups
  set clock_pin [sram_clock_pin $clock]

  # Leave a port with room as it is
  lassign [eco_corner_arrival $clock_pin] slow fast
  set room [eco_lead_room [eco_corner_span [lmap iterm $readers {sram_clock_pin $iterm}]] [list $slow $fast] $low $high]
  if {$room >= $keep} {
    return [list $room 0]
  }

  # Time each group's choices
  set group_cells {}
  set group_spans {}
  set caps {}
  dict for {net iterms} $groups {
    set cells [eco_group_cells $iterms]
    set pins [lmap iterm $iterms {sram_clock_pin $iterm}]
    if {[llength $cells]} {
      lappend group_spans [eco_ladder_spans $cells $pins]
    } else {
      lappend group_spans [list [list {} [eco_corner_span $pins] 0]]
    }
    lappend group_cells $cells

    # Hold scan port registers to sign-off's port skew
    set cap $latest
    if {[llength $cells] && [string match clock_port_register_* [[lindex $cells 0] getName]]} {
      set cap [expr {min($latest, $port_cap)}]
    }
    lappend caps $cap
  }

  # Walk the clock pin's chain, its own driver kept for the slew. Where the
  # room lies in the ratio of the chain's cells, one swap alone loses delay
  # that a second has to give back.
  set chain [lrange [eco_clock_chain $clock] 1 end]
  set best [eco_port_room [list $slow $fast] $group_spans $caps $low $high $slew_limit]
  set swaps 0
  for {set step 0} {$step < 8} {incr step} {
    set move [eco_chain_move $chain 1 $clock_pin $group_spans $caps $low $high $slew_limit [lindex $best 0]]
    if {$move eq "" && [lindex $best 0] < 0} {
      set move [eco_chain_move $chain 2 $clock_pin $group_spans $caps $low $high $slew_limit [lindex $best 0]]
    }
    if {$move eq ""} break
    lassign $move choice best
    eco_apply_choice $chain $choice
    incr swaps [llength $choice]
  }

  # Apply each group's choice
  lassign $best worst picks
  foreach cells $group_cells choice $picks {
    eco_apply_choice $cells $choice
    incr swaps [llength $choice]
  }
  list $worst $swaps
}

# Split each sg13g2_dlygate4sd3_1 of an SRAM clock chain into three
# sg13g2_dlygate4sd1_1. With the sharp slews inside a chain the long cell
# shrinks 2.29 to 2.31 times from slow to fast and the short one 2.40 to
# 2.47 times, against about 2.36 for the register tree. On run F2 the groups
# of u_free_ram, u_bank1 and u_bank7 whose lead shrinks 2.46 to 2.58 times
# met the window only behind split chains. The new cells stand beside the
# chain, so their nets stay short.
proc eco_split_delay_cells {clock name} {
  set split 0
  foreach cell [eco_clock_chain $clock] {
    if {[[$cell getMaster] getName] ne "sg13g2_dlygate4sd3_1"} continue
    $cell swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
    set input [sram_clock_signal_iterm $cell 0]
    for {set count 0} {$count < 2} {incr count} {
      set input [sram_clock_signal_iterm [clock_insert $input sg13g2_dlygate4sd1_1 sram_clock_delay] 0]
    }
    incr split
  }
  puts "edits: $name, $split delay cells split in three"
  return $split
}

# Fit every SRAM read port's lead at both corners. The register tree and
# the macro tree part at the clock root, and a group's lead shrinks 1.2 to
# 2.6 times from slow to fast with its share of wire and cells, so a lead
# aimed at the slow corner alone leaves groups under 0.2 ns at fast.
proc eco_fit_sram_leads {low high slew_limit port_over keep {split_below ""}} {
  set ports [eco_sram_read_ports]
  set before [dict create]
  foreach entry $ports {
    lassign $entry clock name readers groups
    dict set before $name [list [eco_corner_arrival [sram_clock_pin $clock]] \
      [eco_corner_span [lmap iterm $readers {sram_clock_pin $iterm}]]]
  }

  # Take the caps from the registers as they are
  set port_cap [expr {[clock_register_mean core_clk] + $port_over}]
  set latest 0.0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && ![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set latest [expr {max($latest, $value)}]
    }
  }
  puts [format "edits: read registers held under %.3f ns at slow, scan port registers under %.3f" $latest $port_cap]

  # Fit twice, since later ports' swaps load the same upper nets
  for {set pass 1} {$pass <= 2} {incr pass} {
    set outside 0
    set swaps 0
    foreach entry $ports {
      lassign [eco_fit_port $entry $low $high $slew_limit $port_cap $latest $keep] worst count
      incr swaps $count
      if {$worst < 0} {
        incr outside
      }
    }
    puts "edits: pass $pass, $swaps swaps, $outside read ports outside $low to $high ns"
  }

  # Split the chains of ports short of room
  if {$split_below ne ""} {
    set split {}
    foreach entry $ports {
      lassign $entry clock name readers groups
      lassign [eco_corner_arrival [sram_clock_pin $clock]] slow fast
      set room [eco_lead_room [eco_corner_span [lmap iterm $readers {sram_clock_pin $iterm}]] [list $slow $fast] $low $high]
      if {$room < $split_below && [eco_split_delay_cells $clock $name] > 0} {
        lappend split $entry
      }
    }
    foreach entry $split {
      eco_fit_port $entry $low $high $slew_limit $port_cap $latest $split_below
    }
    puts "edits: [llength $split] read ports fitted again behind split chains"
  }

  # Report each port
  foreach entry $ports {
    lassign $entry clock name readers groups
    lassign [eco_corner_arrival [sram_clock_pin $clock]] slow fast
    lassign [eco_corner_span [lmap iterm $readers {sram_clock_pin $iterm}]] slow_low slow_high fast_low fast_high
    lassign [dict get $before $name] was_clock was_span
    lassign $was_clock was_slow was_fast
    lassign $was_span was_slow_low was_slow_high was_fast_low was_fast_high
    set room [eco_lead_room [list $slow_low $slow_high $fast_low $fast_high] [list $slow $fast] $low $high]
    puts [format "edits: %s lead %.3f to %.3f ns at slow and %.3f to %.3f at fast (were %.3f to %.3f and %.3f to %.3f), %s by %.3f" \
      $name [expr {$slow_low - $slow}] [expr {$slow_high - $slow}] [expr {$fast_low - $fast}] [expr {$fast_high - $fast}] \
      [expr {$was_slow_low - $was_slow}] [expr {$was_slow_high - $was_slow}] [expr {$was_fast_low - $was_fast}] \
      [expr {$was_fast_high - $was_fast}] [expr {$room >= 0 ? "within" : "OUTSIDE"}] [expr {abs($room)}]]
  }
}

# Clock pins of the register pairs that cross between two clocks, as the
# flat clock report takes them. The next timing query frees the path ends,
# so their pins are read first.
proc eco_crossing_pairs {from to} {
  set pairs {}
  foreach {launch capture} [list $from $to $to $from] {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set names {}
    foreach end $ends {
      lappend names [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    foreach pair $names {
      set clocks {}
      foreach name $pair {
        set clock [get_pins -quiet "[join [lrange [split $name /] 0 end-1] /]/CLK"]
        if {[llength $clock] == 1} {
          lappend clocks $clock
        }
      }
      if {[llength $clocks] == 2} {
        lappend pairs $clocks
      }
    }
  }
  return $pairs
}

# Widest capture minus launch over the pairs, at either corner
proc eco_crossing_widest {pairs} {
  set widest 0.0
  foreach pair $pairs {
    lassign [eco_corner_arrival [lindex $pair 0]] launch_slow launch_fast
    lassign [eco_corner_arrival [lindex $pair 1]] capture_slow capture_fast
    set widest [expr {max($widest, abs($capture_slow - $launch_slow), abs($capture_fast - $launch_fast))}]
  }
  return $widest
}

# Centre a clock on its crossing with another by swaps on its root chain.
# The clock hook balances hclk against every core_clk register on placement
# parasitics, where the deep core_clk tree reads 0.24 ns later than routed
# and the shallow hclk tree the same (run F2).
proc eco_center_clock {clock other limit} {
  set block [ord::get_db_block]

  # Find the root chain
  set net [[$block findBTerm $clock] getNet]
  set chain {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match clock_balance_* [[lindex $loads 0] getName]]} break
    lappend chain [lindex $loads 0]
    set net [[sram_clock_signal_iterm [lindex $loads 0] 1] getNet]
  }
  if {[llength $chain] == 0} {
    utl::error FLW 961 "edits: $clock has no delay chain at its root"
  }

  # Read the crossing
  set pairs [eco_crossing_pairs $clock $other]
  if {[llength $pairs] == 0} {
    utl::error FLW 962 "edits: no register pair crosses between $clock and $other"
  }
  set before [eco_crossing_widest $pairs]

  # Swap one cell at a time
  set masters [lmap entry $::eco_clock_ladder {lindex $entry 0}]
  set best $before
  set swaps 0
  for {set step 0} {$step < 4} {incr step} {
    set move ""
    foreach cell $chain {
      set old [[$cell getMaster] getName]
      foreach master $masters {
        if {$master eq $old} continue
        $cell swapMaster [[ord::get_db] findMaster $master]
        set widest [eco_crossing_widest $pairs]
        if {$widest < [expr {$move eq "" ? $best : [lindex $move 2]}] - 0.001} {
          set move [list $cell $master $widest]
        }
      }
      $cell swapMaster [[ord::get_db] findMaster $old]
    }
    if {$move eq ""} break
    lassign $move cell master best
    $cell swapMaster [[ord::get_db] findMaster $master]
    incr swaps
  }
  puts [format "edits: %s and %s cross on %d register pairs within %.3f ns (were %.3f), %d swaps on %d root cells" \
    $clock $other [llength $pairs] $best $before $swaps [llength $chain]]
  if {$best > $limit} {
    utl::warn FLW 963 "edits: $clock and $other still cross within $best ns, over $limit"
  }
}
