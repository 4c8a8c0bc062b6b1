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

# Buffer the long wires of weak gates on failing paths. Logic gates of the
# segment manager drive wires of 140 to 290 fF with slews of 1.3 to 2 ns,
# where no stronger cell of the same function exists, and the resizer does
# not buffer a net with extracted parasitics (RSZ-0075). An 8x buffer beside
# the driver takes the wire. The cells are made here, since insert_buffer
# crashed on this database (odb makeNewInstName).
proc eco_buffer_weak_gates {limit} {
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
      if {$slack eq "" || ![string is double $slack] || $slack >= 0} continue
      if {[get_property $pin slew_max] < 0.8} continue
      lappend weak $iterm
    }
  }
  if {[llength $weak] > $limit} {
    utl::error FLW 935 "edits: [llength $weak] wires to buffer, more than the round's $limit"
  }
  foreach iterm $weak {
    eco_buffer_output $iterm sg13g2_buf_8
  }
  puts "edits: [llength $weak] long wires of weak gates on failing paths buffered"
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
      set along [expr {$distance * $step / double($count)}]
      set run_x [expr {abs($cx - $dx)}]
      if {$along <= $run_x} {
        set px [expr {$dx + ($cx > $dx ? 1 : -1) * $along}]
        set py $dy
      } else {
        set px $cx
        set py [expr {$dy + ($cy > $dy ? 1 : -1) * ($along - $run_x)}]
      }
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
