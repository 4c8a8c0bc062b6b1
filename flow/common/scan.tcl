# Scan insertion and stitching

# Swap every flip-flop for its scan twin and tie the scan enables to a port.
# On this kit scan_replace crashes once the power grid is built, so call this
# from the floorplan step.
proc scan_insert {enable_port} {
  set block [ord::get_db_block]
  set enable_bterm [$block findBTerm $enable_port]
  if {$enable_bterm eq "NULL"} {
    utl::error FLW 901 "scan: no port $enable_port"
  }
  set enable [$enable_bterm getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $enable_port]
    $enable_bterm connect $enable
  }

  scan_replace

  set count 0
  foreach inst [scan_flops] {
    set pin [$inst findITerm SCE]
    if {[$pin getNet] eq "NULL"} {
      $pin connect $enable
    }
    incr count
  }
  puts "scan: $count flip-flops swapped, enables on $enable_port"
  if {$count == 0} {
    utl::error FLW 902 "scan: no flip-flop was swapped"
  }
}

# Find every cell with scan data and scan enable pins
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Name the clock port that drives a clock pin, through buffers, inverters
# and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net "NULL"
    foreach name {CLK A A_N} {
      set pin [$driver findITerm $name]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set net [$pin getNet]
        break
      }
    }
  }
  return ""
}

# Find the scan flip-flops whose data pin a net drives
proc scan_load_flop {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "D" && [[$pin getInst] findITerm SCD] ne "NULL"} {
      lappend found [$pin getInst]
    }
  }
  return $found
}

# Give a flip-flop's output a net if it has none
proc scan_q_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [scan_new_net "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Take the centre of an instance
proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Create a net, failing if the name is taken
proc scan_new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 903 "scan: cannot create net $name"
  }
  return $net
}

