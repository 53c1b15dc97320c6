# Netlist of a layout stage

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
