# Netlist edits for the ECO rounds

source [file join $::env(PROJECT_DIR) flow common sram_clock.tcl]

# Size up weak buffers on failing paths. Repair split heavy nets with 1x and
# 2x buffers, and on run T9's extraction some of them drive slews of 0.4 to
# 1.9 ns on failing paths, among them the lookup's request fanout and the
# segment manager's reset. A swap keeps the extracted parasitics of both
# nets, which the resizer's own moves do not.
proc eco_size_weak_buffers {} {
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_buf_1 sg13g2_buf_2}} continue
    set pin [get_pins [$inst getName]/X]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double $slack] || $slack >= 0} continue
    set slew [get_property $pin slew_max]
    if {$slew < 0.4} continue
    set stronger [expr {$slew > 1.0 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    incr sized
  }
  puts "edits: $sized weak buffers on failing paths sized up"
}

# Put a buffer beside a driver, to take every load of its net
proc eco_buffer_output {iterm master} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set name [clock_insert_name eco_wire_buffer]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set wire [odb::dbNet_create $block ${name}_net]
  $cell setLocation {*}[[$iterm getInst] getLocation]
  $cell setPlacementStatus PLACED
  foreach load [$net getITerms] {
    if {$load ne $iterm} {
      $load disconnect
      $load connect $wire
    }
  }
  foreach port [$net getBTerms] {
    $port disconnect
    $port connect $wire
  }
  foreach pin [$cell getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $wire
    }
  }
}

# Buffer the long wires of weak gates near failing paths. Logic gates of the
# segment manager drive wires of 140 to 290 fF with slews of 1.3 to 2 ns,
# where no stronger cell of the same function exists, and the resizer does
# not buffer a net with extracted parasitics (RSZ-0075). An 8x buffer beside
# the driver takes the wire. The cells are made here, since insert_buffer
# crashed on this database (odb makeNewInstName). Gates whose setup slack is
# under slack_below and whose output slew is over slew_over are taken; with a
# positive slack_below, the least slack first and at most limit of them.
proc eco_buffer_weak_gates {limit {slack_below 0.0} {slew_over 0.8}} {
  set weak {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {$slack eq "" || ![string is double $slack] || $slack >= $slack_below} continue
      if {[get_property $pin slew_max] < $slew_over} continue
      lappend weak [list $slack $iterm]
    }
  }
  if {$slack_below <= 0 && [llength $weak] > $limit} {
    utl::error FLW 935 "edits: [llength $weak] wires to buffer, more than the round's $limit"
  }
  # Round eco3 took its gates in the database's order: keep it there
  if {$slack_below > 0} {
    set weak [lsort -real -index 0 $weak]
  }
  set taken [lrange $weak 0 [expr {$limit - 1}]]
  foreach entry $taken {
    eco_buffer_output [lindex $entry 1] sg13g2_buf_8
  }
  puts "edits: [llength $taken] of [llength $weak] long wires of weak gates with setup slack under $slack_below ns and slew over $slew_over ns buffered"
}

# A point moved out of every macro and partition, with a margin
proc eco_clear_of_blocks {x y} {
  set block [ord::get_db_block]
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  list $x $y
}

# Put a buffer at a point, to take every load of a driver's net
proc eco_buffer_at {iterm master x y} {
  eco_buffer_output $iterm $master
  set net [$iterm getNet]
  foreach load [$net getITerms] {
    if {$load ne $iterm && [string match eco_wire_buffer_* [[$load getInst] getName]]} {
      set cell [$load getInst]
    }
  }
  lassign [eco_clear_of_blocks $x $y] x y
  $cell setLocation $x $y
  return $cell
}

# The point at a distance along an L-shaped route from one point to
# another, which runs along x first
proc eco_point_along {x0 y0 x1 y1 along} {
  set run_x [expr {abs($x1 - $x0)}]
  if {$along <= $run_x} {
    return [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}] $y0]
  }
  list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run_x)}]
}

