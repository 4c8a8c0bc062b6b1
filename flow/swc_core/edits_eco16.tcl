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

# Sign-off's clock check on round eco11 of run F2 fails the port skew of
# core_clk at the slow corner: u_xbar.bank_q[368], which ends the top's scan
# chain to scan_out[2], arrives at 4.513 ns against a mean of 3.969 ns over
# the block's core_clk registers (limit 0.5 ns), and one more port register
# is over. The register is a read register of u_bank5, whose latest leaf
# group arrives late on the tree's own wires, and round eco12 brings the
# other groups to it. The read path from u_bank5 to it has 1.16 ns of setup
# slack, so the register alone can come earlier. Each core_clk register on
# a scan port's path that arrives more than over ns after the mean at the
# slow corner (arrivals are read with the late derate and divided by it, as
# sign-off reads them without) moves to the input net of its clock driver,
# up to three levels, and gets a clock cell of its own beside it, fitted
# along the ladder to aim ns after the mean. Its SRAM's clock pin then
# leads it by less than before, and the lead of each read port is printed.
proc eco_pull_port_registers {clock over aim derate limit} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [sram_clock_pin $iterm]
    if {[lsearch [get_full_name [get_property $pin clocks]] $clock] < 0} continue
    set arrival [sram_clock_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 945 "edits: no $clock register found"
  }
  set mean [expr {$sum / $count}]
  puts [format "edits: %d %s registers, mean arrival %.3f ns (%.3f without the derate)" $count $clock $mean [expr {$mean / $derate}]]

  # Registers that drive a scan output or take a scan input, through
  # buffers and delay cells
  set insts {}
  foreach port [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[} [$port getName]] || [$port getNet] eq "NULL"} continue
    set nets [list [$port getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} continue
          if {[$port getIoType] eq "OUTPUT" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
          if {[$inst findITerm CLK] ne "NULL"} {
            lappend insts $inst
          } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            lappend next [[sram_clock_signal_iterm $inst [expr {[$port getIoType] ne "OUTPUT"}]] getNet]
          }
        }
      }
      set nets $next
    }
  }
  set insts [lsort -unique $insts]
  puts "edits: [llength $insts] registers on the scan ports' paths"
  set late {}
  foreach inst $insts {
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
    if {[lsearch $late $clock_iterm] >= 0} continue
    set clock_pin [sram_clock_pin $clock_iterm]
    if {[lsearch [get_full_name [get_property $clock_pin clocks]] $clock] < 0} continue
    set excess [expr {([sram_clock_arrival $clock_pin] - $mean) / $derate}]
    if {$excess > $over} {
      lappend late $clock_iterm
      puts [format "edits: port register %s at %.3f ns, %.3f after the mean" [$inst getName] \
        [expr {[sram_clock_arrival $clock_pin] / $derate}] $excess]
    }
  }
  if {[llength $late] > $limit} {
    utl::error FLW 946 "edits: [llength $late] late port registers, more than the round's $limit"
  }
  set want [expr {$mean + $aim * $derate}]
  foreach iterm $late {
    set pin [sram_clock_pin $iterm]
    set before [sram_clock_arrival $pin]
    set levels 0
    set cell ""
    while {$levels < 3} {
      set driver [sram_clock_driver [$iterm getNet]]
      if {$driver eq "NULL" || [[$driver getMaster] isBlock]} break
      set upper [[sram_clock_signal_iterm $driver 0] getNet]
      $iterm disconnect
      $iterm connect $upper
      incr levels
      set cell [clock_insert $iterm [eco_clock_cell_for [expr {max($want - [sram_clock_arrival $pin], 0.1)}]] clock_port_register]
      set error [eco_clock_fit [list $cell] $pin $want]
      if {$error <= 0.05} break
      # Still late with its own cell: take the cell out and go one level up
      sram_clock_bypass $cell
      set cell ""
    }
    if {$cell eq ""} {
      utl::error FLW 947 "edits: [[$iterm getInst] getName] stays late after $levels levels"
    }
    puts [format "edits: %s from %.3f to %.3f ns (%.3f after the mean), %d levels up, behind %s (%s)" \
      [[$iterm getInst] getName] [expr {$before / $derate}] [expr {[sram_clock_arrival $pin] / $derate}] \
      [expr {([sram_clock_arrival $pin] - $mean) / $derate}] $levels [$cell getName] [[$cell getMaster] getName]]
  }
  # The read ports' leads, as they are now
  foreach entry [eco_sram_read_ports] {
    lassign $entry clock_iterm name readers groups
    lassign [sram_clock_span $readers] first last
    set arrival [sram_clock_arrival [sram_clock_pin $clock_iterm]]
    puts [format "edits: %s lead %.3f to %.3f ns (without the derate)" $name \
      [expr {($first - $arrival) / $derate}] [expr {($last - $arrival) / $derate}]]
  }
}

eco_pull_port_registers core_clk 0.45 0.40 1.05 4

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
