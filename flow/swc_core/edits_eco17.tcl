# Edits of ECO round eco17

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]

# Round eco16 hung u_xbar.bank_q[368] and u_xbar.bank_q[369] on the upper
# tree net clknet_7_62_0_core_clk_regs behind a sg13g2_dlygate4sd3_1 each,
# aimed at 0.40 ns after the mean core_clk arrival. The round's timing had
# no wire for the new branch of that net, and sign-off on the routed round
# (run F2) reads both registers at 4.67 ns, 0.698 ns after the mean of
# 3.972 ns at the slow corner: the branch adds 0.146 ns of wire and a
# 0.33 ns slew that slows the delay cells. On round eco16's extraction, both
# nets of each cell are now extracted, so each cell is swapped along the
# ladder, keeping every net and its wires, to bring its register to
# 0.35 ns after the mean (arrivals read with the late derate and divided by
# it, as sign-off reads them without).
proc eco_tune_port_registers {clock aim derate} {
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
    utl::error FLW 948 "edits: no $clock register found"
  }
  set mean [expr {$sum / $count}]
  set want [expr {$mean + $aim * $derate}]
  puts [format "edits: %d %s registers, mean arrival %.3f ns without the derate" $count $clock [expr {$mean / $derate}]]
  set tuned 0
  foreach cell [$block getInsts] {
    if {![string match clock_port_register_* [$cell getName]]} continue
    set out [[sram_clock_signal_iterm $cell 1] getNet]
    set sinks {}
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] ne $cell} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      utl::error FLW 949 "edits: [$cell getName] drives [llength $sinks] pins, not one register"
    }
    set pin [sram_clock_pin [lindex $sinks 0]]
    set before [sram_clock_arrival $pin]
    set old [[$cell getMaster] getName]
    eco_clock_fit [list $cell] $pin $want
    puts [format "edits: %s from %.3f to %.3f ns (%.3f after the mean), %s from %s to %s" \
      [[[lindex $sinks 0] getInst] getName] [expr {$before / $derate}] [expr {[sram_clock_arrival $pin] / $derate}] \
      [expr {([sram_clock_arrival $pin] - $mean) / $derate}] [$cell getName] $old [[$cell getMaster] getName]]
    incr tuned
  }
  if {$tuned == 0} {
    puts "edits: round eco16 made no clock cell, nothing to tune"
  }
  foreach entry [eco_sram_read_ports] {
    lassign $entry clock_iterm name readers groups
    lassign [sram_clock_span $readers] first last
    set arrival [sram_clock_arrival [sram_clock_pin $clock_iterm]]
    puts [format "edits: %s lead %.3f to %.3f ns (without the derate)" $name \
      [expr {($first - $arrival) / $derate}] [expr {($last - $arrival) / $derate}]]
  }
}

eco_tune_port_registers core_clk 0.35 1.05

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
