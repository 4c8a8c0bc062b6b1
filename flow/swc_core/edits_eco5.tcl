# Edits of ECO round eco5

source [file join $::env(PROJECT_DIR) flow swc_core eco_edits.tcl]

# Each partition's core_clk pin gets its own 16x driver
eco_buffer_partition_clocks core_clk sg13g2_buf_16

# Give each partition's clock buffer chain its own buffer halfway from the
# leaf that feeds them. On run T14 the four chains shared one leaf, whose
# routed net carried 0.98 pF with a 2.27 ns slew at its far loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue

  set pin [$inst findITerm core_clk]
  if {$pin eq "NULL"} continue

  # Walk back from the pin to the chain's first buffer
  set head ""
  set net [$pin getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match partition_clock_buffer_* [[$driver getInst] getName]]} break
    set head [$driver getInst]
    set net [[$head findITerm A] getNet]
  }
  if {$head eq "" || $driver eq ""} {
    puts "edits: [$inst getName]/core_clk has no partition clock buffer chain, left as it is"
    continue
  }

  # Since run T16 the clock hook starts each chain beside the leaf
  lassign [[$head findITerm A] getAvgXY] found hx hy
  lassign [$driver getAvgXY] found dx dy
  if {abs($hx - $dx) + abs($hy - $dy) < 100 * $dbu} {
    puts "edits: [$inst getName]/core_clk chain starts beside its leaf, left as it is"
    continue
  }

  # Buffer the chain halfway from the leaf
  set chain_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match partition_clock_buffer_* [[$iterm getInst] getName]]} {
      incr chain_loads
    }
  }
  if {$chain_loads < 2} {
    puts "edits: [$inst getName]/core_clk chain has a leaf of its own, left as it is"
    continue
  }
  lassign [[$head findITerm A] getAvgXY] found hx hy
  lassign [$driver getAvgXY] found dx dy
  set name [clock_insert_name partition_clock_buffer]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set link [odb::dbNet_create $block ${name}_net]
  $link setSigType CLOCK
  set input [$head findITerm A]
  $input disconnect
  $input connect $link
  [$cell findITerm X] connect $link
  [$cell findITerm A] connect $net
  lassign [eco_clear_of_blocks [expr {($hx + $dx) / 2}] [expr {($hy + $dy) / 2}]] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr split
  puts [format "edits: %s chain buffered at (%.0f, %.0f) um, halfway from %s" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [[$driver getInst] getName]]
}
puts "edits: $split partition clock chains split from their shared leaf"

# Gates with slews over 0.8 ns within 0.5 ns of failing setup. Flat timing
# of round eco4 (run T10) missed setup by 0.223 ns behind a sg13g2_nand4_1
# that drives a 109 fF wire with a 1.95 ns slew toward a partition pin, on a
# path that the partition's views pass by 0.112 ns.
eco_buffer_weak_gates 200 0.5 0.8
eco_size_weak_buffers

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
