# Netlist and parasitics of a layout stage

set level $::env(LEVEL)
set stage $::env(STAGE)
set database build/$level/$stage.odb
set netlist $::env(NETLIST)
if {![file exists $database]} {
  puts "ERROR: missing $database"
  exit 1
}

# Write the logical netlist of the database
read_db $database
write_verilog $netlist
puts "wrote $netlist from $database"

# Extract the routed wires, or estimate them from the placement before routing
if {[info exists ::env(SPEF)]} {
  # Read the cells first: the first library sets the units of the layer values.
  source flow/common/platform.tcl
  read_platform_liberty SS
  source flow/common/rc.tcl
  if {$stage in {route final}} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $::env(SPEF)
    puts "wrote $::env(SPEF), extracted from the routing"
  } else {
    estimate_parasitics -placement -spef_file $::env(SPEF)
    puts "wrote $::env(SPEF), estimated from the placement"
  }
}
