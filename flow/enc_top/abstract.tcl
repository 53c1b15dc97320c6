# Top views for chip integration

source flow/common/platform.tcl
source flow/common/settings.tcl
source flow/common/procs.tcl
source flow/enc_top/settings.tcl

# One corner a session, as for the partition's views
set corner [string toupper $::env(CORNER)]
if {$corner ni {SS TT FF}} {
  error "CORNER must be SS, TT or FF, not $corner"
}
set corner_name [string tolower $corner]

read_platform_lefs
read_platform_liberty $corner
read_liberty $part_views/enc_part_$corner_name.lib
read_db [build_file final.odb]
puts "views of enc_top from final at $corner"

# Drop set_driving_cell, which would add the clock driver's delay to
# every arc of the model.
set source [open $sdc_file]
set text [read $source]
close $source
set model_sdc [build_file abstract_$corner_name.sdc]
set sink [open $model_sdc w]
foreach line [split [string map [list "\\\n" " "] $text] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sink $line
  }
}
close $sink

# Time the extracted wires on the built tree
source flow/common/rc.tcl
extract_parasitics -for_timing -ext_model_file $rcx_rules
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rcx_rules

# Write the LEF once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [build_file enc_top.lef]
  puts "wrote [build_file enc_top.lef]"
}
write_timing_model -library_name enc_top_$corner_name [build_file enc_top_$corner_name.lib]
puts "wrote [build_file enc_top_$corner_name.lib]"
