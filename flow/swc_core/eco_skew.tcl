# ECO edits for the top's core_clk skew

# The partition's view counts its clock tree's latency from a clock pin
# that a sg13g2_buf_2 drives (the driving cell of the partition's
# constraints, which the view takes in), so it reads the partition's
# registers later than the top's own tree clocks them. The top's clock
# report reads that latency; the flat clock report reads the partition's
# own tree behind the top's driver.
proc eco_view_latency {lib_pattern pin_name} {
  foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    if {![string match $lib_pattern [file tail $lib]]} continue
    set channel [open $lib r]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} continue
    set at [string first max_clock_tree_path $text $start]
    if {$at >= 0 && [regexp -start $at {values\("([0-9.]+)"\)} $text -> value]} {
      return $value
    }
  }
  utl::error FLW 964 "edits: no clock tree latency for $pin_name in a view $lib_pattern"
}

# Earliest and latest arrival at the slow corner over the top's own
# registers of a clock, SRAMs and partitions left out
proc eco_register_span {clock} {
  set low ""
  set high ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell] || $cell eq "swc_port"} continue
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} continue
    if {$low eq "" || $value < $low} {
      set low $value
    }
    if {$high eq "" || $value > $high} {
      set high $value
    }
  }
  if {$low eq ""} {
    utl::error FLW 965 "edits: no register of $clock has an arrival"
  }
  list $low $high
}

# Bring every SRAM read group whose registers arrive after a cap at the slow
# corner to just under it, by swapping or taking out the cells that clock
# the group alone. A group without such cells cannot move and is reported.
# Lowering the latest group of a port only shortens its longest lead; the
# leads are fitted again at both corners afterwards (eco_fit_sram_leads).
proc eco_lower_read_groups {cap tolerance} {
  set lowered 0
  set stuck 0
  foreach entry [eco_sram_read_ports] {
    lassign $entry clock name readers groups
    dict for {net iterms} $groups {
      set latest ""
      foreach iterm $iterms {
        set value [sram_clock_arrival [sram_clock_pin $iterm]]
        if {$latest eq "" || $value > [lindex $latest 0]} {
          set latest [list $value $iterm]
        }
      }
      lassign $latest before iterm
      if {$before <= $cap} continue
      set pin [sram_clock_pin $iterm]
      set own [lrange [eco_clock_own_cells $iterms] 0 1]
      if {[llength $own] == 0} {
        puts [format "edits: %s group on %s at %.3f ns has no cells of its own" $name $net $before]
        incr stuck
        continue
      }
      set error [eco_clock_fit_or_remove $own $pin [expr {$cap - $tolerance}] $tolerance]
      puts [format "edits: %s group on %s from %.3f to %.3f ns" $name $net $before [sram_clock_arrival $pin]]
      if {$error > $tolerance} {
        incr stuck
      } else {
        incr lowered
      }
    }
  }
  puts "edits: $lowered read groups brought under $cap ns, $stuck left over it"
}

# Move the partitions' clock pins so that their registers, at the pin's
# arrival plus the view's latency, sit a margin inside the skew window that
# opens at the top's earliest register. Without grow, the delay cells in
# front of each pin are only swapped or taken out.
proc eco_place_partition_clocks {pin_name limit margin {grow 1}} {
  lassign [eco_register_span core_clk] low high
  set latency [eco_view_latency swc_port_*.lib $pin_name]
  set aim [expr {$low + $limit - $margin - $latency}]
  set earliest ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set value [sram_clock_arrival [sram_clock_pin [$inst findITerm $pin_name]]]
    if {$earliest eq "" || $value < $earliest} {
      set earliest $value
    }
  }
  puts [format "edits: top registers at %.3f to %.3f ns, view latency %.3f, partition %s pins aimed at %.3f (earliest now %.3f)" \
    $low $high $latency $pin_name $aim $earliest]
  if {$aim > $earliest || !$grow} {
    eco_tune_partition_clocks $pin_name [expr {$aim - $earliest}] $grow
  }
}

# Delay the top's registers of a clock that arrive before a floor at the
# slow corner: each net's early registers go behind a cell of their own
# that brings them to the aim (eco_clock_group_to)
proc eco_raise_early_registers {clock floor aim tolerance limit} {
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell] || $cell eq "swc_port"} continue
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || $value >= $floor} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [[$iterm getNet] getName] $iterm
    puts [format "edits: %s at %.3f ns" [get_full_name $pin] $value]
  }
  if {[dict size $groups] > $limit} {
    utl::error FLW 966 "edits: [dict size $groups] nets with $clock registers before $floor ns, more than the round's $limit"
  }
  dict for {net iterms} $groups {
    lassign [eco_clock_group_to $iterms $aim $tolerance clock_early_buffer] base added
    set now [sram_clock_arrival [sram_clock_pin [lindex $iterms 0]]]
    puts [format "edits: %d registers on %s from %.3f to %.3f ns behind %d cells" [llength $iterms] $net $base $now [llength $added]]
  }
}

# Move each buffer of a clock tree whose loads are all tree leaves, and
# whose leaves see a slew over the limit at the slow corner, to the centre
# of those leaves. On run F3's round eco19, clkbuf_7_62_0_core_clk_regs
# stood beside its parent, 370 to 640 um from its five leaves, drove
# 0.484 pF, and each leaf took 0.69 to 0.71 ns. Its parent's net already
# reaches the leaves' column, so the move takes the long wire off the
# leaves' inputs. The moved buffer's nets are timed on their old wires
# until the round's route, so the edits that read arrivals come in the
# next round.
proc eco_move_slow_leaf_parents {slew_over limit} {
  set moves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbuf_[0-9]+_} [$inst getName]]} continue
    set out [sram_clock_signal_iterm $inst 1]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set loads {}
    set leaves 1
    foreach iterm [[$out getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
        set leaves 0
        break
      }
      lappend loads $iterm
    }
    if {!$leaves || [llength $loads] == 0} continue
    set worst 0.0
    foreach iterm $loads {
      set slew [get_property [sram_clock_pin $iterm] slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst > $slew_over} {
      lappend moves [list $inst $loads $worst]
    }
  }
  if {[llength $moves] > $limit} {
    utl::error FLW 967 "edits: [llength $moves] clock buffers with slow leaves, more than the round's $limit"
  }
  foreach move $moves {
    lassign $move inst loads worst
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] lx ly
      incr x $lx
      incr y $ly
    }
    set count [llength $loads]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "edits: %s moved from (%.0f, %.0f) to (%.0f, %.0f) um, its %d leaves saw %.3f ns of slew" [$inst getName] \
      [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] [expr {double($x) / $count / $dbu}] \
      [expr {double($y) / $count / $dbu}] $count $worst]
  }
}
