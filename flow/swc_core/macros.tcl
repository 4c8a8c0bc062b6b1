# Macro placement of the top

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

# Find the partitions and SRAMs in the netlist
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {[$master getName] eq "swc_port"} {
    regexp {port\D*(\d+)} $name -> index
    lappend partitions [list $index $inst]
  } elseif {[regexp {bank\D*(\d+)} $name -> index]} {
    lappend srams [list $index $inst]
  } elseif {[string match *addr_table* $name]} {
    lappend srams [list 8 $inst]
  } elseif {[string match *link_ram* $name]} {
    lappend srams [list 9 $inst]
  } elseif {[string match *free_ram* $name]} {
    lappend srams [list 10 $inst]
  } else {
    utl::error FLW 941 "macros: no place is planned for $name"
  }
}
puts "macros: [llength $partitions] partitions and [llength $srams] SRAMs"

# Place the partitions in port order along the south edge
foreach entry [lsort -integer -index 0 $partitions] {
  lassign $entry index inst
  lassign [swc::partition_origin $index] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Stand the SRAMs above the band, pins west, each behind its register column
set y [swc::sram_row_y]
lassign [swc::partition_origin 0] x
set columns {}
foreach entry [lsort -integer -index 0 $srams] {
  lassign $entry index inst
  lassign [swc::size [[$inst getMaster] getName] 1] width height
  set column_x $x
  set x [swc::snap_up_x [expr {$x + $::swc::column}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R270 -exact
  $inst setPlacementStatus FIRM
  lappend columns [list $inst $column_x $y $x [expr {$y + $height}]]
  set x [swc::snap_up_x [expr {$x + $width}]]
}

# Keep the register columns free of other logic. The output registers and
# tie cells move in after global placement, which then lifts these blockages.
foreach column $columns {
  lassign $column sram x0 y0 x1 y1
  odb::dbBlockage_create $block [swc::dbu $x0] [swc::dbu $y0] [swc::dbu $x1] [swc::dbu $y1]
}