# Create a placed instance of a kit cell
proc scan_new_inst {master_name name location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 904 "scan: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Remove a net that only a tie cell drives any more, with the tie
proc scan_drop_ties {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      return
    }
    lappend drivers [$pin getInst]
  }
  foreach inst $drivers {
    if {[string match "*tie*" [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# A point just inside the core next to a port
proc scan_near_port {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 4000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
  return [list $x $y]
}

# Order the flip-flops into chains by clock domain and location and wire
# them to the scan ports.
#
# The flops of each domain are taken in a snake over horizontal bands, and
# the sequence is cut into chains of equal length. A lockup latch clocked by
# the launching flop's clock is put where a chain changes domain. Every
# synchronizer first stage is followed at once by its second stage, so no
# chain ends on a first stage and a first stage feeds nothing but the next
# stage.
proc scan_stitch {args} {
  set options [dict merge {
    -chains 4
    -scan_in scan_in
    -scan_out scan_out
    -domains {}
    -band 40.0
    -lockup sg13g2_dllrq_1
    -tie sg13g2_tiehi
    -buffer sg13g2_buf_2
    -first_stage {*stage1*}
  } $args]
  set block [ord::get_db_block]
  set chains [dict get $options -chains]
  set band [ord::microns_to_dbu [dict get $options -band]]

  set flops [scan_flops]
  puts "scan: stitching [llength $flops] flip-flops into $chains chains"

  # Group by the clock port behind each flop
  set domain_of {}
  foreach inst $flops {
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      utl::error FLW 905 "scan: [$inst getName] has no clock from a port"
    }
    dict set domain_of [$inst getName] $root
  }
  set domains [dict get $options -domains]
  foreach root [lsort -unique [dict values $domain_of]] {
    if {$root ni $domains} {
      lappend domains $root
    }
  }

  # Pair each synchronizer first stage with the stage it feeds
  set follower {}
  set followed {}
  foreach inst $flops {
    set name [$inst getName]
    set q_net [[$inst findITerm Q] getNet]
    set foreign 0
    set d_net [[$inst findITerm D] getNet]
    if {$d_net ne "NULL"} {
      foreach pin [$d_net getITerms] {
        set source [$pin getInst]
        if {[$pin isOutputSignal] && [dict exists $domain_of [$source getName]]
            && [dict get $domain_of [$source getName]] ne [dict get $domain_of $name]} {
          set foreign 1
        }
      }
    }
    if {!([string match [dict get $options -first_stage] $name] || $foreign) || $q_net eq "NULL"} {
      continue
    }
    set next [scan_load_flop $q_net]
    if {[llength $next] != 1} {
      utl::warn FLW 906 "scan: first stage $name feeds [llength $next] flip-flops"
      continue
    }
    dict set follower $name [lindex $next 0]
    dict set followed [[lindex $next 0] getName] 1
  }
  puts "scan: [dict size $follower] synchronizer first stages kept with their second stage"

  # Snake over bands within each domain
  set sequence {}
  foreach domain $domains {
    set keyed {}
    foreach inst $flops {
      set name [$inst getName]
      if {[dict get $domain_of $name] ne $domain || [dict exists $followed $name]} {
        continue
      }
      lassign [scan_location $inst] x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $name $inst]
    }
    foreach item [lsort -integer -index 0 -decreasing [lsort -integer -index 1 $keyed]] {
      set inst [lindex $item 3]
      set unit [list $inst]
      while {[dict exists $follower [[lindex $unit end] getName]]} {
        lappend unit [dict get $follower [[lindex $unit end] getName]]
      }
      lappend sequence $unit
    }
  }

  # Cut into chains of about equal length, never inside a unit
  set total [llength $flops]
  set cuts {}
  set count 0
  set chain {}
  foreach unit $sequence {
    lappend chain {*}$unit
    incr count [llength $unit]
    if {[llength $cuts] < $chains - 1 && $count >= $total * ([llength $cuts] + 1) / $chains} {
      lappend cuts $chain
      set chain {}
    }
  }
  lappend cuts $chain

  # One tie cell holds every lockup latch's reset off
  set tie_net ""
  set lockups 0
  for {set index 0} {$index < [llength $cuts]} {incr index} {
    set members [lindex $cuts $index]
    set in_bterm [$block findBTerm "[dict get $options -scan_in]\[$index\]"]
    set out_bterm [$block findBTerm "[dict get $options -scan_out]\[$index\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
      utl::error FLW 907 "scan: chain $index has no scan ports"
    }

    # Scan input through a buffer at the pin
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
      set in_net [scan_new_net "scan_in_port_$index"]
      $in_bterm connect $in_net
    }
    set buffer [scan_new_inst [dict get $options -buffer] "scan_in_buffer_$index" [scan_near_port $in_bterm]]
    set driven [scan_new_net "scan_in_$index"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm X] connect $driven

    set previous ""
    foreach inst $members {
      if {$previous ne ""} {
        set driven [scan_q_net $previous]
        set from [dict get $domain_of [$previous getName]]
        set to [dict get $domain_of [$inst getName]]
        if {$from ne $to} {
          if {$tie_net eq ""} {
            set tie [scan_new_inst [dict get $options -tie] "scan_lockup_tie" [scan_location $previous]]
            set tie_net [scan_new_net "scan_lockup_reset_n"]
            [$tie findITerm L_HI] connect $tie_net
          }
          set latch [scan_new_inst [dict get $options -lockup] "scan_lockup_$lockups" [scan_location $previous]]
          set latched [scan_new_net "scan_lockup_q_$lockups"]
          [$latch findITerm D] connect $driven
          [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
          [$latch findITerm RESET_B] connect $tie_net
          [$latch findITerm Q] connect $latched
          set driven $latched
          puts "scan: chain $index lockup latch between $from and $to after [$previous getName]"
          incr lockups
        }
      }
      set scan_pin [$inst findITerm SCD]
      if {[$scan_pin getNet] ne "NULL"} {
        $scan_pin disconnect
      }
      $scan_pin connect $driven
      set previous $inst
    }

    # Scan output through a buffer at the pin, in place of the RTL's tie
    set out_net [$out_bterm getNet]
    if {$out_net ne "NULL"} {
      $out_bterm disconnect
      scan_drop_ties $out_net
    }
    set port_net [scan_new_net "scan_out_port_$index"]
    $out_bterm connect $port_net
    set buffer [scan_new_inst [dict get $options -buffer] "scan_out_buffer_$index" [scan_near_port $out_bterm]]
    [$buffer findITerm A] connect [scan_q_net $previous]
    [$buffer findITerm X] connect $port_net
    puts "scan: chain $index has [llength $members] flip-flops, from [[lindex $members 0] getName] to [$previous getName]"
  }
  puts "scan: $lockups lockup latches"
}
