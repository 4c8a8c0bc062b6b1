# Pin sides of the top

source [file join [file dirname [info script]] geometry.tcl]

# Place PCS pins of port N under partition N, receive west and transmit east
lassign [swc::size swc_port] width
for {set port 0} {$port < 4} {incr port} {
  lassign [swc::partition_origin $port] x
  set middle [expr {$x + $width / 2}]
  set receive [list rx_clk$port pcs${port}_rx_rst_n pcs${port}_rx_d* pcs${port}_rx_c*]
  set_io_pin_constraint -pin_names $receive -region bottom:[expr {$x + 20}]-[expr {$middle - 20}]
  set transmit [list pcs${port}_tx_d* pcs${port}_tx_c*]
  set_io_pin_constraint -pin_names $transmit -region bottom:[expr {$middle + 20}]-[expr {$x + $width - 20}]
}

# Feed the transmit clock into the channel between partitions 1 and 2
lassign [swc::partition_origin 2] x
set_io_pin_constraint -pin_names {tx_clk tx_rst_n} -region bottom:[expr {$x - 25}]-[expr {$x - 5}]

# Put the AHB pins above the north-east corner, the core clock at the middle, scan in the west
lassign [swc::die] x0 y0 x1 y1
set ahb {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata* hreadyout hresp hrdata* irq}
set_io_pin_constraint -pin_names $ahb -region top:[expr {$x1 - 700}]-[expr {$x1 - 50}]
set middle [expr {($x0 + $x1) / 2}]
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region top:[expr {$middle - 20}]-[expr {$middle + 20}]
set_io_pin_constraint -pin_names {scan_en test_mode scan_in* scan_out*} -region top:[expr {$x0 + 100}]-[expr {$x0 + 1300}]
