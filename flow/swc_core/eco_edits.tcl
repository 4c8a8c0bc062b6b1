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
