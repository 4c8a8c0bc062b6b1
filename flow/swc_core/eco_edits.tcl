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
# repeaters at most a spacing (700 um unless given) apart toward the old
# driver. Round eco4 drove the four partitions' core_clk pins from one 16x
# buffer over 2.8 mm of wire: the outer two pins saw slews of 1.1 ns at the
# slow corner (sign-off's extraction, run T10), their views are timed at
# that slew, and flat timing missed hold inside them on the descriptor
# queue's address pins, where the long branch into each partition is
# derated on one side of the path only.
# The partition's diode beside the pin moves to the new net. With
# at_driver, the chain's last repeater stands beside the old driver, so that
# the old driver's net stays short: on run T14's base the four chains' first
# cells hung on one leaf net of 0.98 pF, spread 470 um to each side of its
# driver, and the far pins saw a 2.27 ns slew.
proc eco_buffer_partition_clocks {pin_name master {spacing 700} {at_driver 0}} {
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

    # Skip a pin that already has a driver of its own, as the clock hook gives
    set shared 0
    foreach load [$net getITerms] {
      if {$load eq $iterm || [$load isOutputSignal]} continue
      if {[[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr shared
      }
    }
    if {$shared == 0} {
      puts "edits: [$inst getName]/$pin_name has a driver of its own, left as it is"
      continue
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
    set count [expr {max(0, int(ceil($distance / double($spacing * $dbu))) - 1)}]
    set steps [expr {$count + ($at_driver ? 1 : 0)}]
    set next $cell
    for {set step 1} {$step <= $steps} {incr step} {
      lassign [eco_point_along $px $py $dx $dy [expr {$distance * min($step, $count + 1) / double($count + 1)}]] rx ry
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
    puts "edits: [$inst getName]/$pin_name driven by $master beside the pin, [expr {$distance / $dbu}] um from [[$driver getInst] getName], $steps repeaters"
  }
  puts "edits: $added clock buffers for the partitions' $pin_name pins"
}

# Clock cells by their delay at the slow corner, shortest first
set ::eco_clock_ladder {
  {sg13g2_buf_16 0.10} {sg13g2_buf_8 0.11} {sg13g2_buf_4 0.13} {sg13g2_buf_2 0.15}
  {sg13g2_buf_1 0.19} {sg13g2_dlygate4sd1_1 0.26} {sg13g2_dlygate4sd2_1 0.34}
  {sg13g2_dlygate4sd3_1 0.62}
}

# The cell of the ladder whose delay comes nearest a wanted delay
proc eco_clock_cell_for {delay} {
  set best ""
  foreach entry $::eco_clock_ladder {
    lassign $entry master value
    if {$best eq "" || abs($value - $delay) < abs([lindex $best 1] - $delay)} {
      set best $entry
    }
  }
  lindex $best 0
}

proc eco_clock_delay_of {inst} {
  set in [sram_clock_arrival [sram_clock_pin [sram_clock_signal_iterm $inst 0]]]
  set out [sram_clock_arrival [sram_clock_pin [sram_clock_signal_iterm $inst 1]]]
  expr {$out - $in}
}

# Delay a clock pin to an arrival by cells in front of a sink on its path,
# one at a time, each then tuned along the ladder. A pin early by less than
# half the shortest cell's delay is left. Returns the cells added.
proc eco_clock_delay_to {iterm pin aim tolerance prefix} {
  set added {}
  for {set step 0} {$step < 10} {incr step} {
    set short [expr {$aim - [sram_clock_arrival $pin]}]
    if {$short <= max($tolerance, 0.05)} break
    set cell [clock_insert $iterm [eco_clock_cell_for $short] $prefix]
    lappend added $cell
    set iterm [sram_clock_signal_iterm $cell 0]
    eco_clock_tune $added $pin $aim $tolerance
  }
  return $added
}

# Bring each partition's clock pin to the latest of them. Round eco5 gave
# the pins drivers of their own, after which the inner two partitions'
# registers arrive about 0.5 ns before the outer two (run T11).
proc eco_balance_partition_clocks {pin_name tolerance} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend pins $iterm
  }
  set latest 0.0
  foreach iterm $pins {
    set latest [expr {max($latest, [sram_clock_arrival [sram_clock_pin $iterm]])}]
  }
  foreach iterm $pins {
    set pin [sram_clock_pin $iterm]
    set before [sram_clock_arrival $pin]
    set driver [sram_clock_driver [$iterm getNet]]
    set added [eco_clock_delay_to [sram_clock_signal_iterm $driver 0] $pin $latest $tolerance partition_clock_delay]
    puts [format "edits: %s from %.3f to %.3f ns, aim %.3f, %d cells" [get_full_name $pin] $before \
      [sram_clock_arrival $pin] $latest [llength $added]]
  }
}

# Tune the delay to a clock pin by swapping clock cells on its path along
# the ladder: each step takes the swap that brings the pin nearest the aim,
# and the tuning ends within the tolerance or when no swap helps.
proc eco_clock_tune {cells pin aim tolerance} {
  set masters [lmap entry $::eco_clock_ladder {lindex $entry 0}]
  for {set step 0} {$step < 12} {incr step} {
    set error [expr {[sram_clock_arrival $pin] - $aim}]
    if {abs($error) <= $tolerance} break
    set best [list "" "" [expr {abs($error)}]]
    foreach cell $cells {
      set old [[$cell getMaster] getName]
      set index [lsearch $masters $old]
      if {$index < 0} continue
      foreach next [list [expr {$index - 2}] [expr {$index - 1}] [expr {$index + 1}] [expr {$index + 2}]] {
        if {$next < 0 || $next >= [llength $masters]} continue
        $cell swapMaster [[ord::get_db] findMaster [lindex $masters $next]]
        set trial [expr {abs([sram_clock_arrival $pin] - $aim)}]
        if {$trial < [lindex $best 2]} {
          set best [list $cell [lindex $masters $next] $trial]
        }
        $cell swapMaster [[ord::get_db] findMaster $old]
      }
    }
    if {[lindex $best 0] eq ""} break
    [lindex $best 0] swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  }
  expr {[sram_clock_arrival $pin] - $aim}
}

# Cells in front of a group of clock sinks that drive nothing else
proc eco_clock_own_cells {iterms} {
  set cells {}
  set net [[lindex $iterms 0] getNet]
  set sinks [lsort [lmap iterm $iterms {$iterm getId}]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [sram_clock_driver $net]
    if {$driver eq "NULL" || ![regexp {^(sram_clock_equalize|sram_clock_trim)_} [$driver getName]]} break
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $driver} {
        lappend loads [$iterm getId]
      }
    }
    if {$depth == 0 && [lsort $loads] ne $sinks} break
    if {$depth > 0 && [llength $loads] != 1} break
    lappend cells $driver
    set net [[sram_clock_signal_iterm $driver 0] getNet]
  }
  return $cells
}

