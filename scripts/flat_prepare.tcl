# Netlist and estimated parasitics of one level
#
# Usage: ODB=... NETLIST=... SPEF=... openroad -exit -no_splash scripts/flat_prepare.tcl
# The flat sessions run this when a level has no sign-off layout yet.

foreach name {ODB NETLIST SPEF FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "flat_prepare: cannot run: $name is not set"
    exit 2
  }
}
if {![file exists $::env(ODB)]} {
  puts "flat_prepare: cannot run: $::env(ODB) does not exist"
  exit 2
}

# Read the database with the slow views for units and pin loads
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(ODB)
puts "flat_prepare: [ord::get_db_block] [[ord::get_db_block] getName] from $::env(ODB)"

# Write the netlist
file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
puts "flat_prepare: wrote $::env(NETLIST)"

# Estimate the wires from placement with the flow's layer RC
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "flat_prepare: wrote $::env(SPEF), estimated from placement"
