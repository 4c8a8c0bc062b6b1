# Die and core of the top

source [file join [file dirname [info script]] geometry.tcl]

proc up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Read the partition outline from its LEF
set file [open [lindex $argv 0]]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $file] -> width height
close $file

# Fill the width with the partition row and its channels
set site $::swc::site_width
set row $::swc::row_height
set step [up [expr {$width + $::swc::channel}] $site]
set core_x0 $::swc::side_margin
set core_x1 [expr {$core_x0 + [up [expr {3 * $step + $width}] $site]}]
set die_x1 [expr {$core_x1 + $::swc::side_margin}]

# Stack the south gap, a partition, the band, the SRAM row and the north strip
set core_y0 $row
set partition_y [expr {round($::swc::south_gap / $row) * $row}]
set sram_y [expr {round(($partition_y + $height + $::swc::band) / $row) * $row}]
set core_y1 [up [expr {$sram_y + $::swc::bank_height + $::swc::north_strip}] $row]
set die_y1 [expr {$core_y1 + $row}]

# Print the die and the core in um
puts [format "0 0 %.2f %.2f %.2f %.2f %.2f %.2f" $die_x1 $die_y1 $core_x0 $core_y0 $core_x1 $core_y1]