# Cells of an SRAM clock pin's own delay chain, the pin's driver first
proc eco_clock_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [sram_clock_driver $net]
    if {$driver eq "NULL" || ![regexp {^(sram_clock_delay|sram_clock_trim|delaybuf)_} [$driver getName]]} break
    if {[llength [$net getITerms]] != 2} break
    lappend chain $driver
    set net [[sram_clock_signal_iterm $driver 0] getNet]
  }
  return $chain
}

# Try every master of the ladder on one or two cells in front of a clock
# pin and keep the pair that brings the pin nearest the aim
proc eco_clock_fit {cells pin aim} {
  set masters [lmap entry $::eco_clock_ladder {lindex $entry 0}]
  set first [lindex $cells 0]
  set second [lindex $cells 1]
  set best ""
  foreach one $masters {
    $first swapMaster [[ord::get_db] findMaster $one]
    foreach two [expr {$second eq "" ? [list ""] : $masters}] {
      if {$two ne ""} {
        $second swapMaster [[ord::get_db] findMaster $two]
      }
      set error [expr {abs([sram_clock_arrival $pin] - $aim)}]
      if {$best eq "" || $error < [lindex $best 2]} {
        set best [list $one $two $error]
      }
    }
  }
  lassign $best one two
  $first swapMaster [[ord::get_db] findMaster $one]
  if {$two ne ""} {
    $second swapMaster [[ord::get_db] findMaster $two]
  }
  expr {[sram_clock_arrival $pin] - $aim}
}