# Repair the nets over the slew or capacitance limit. The round's own
# repair_design buffers such nets with 1x buffers placed at the driver's end,
# because the nets that it adds carry no parasitics, and on run T11's
# extraction 24 nets broke the limits, most of them behind such buffers,
# partition outputs and NAND gates that drive wires of up to 950 um. Each
# net gets an 8x driver (a swap for a weaker buffer, a buffer beside any
# other driver), and a net whose loads lie more than 350 um away gets a chain
# of 8x repeaters, one every 700 um at most along the route, the last at the
# loads' centre. A tie cell far from its load is moved beside it.
proc eco_repair_long_nets {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "edits: $name is no pin of a cell, left alone"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} continue
    set net [sta::sta_to_db_net [lindex $net 0]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set nets $net 1
    }
  }
  if {[dict size $nets] > $limit} {
    utl::error FLW 936 "edits: [dict size $nets] nets over the limits, more than the round's $limit"
  }
  set repeaters 0
  set moved 0
  foreach net [dict keys $nets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      puts "edits: [$net getName] has no driver or no load inside the block, left alone"
      continue
    }
    set master [[$driver getInst] getMaster]

    # Move a tie cell beside its only load
    if {[string match sg13g2_tie* [$master getName]] && [llength $loads] == 1} {
      [$driver getInst] setLocation {*}[[[lindex $loads 0] getInst] getLocation]
      incr moved
      continue
    }

    # Give the net an 8x driver
    if {[string match sg13g2_buf_* [$master getName]]} {
      if {[$master getName] ne "sg13g2_buf_16"} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      }
    } else {
      lassign [$driver getAvgXY] found x y
      set driver [[eco_buffer_at $driver sg13g2_buf_8 $x $y] findITerm X]
      incr repeaters
    }

    # Chain repeaters toward the loads
    set sx 0
    set sy 0
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance < 350 * $dbu} continue
    set count [expr {int(ceil($distance / (700.0 * $dbu)))}]
    set points {}
    for {set step 1} {$step <= $count} {incr step} {
      lassign [eco_point_along $dx $dy $cx $cy [expr {$distance * $step / double($count)}]] px py
      lappend points [list [expr {int($px)}] [expr {int($py)}]]
    }
    # Insert from the loads back toward the driver
    foreach point [lreverse $points] {
      eco_buffer_at $driver sg13g2_buf_8 {*}$point
      incr repeaters
    }
  }
  puts "edits: [dict size $nets] nets over the limits, $repeaters buffers added, $moved tie cells moved"
}

# Give each partition's clock pin a driver of its own, beside the pin, with
# 16x repeaters at most 700 um apart toward the old driver. Round eco4 drove
# the four partitions' core_clk pins from one 16x buffer over 2.8 mm of wire:
# the outer two pins saw slews of 1.1 ns at the slow corner (sign-off's
# extraction, run T10), their views are timed at that slew, and flat timing
# missed hold inside them on the descriptor queue's address pins, where the
# long branch into each partition is derated on one side of the path only.
# The partition's diode beside the pin moves to the new net.
proc eco_buffer_partition_clocks {pin_name master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 937 "edits: [$inst getName]/$pin_name is not connected"
    }
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      }
    }
    if {$driver eq ""} {
      utl::error FLW 938 "edits: the net of [$inst getName]/$pin_name has no driver inside the block"
    }
    lassign [$iterm getAvgXY] found px py
    lassign [$driver getAvgXY] found dx dy

    # The pin and its diode move to a net of their own
    set name [clock_insert_name partition_clock_buffer]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set wire [odb::dbNet_create $block ${name}_net]
    $wire setSigType CLOCK
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
      lassign [$load getAvgXY] found ax ay
      if {abs($ax - $px) + abs($ay - $py) < 30 * $dbu} {
        $load disconnect
        $load connect $wire
      }
    }
    $iterm disconnect
    $iterm connect $wire
    [$cell findITerm X] connect $wire
    [$cell findITerm A] connect $net
    lassign [eco_clear_of_blocks $px $py] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr added

    # Repeaters toward the old driver, along x first from the pin
    set distance [expr {abs($px - $dx) + abs($py - $dy)}]
    set count [expr {int(ceil($distance / (700.0 * $dbu))) - 1}]
    set next $cell
    for {set step 1} {$step <= $count} {incr step} {
      lassign [eco_point_along $px $py $dx $dy [expr {$distance * $step / double($count + 1)}]] rx ry
      set name [clock_insert_name partition_clock_buffer]
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set link [odb::dbNet_create $block ${name}_net]
      $link setSigType CLOCK
      set input [$next findITerm A]
      $input disconnect
      $input connect $link
      [$repeater findITerm X] connect $link
      [$repeater findITerm A] connect $net
      lassign [eco_clear_of_blocks [expr {int($rx)}] [expr {int($ry)}]] x y
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      set next $repeater
      incr added
    }
    puts "edits: [$inst getName]/$pin_name driven by $master beside the pin, [expr {$distance / $dbu}] um from [[$driver getInst] getName], $count repeaters"
  }
  puts "edits: $added clock buffers for the partitions' $pin_name pins"
}
