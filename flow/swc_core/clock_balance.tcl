# Clock balance of the top after the tree
#
# The tree builder balances the partitions' clock pins to the top's
# registers, but each partition adds its own tree of about 1.9 ns behind the
# pin. The partitions' registers would then lag the top's by that much. This
# takes the builder's delay buffers out above the partitions, gives each
# partition pin a driver of its own, delays the
# top's register tree until its registers meet the partitions' registers,
# brings hclk to the same arrival for the crossing, and then sets each SRAM's
# lead.

source [file join $::env(PROJECT_DIR) flow common sram_clock.tcl]

# Latency of the registers behind a partition pin, from the slow view
proc swc_view_latency {pin} {
  foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    if {![string match *swc_port_slow.lib $lib]} continue
    set channel [open $lib r]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set at [string first max_clock_tree_path $text $start]
    if {$start >= 0 && $at >= 0 && [regexp -start $at {values\("([0-9.]+)"\)} $text -> value]} {
      return $value
    }
  }
  utl::error FLW 951 "clock_balance: no clock tree latency for $pin in the partition's view"
}

proc swc_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    utl::error FLW 952 "clock_balance: [get_full_name $pin] has no arrival"
  }
  return $value
}

# Loads of a clock's port net that lead away from a given sink
proc swc_root_loads {clock {away ""}} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set branch ""
  if {$away ne ""} {
    set net [$away getNet]
    while {$net ne $root} {
      set driver [sram_clock_driver $net]
      if {$driver eq "NULL"} {
        utl::error FLW 954 "clock_balance: [$away getName] is not on the tree of $clock"
      }
      set branch $driver
      set net [[sram_clock_signal_iterm $driver 0] getNet]
    }
  }
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $branch} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Delay every given root load until the clock's registers reach a target
proc swc_delay_to {clock loads target} {
  for {set round 0} {$round < 40} {incr round} {
    set short [expr {$target - [clock_register_mean $clock]}]
    if {$short < 0.06} break
    set master [expr {$short > 0.7 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8"}]
    foreach iterm $loads {
      clock_insert $iterm $master clock_balance
    }
    estimate_parasitics -placement
  }
  puts [format "clock_balance: %s registers at %.3f ns, target %.3f" $clock [clock_register_mean $clock] $target]
}

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "swc_port"} {
    lappend partitions [$inst findITerm core_clk]
  }
}

# Take the delay buffers out above the partitions
set first [lindex $partitions 0]
while {[set buffer [sram_clock_removable $first]] ne "NULL"} {
  sram_clock_bypass $buffer
}

# Give each partition pin a driver of its own beside it. On one leaf the
# four pins' net spans the die, and after global route its wire took 2.5 ns
# to u_port1 with a 4.7 ns slew at the slow corner, so that 672 partition
# inputs missed hold (run T13). Each chain also starts with a buffer beside
# the leaf, and its cells stand at most 500 um apart: with repeaters only
# every 700 um and none beside the leaf, the four chains shared one leaf net,
# which routed carried 0.98 pF and took u_port1/core_clk from 2.24 ns after
# the tree to 3.53 ns at the slow corner (run T14).
source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]
eco_buffer_partition_clocks core_clk sg13g2_buf_16 500 1
estimate_parasitics -placement

# Delay the top's core_clk registers to meet the partitions' registers
set latency [swc_view_latency core_clk]
set sum 0.0
foreach iterm $partitions {
  set arrival [swc_arrival [get_pins [[$iterm getInst] getName]/core_clk]]
  puts [format "clock_balance: %s/core_clk at %.3f ns, its registers at %.3f" [[$iterm getInst] getName] $arrival [expr {$arrival + $latency}]]
  set sum [expr {$sum + $arrival + $latency}]
}
set partition_mean [expr {$sum / [llength $partitions]}]
swc_delay_to core_clk [swc_root_loads core_clk $first] $partition_mean

# Bring hclk to the core registers for their crossing
swc_delay_to hclk [swc_root_loads hclk] [clock_register_mean core_clk]

# Lead each SRAM's read registers with its clock
sram_clock_lead 0.44 0.2 0.5