# Give a group of clock sinks a delay of its own: the cells that drive only
# the group are taken out, and one cell, or two where no single cell comes
# within the tolerance, goes in front of the group so that it arrives at the
# aim. Returns the group's arrival without its cells, and the cells added.
proc eco_clock_group_to {iterms aim tolerance prefix} {
  foreach cell [eco_clock_own_cells $iterms] {
    sram_clock_bypass $cell
  }
  set pin [sram_clock_pin [lindex $iterms 0]]
  set base [sram_clock_arrival $pin]
  set added {}
  if {$aim - $base > 0.05} {
    lappend added [clock_insert_group $iterms [eco_clock_cell_for [expr {$aim - $base}]] $prefix]
    set error [eco_clock_fit $added $pin $aim]
    if {abs($error) > $tolerance} {
      lappend added [clock_insert [sram_clock_signal_iterm [lindex $added 0] 0] sg13g2_buf_16 $prefix]
      eco_clock_fit $added $pin $aim
    }
  }
  list $base $added
}

# Move an SRAM clock pin to an arrival on its own delay chain: the chain's
# cells are swapped along the ladder, cells are taken out where it arrives
# too late, and put in front of the pin where it arrives too early. Returns
# the cells taken out and put in.
proc eco_sram_clock_to {clock want tolerance} {
  set pin [sram_clock_pin $clock]
  set removed 0
  set added 0
  for {set step 0} {$step < 8} {incr step} {
    set error [eco_clock_tune [eco_clock_chain $clock] $pin $want $tolerance]
    if {abs($error) <= $tolerance} break
    if {$error < 0} {
      if {$error > -0.05} break
      clock_insert $clock [eco_clock_cell_for [expr {-$error}]] sram_clock_trim
      incr added
      continue
    }
    # Take out the chain cell whose delay comes nearest the excess, but
    # keep the pin's own driver for its slew
    set best ""
    foreach cell [lrange [eco_clock_chain $clock] 1 end] {
      set delay [eco_clock_delay_of $cell]
      if {$best eq "" || abs($delay - $error) < abs([lindex $best 1] - $error)} {
        set best [list $cell $delay]
      }
    }
    if {$best eq "" || abs([lindex $best 1] - $error) >= $error} break
    sram_clock_bypass [lindex $best 0]
    incr removed
  }
  list $removed $added
}

