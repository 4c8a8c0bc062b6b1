# Gate netlist from a database

# Read the database named by ODB and write the netlist to NETLIST, leaving out
# fill, decap, tap and antenna cells, which have no logic
foreach name {ODB NETLIST} {
  if {![info exists ::env($name)]} {
    puts stderr "gates_netlist: $name is not set"
    exit 1
  }
}
if {![file exists $::env(ODB)]} {
  puts stderr "gates_netlist: no database $::env(ODB)"
  exit 1
}
read_db $::env(ODB)

# Collect the masters without function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match "*fill*" $name] || [string match "*decap*" $name]
        || [string match "*tap*" $name] || [string match "*antenna*" $name]} {
      lappend physical $name
    }
  }
}
puts "gates_netlist: [llength $physical] physical masters left out"

write_verilog -remove_cells $physical $::env(NETLIST)
puts "gates_netlist: wrote $::env(NETLIST)"
