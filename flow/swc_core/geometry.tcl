# Floorplan geometry of the top

namespace eval swc {
  variable channel 30.0
  variable south_gap 30.0
  variable band 400.0
  variable north_strip 30.0
  variable column 70.0
  variable side_margin 14.88
  variable site_width 0.48
  variable row_height 3.78
  variable bank_height 784.48
}

# Snap to the placement grid, x on sites and y on rows
proc swc::snap_x {x} {
  expr {round($x / $::swc::site_width) * $::swc::site_width}
}

proc swc::snap_up_x {x} {
  expr {ceil($x / $::swc::site_width - 1e-6) * $::swc::site_width}
}

proc swc::snap_y {y} {
  expr {round($y / $::swc::row_height) * $::swc::row_height}
}

proc swc::um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc swc::dbu {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc swc::die {} {
  set box [[ord::get_db_block] getDieArea]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Width and height of a master, with its sides swapped when it stands rotated
proc swc::size {name {rotated 0}} {
  set master [[ord::get_db] findMaster $name]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  if {$rotated} {
    return [list $height $width]
  }
  list $width $height
}

proc swc::core {} {
  set box [[ord::get_db_block] getCoreArea]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Partitions stand in one row from the west edge of the core, in port order
proc swc::partition_origin {index} {
  variable channel
  variable south_gap
  lassign [size swc_port] width
  lassign [core] x0
  lassign [die] dx0 dy0
  set step [snap_up_x [expr {$width + $channel}]]
  list [expr {$x0 + $index * $step}] [snap_y [expr {$dy0 + $south_gap}]]
}

# The SRAM row starts above the band on the partitions' north side
proc swc::sram_row_y {} {
  variable band
  lassign [size swc_port] width height
  lassign [partition_origin 0] x y
  snap_y [expr {$y + $height + $band}]
}