# Read registers of each top SRAM read port by leaf group: a list of the
# port's clock pin, its name, its readers and their groups
proc eco_sram_read_ports {} {
  set ports {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach port {A B} {
      set clock [$inst findITerm ${port}_CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
      set readers [sram_clock_readers $inst $port]
      if {[llength $readers] == 0} continue
      set groups [dict create]
      foreach iterm $readers {
        dict lappend groups [[$iterm getNet] getName] $iterm
      }
      lappend ports [list $clock "[$inst getName]/${port}_CLK" $readers $groups]
    }
  }
  return $ports
}

proc eco_report_lead {name readers clock first last before cells moves} {
  lassign [sram_clock_span $readers] group_first group_last
  set arrival [sram_clock_arrival [sram_clock_pin $clock]]
  puts [format "edits: %s read registers at %.3f to %.3f ns (were %.3f to %.3f) after %d cells; clock pin from %.3f to %.3f ns after %d out and %d in, lead %.3f to %.3f" \
    $name $group_first $group_last $first $last $cells $before $arrival {*}$moves \
    [expr {$group_first - $arrival}] [expr {$group_last - $arrival}]]
}

# Trim each SRAM read port's clock lead. The read registers hang on leaf
# groups that arrived up to 0.25 ns apart at the slow corner, each behind
# buffers that the tree hook had sized on estimated wires (run T11). Every
# group now gets delay cells of its own so that all read registers arrive
# together, and the SRAM clock pin is moved on its own delay chain to lead
# the latest group by the wanted lead.
proc eco_trim_sram_leads {arrival lead tolerance} {
  foreach entry [eco_sram_read_ports] {
    lassign $entry clock name readers groups
    lassign [sram_clock_span $readers] first last
    set cells 0
    dict for {net iterms} $groups {
      lassign [eco_clock_group_to $iterms $arrival $tolerance sram_clock_trim] base added
      incr cells [llength $added]
    }
    # A second pass tunes the groups that later edits moved
    dict for {net iterms} $groups {
      eco_clock_tune [eco_clock_own_cells $iterms] [sram_clock_pin [lindex $iterms 0]] $arrival $tolerance
    }
    lassign [sram_clock_span $readers] group_first group_last
    set before [sram_clock_arrival [sram_clock_pin $clock]]
    set moves [eco_sram_clock_to $clock [expr {$group_last - $lead}] $tolerance]
    eco_report_lead $name $readers $clock $first $last $before $cells $moves
  }
}

# Fit one or two clock cells to an aim, and take out the upper cell where
# even the fastest pair leaves the pin late. The cells come nearest the
# sinks first.
proc eco_clock_fit_or_remove {cells pin aim tolerance} {
  set error [eco_clock_fit $cells $pin $aim]
  while {$error > $tolerance && [llength $cells]} {
    set upper [lindex $cells end]
    if {abs($error - [eco_clock_delay_of $upper]) >= $error} break
    sram_clock_bypass $upper
    set cells [lrange $cells 0 end-1]
    set error [expr {[llength $cells] ? [eco_clock_fit $cells $pin $aim] : [sram_clock_arrival $pin] - $aim}]
  }
  return $error
}

# Tune each SRAM read port's clock lead on extracted wires, by swapping the
# cells that drive only one group of read registers, and the SRAM clock pin
# as in the trim above. The cells of round eco7 were chosen on wires
# estimated without their own nets, and its read registers came out up to
# 0.2 ns later than aimed (run T12). Without grow, cells are only swapped,
# so that every net keeps its extracted wires. With names, only those read
# ports are tuned.
proc eco_tune_sram_leads {arrival lead tolerance {grow 1} {names {}}} {
  foreach entry [eco_sram_read_ports] {
    lassign $entry clock name readers groups
    if {[llength $names] && $name ni $names} continue
    lassign [sram_clock_span $readers] first last
    set cells 0
    set added 0
    dict for {net iterms} $groups {
      set own [lrange [eco_clock_own_cells $iterms] 0 1]
      if {[llength $own] == 0} continue
      set pin [sram_clock_pin [lindex $iterms 0]]
      set error [eco_clock_fit $own $pin $arrival]
      if {!$grow} {
        incr cells [llength $own]
        continue
      }
      # A lone cell whose ladder steps straddle the aim gets a partner
      if {abs($error) > $tolerance && [llength $own] == 1} {
        lappend own [clock_insert [sram_clock_signal_iterm [lindex $own 0] 0] sg13g2_buf_16 sram_clock_trim]
        incr added
      }
      eco_clock_fit_or_remove $own $pin $arrival $tolerance
      incr cells [llength $own]
    }
    lassign [sram_clock_span $readers] group_first group_last
    set before [sram_clock_arrival [sram_clock_pin $clock]]
    set moves [eco_sram_clock_to $clock [expr {$group_last - $lead}] $tolerance]
    eco_report_lead $name $readers $clock $first $last $before $cells $moves
    puts "edits: $name $added cells added beside lone group cells"
  }
}

# Tune each partition clock pin to the earliest of them plus an offset, by
# swapping the delay cells that round eco7 put in front of its driver, and,
# where grow is set, by new cells where a pin has none or only one. Round
# eco7 chose its cells on wires estimated without their own nets, and the
# three delayed pins came out 0.2 to 0.25 ns later than aimed (run T12).
proc eco_tune_partition_clocks {pin_name later {grow 1}} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend pins $iterm
  }
  set earliest ""
  foreach iterm $pins {
    set value [sram_clock_arrival [sram_clock_pin $iterm]]
    if {$earliest eq "" || $value < $earliest} {
      set earliest $value
    }
  }
  set aim [expr {$earliest + $later}]
  foreach iterm $pins {
    set pin [sram_clock_pin $iterm]
    set before [sram_clock_arrival $pin]
    set cells {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 6} {incr depth} {
      set driver [sram_clock_driver $net]
      if {$driver eq "NULL"} break
      if {[string match partition_clock_delay_* [$driver getName]]} {
        lappend cells $driver
      }
      set net [[sram_clock_signal_iterm $driver 0] getNet]
    }
    if {[llength $cells] == 0 && $grow} {
      set driver [sram_clock_driver [$iterm getNet]]
      set cells [eco_clock_delay_to [sram_clock_signal_iterm $driver 0] $pin $aim 0.01 partition_clock_delay]
    }
    if {[llength $cells]} {
      set cells [lrange $cells 0 1]
      set error [eco_clock_fit $cells $pin $aim]
      if {abs($error) > 0.01 && [llength $cells] == 1 && $grow} {
        lappend cells [clock_insert [sram_clock_signal_iterm [lindex $cells 0] 0] sg13g2_buf_16 partition_clock_delay]
      }
      eco_clock_fit_or_remove $cells $pin $aim 0.01
    }
    puts [format "edits: %s from %.3f to %.3f ns, aim %.3f" [get_full_name $pin] $before \
      [sram_clock_arrival $pin] $aim]
  }
}

