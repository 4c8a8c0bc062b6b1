# Edits of ECO round eco15

# Sign-off on round eco14 (run F1) misses one pin. wire11998, a 1x buffer
# on the partition output lkp_da[75], now drives 307 fF at the slow corner
# against its 0.30 pF limit, where it drove less than 300 fF before round
# eco14 routed the repeaters of lkp_vid[22] beside it. On sign-off's
# extraction of round eco14, 26 single-drive cells (1x buffers on partition
# outputs and three flip-flops) drive over 95% of that limit, so any round
# that routes a wire beside them can tip one over. Give each of them its
# 2x version, whose limit is 0.60 pF.
set fraction 0.95
set_max_capacitance [expr {$fraction * 0.3}] [current_design]
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set text [sta::redirect_string_end]

# Take the design-wide limit off again, so that the Liberty limits rule
set_max_capacitance 100 [current_design]

set block [ord::get_db_block]
set resized 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name cap]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_\w+)_1$} $master -> family]} continue
  set stronger [[ord::get_db] findMaster ${family}_2]
  if {$stronger eq "NULL"} {
    puts "edits: $inst_name ($master) drives $cap pF and has no 2x version, left alone"
    continue
  }
  $inst swapMaster $stronger
  puts "edits: $inst_name from $master to ${family}_2, $cap pF"
  incr resized
}
if {$resized > 40} {
  utl::error FLW 943 "edits: $resized cells over $fraction of the 0.30 pF limit, more than the round's 40"
}
puts "edits: $resized single-drive cells over $fraction of their capacitance limit resized"

set ::env(ECO_SKIP_REPAIR_DESIGN) 1
set ::env(MATCH_CELL_FOOTPRINT) 0
