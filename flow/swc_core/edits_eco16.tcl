# Edits of ECO round eco16

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]

# Sign-off's extraction of rounds eco4 to eco10 of run F2 misses one slew at
# the slow corner: wire10998/A sees 2.872 ns against 2.507. Its net,
# net10998, runs from the 8x buffer wire10999 (x 758 um) to u_port0's
# fsi_fcs[28] and a diode beside the driver, and on to the 8x buffer
# wire10998, 942 um east. eco_repair_long_nets chains repeaters toward the
# loads' centre, which lies within 350 um of the driver, so rounds eco11 and
# eco14 left the net alone. Here each load more than 350 um from the
# driver of a net over the slew limit moves to a new 8x repeater, placed
# halfway from the driver to those loads' centre.
proc eco_split_far_loads {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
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
    utl::error FLW 944 "edits: [dict size $nets] nets over the slew limit, more than the round's $limit"
  }
  set repeaters 0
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
    lassign [$driver getAvgXY] found dx dy
    set far {}
    set sx 0
    set sy 0
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) <= 350 * $dbu} continue
      lappend far $load
      incr sx $x
      incr sy $y
    }
    if {[llength $far] == 0} {
      puts "edits: [$net getName] has no load over 350 um from its driver, left alone"
      continue
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    lassign [eco_point_along $dx $dy $cx $cy [expr {$distance / 2.0}]] px py
    lassign [eco_clear_of_blocks [expr {int($px)}] [expr {int($py)}]] px py
    set name [clock_insert_name eco_wire_buffer]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set wire [odb::dbNet_create $block ${name}_net]
    $cell setLocation $px $py
    $cell setPlacementStatus PLACED
    foreach load $far {
      $load disconnect
      $load connect $wire
    }
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $net
      } elseif {[$pin isOutputSignal]} {
        $pin connect $wire
      }
    }
    puts "edits: [$net getName]: [llength $far] of [llength $loads] loads over 350 um from the driver moved to $name at [expr {$px / $dbu}] [expr {$py / $dbu}] um"
    incr repeaters
  }
  puts "edits: [dict size $nets] nets over the slew limit, $repeaters repeaters added"
}

eco_split_far_loads 2

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