# Buffer the partition outputs that drive long wires on failing paths. The
# partition's output drives the wire itself, and after round eco7 delayed
# the inner partitions' clocks, the scan outputs of u_port2 missed their
# budget behind 1.8 ns slews.
proc eco_buffer_partition_outputs {slack_below slew_over} {
  set block [ord::get_db_block]
  set buffered 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {$slack eq "" || ![string is double $slack] || $slack >= $slack_below} continue
      if {[get_property $pin slew_max] < $slew_over} continue
      lassign [$iterm getAvgXY] found x y
      eco_buffer_at $iterm sg13g2_buf_8 $x $y
      incr buffered
    }
  }
  puts "edits: $buffered partition outputs with setup slack under $slack_below ns and slew over $slew_over ns buffered"
}

# Shorten hold delay cells on failing setup paths where hold has room. A
# later partition clock gives its outputs more hold margin, and round eco7
# left a sg13g2_dlygate4sd3_1 of 1.2 ns on u_port1's scan output, which then
# missed setup.
proc eco_shorten_hold_delays {slack_below hold_above} {
  set shorter {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set index [lsearch $shorter [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $shorter] - 1} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
    set pin [get_pins [$inst getName]/X]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double $slack] || $slack >= $slack_below} continue
    while {$index < [llength $shorter] - 1} {
      set old [[$inst getMaster] getName]
      incr index
      $inst swapMaster [[ord::get_db] findMaster [lindex $shorter $index]]
      if {[get_property $pin slack_min] < $hold_above} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        break
      }
      incr swapped
    }
  }
  puts "edits: $swapped steps down on hold delay cells with setup slack under $slack_below ns"
}

# Give register clock pins with a slow clock slew a buffer of their own.
# Pins on one net whose slew at the slow corner is over slew_over go behind
# one new buffer at their centre. On round eco10 two registers hung directly
# on an upper net of the tree, clknet_7_23_0_core_clk_regs, which spans
# 640 um to three leaf buffers: one of them, link_wdata[8], saw a 212 ps
# slew at the slow corner and 156.5 ps at the typical one, against sign-off's
# 150 ps there (run T17). The buffer adds its delay to those registers only.
proc eco_buffer_slow_clock_sinks {slew_over master limit} {
  set groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew] || $slew <= $slew_over} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend groups [$iterm getNet] $iterm
    puts [format "edits: %s has a clock slew of %.3f ns" [get_full_name $pin] $slew]
  }
  if {[dict size $groups] > $limit} {
    utl::error FLW 939 "edits: [dict size $groups] clock nets with slow sinks, more than the round's $limit"
  }
  set added 0
  dict for {net iterms} $groups {
    set cell [clock_insert_group $iterms $master clock_sink_buffer]
    puts "edits: [llength $iterms] sinks of [$net getName] behind [$cell getName] ($master)"
    incr added
  }
  puts "edits: $added clock buffers for register clock pins with slews over $slew_over ns"
}

# Put a delay cell in place of the buffer that drives each listed output
# port. Flat timing of both levels joined reads hold at a scan output 0.13 ns
# worse than the top's timing on the partition's views, whose clock-to-output
# carries the partition's nominal wires and no derate.
proc eco_delay_output_ports {ports master} {
  set block [ord::get_db_block]
  foreach name $ports {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      utl::error FLW 940 "edits: output port $name not found"
    }
    set driver [sram_clock_driver [$port getNet]]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      utl::error FLW 941 "edits: output port $name has no buffer of its own"
    }
    set old [[$driver getMaster] getName]
    $driver swapMaster [[ord::get_db] findMaster $master]
    puts "edits: [$driver getName] in front of $name from $old to $master"
  }
}

# Give the earliest registers of a clock a buffer in front, one for each
# net that they hang on, so that the clock's sinks meet within its skew
# limit. Registers that arrive before floor at the slow corner are taken.
proc eco_delay_early_registers {clock floor master limit} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [sram_clock_pin $iterm]
    if {[lsearch [get_full_name [get_property $pin clocks]] $clock] < 0} continue
    set arrival [sram_clock_arrival $pin]
    if {$arrival eq "" || $arrival >= $floor} continue
    dict lappend groups [$iterm getNet] $iterm
    puts [format "edits: %s at %.3f ns" [get_full_name $pin] $arrival]
  }
  if {[dict size $groups] > $limit} {
    utl::error FLW 942 "edits: [dict size $groups] nets with $clock registers before $floor ns, more than the round's $limit"
  }
  dict for {net iterms} $groups {
    set cell [clock_insert_group $iterms $master clock_early_buffer]
    puts [format "edits: %d registers of %s behind %s, now at %.3f ns" [llength $iterms] [$net getName] \
      [$cell getName] [sram_clock_arrival [sram_clock_pin [lindex $iterms 0]]]]
  }
}

# Delay the early read-register groups of the listed SRAM read ports toward
# the port's latest group, which arrives late on its own wires and cannot
# be made earlier by a swap. Each group more than tolerance ahead of the aim
# gets one or two cells of its own (eco_clock_group_to), and the SRAM clock
# pin moves on its own chain to lead the latest group by lead.
proc eco_raise_sram_groups {names behind lead tolerance} {
  foreach entry [eco_sram_read_ports] {
    lassign $entry clock name readers groups
    if {$name ni $names} continue
    lassign [sram_clock_span $readers] first last
    set aim [expr {$last - $behind}]
    set cells 0
    dict for {net iterms} $groups {
      set arrival [sram_clock_arrival [sram_clock_pin [lindex $iterms 0]]]
      if {$arrival >= $aim - $tolerance} continue
      lassign [eco_clock_group_to $iterms $aim $tolerance sram_clock_trim] base added
      incr cells [llength $added]
    }
    lassign [sram_clock_span $readers] group_first group_last
    set before [sram_clock_arrival [sram_clock_pin $clock]]
    set moves [eco_sram_clock_to $clock [expr {$group_last - $lead}] $tolerance]
    eco_report_lead $name $readers $clock $first $last $before $cells $moves
  }
}

# Delay the SRAMs' write-only clock pins to an arrival at the slow corner.
# The clock tree leaves both 2P RAMs' write ports on a leaf of the macro
# tree, about 2.3 ns ahead of the registers, which takes the block's
# core_clk sinks past their 0.8 ns spread.
proc eco_delay_write_clocks {aim} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set port_name [[$iterm getMTerm] getName]
      if {![regexp {^([AB])_CLK$} $port_name -> port] || [$iterm getNet] eq "NULL"} continue
      if {[llength [sram_clock_readers $inst $port]]} continue
      set pin [sram_clock_pin $iterm]
      if {[llength [get_property $pin clocks]] == 0} continue
      for {set round 0} {$round < 12} {incr round} {
        set short [expr {$aim - [sram_clock_arrival $pin]}]
        if {$short < 0.1} break
        sram_clock_delay $iterm [expr {$short + 0.5}] 0.5
      }
      puts [format "edits: %s/%s at %.3f ns after %d cells" [$inst getName] $port_name [sram_clock_arrival $pin] $round]
    }
  }
}
