# Top placement

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/enc_top/settings.tcl

read_platform_liberty SS
read_liberty $part_lib
read_db [build_file pdn.odb]
read_sdc $sdc_file
source flow/common/rc.tcl
apply_routing_layers
set_dont_use $dont_use_cells
puts "place: constraints $sdc_file"

# Place for timing
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max

# Take the tool set-up's own repair settings, where it gives any
if {[info exists ::env(PLACE_HOOK)]} {
  puts "place: settings from $::env(PLACE_HOOK)"
  source $::env(PLACE_HOOK)
}

# Buffer long wires and fix slew and load
repair_design
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# Repair setup at SS
repair_timing -setup
detailed_placement

# Repair again with the far misses set apart
# While the scan hops to the east ports miss by over 600 ps, the first
# repair judges the clock out of reach and stops early. The second sees
# those ends lie far behind the rest, sets them apart and closes the others.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew input_pins}
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_worst_slack -max
count_cells placed

save_stage placed

# Read congestion from a trial global route
global_route -verbose -allow_congestion -congestion_report_file [build_file placed_congestion.rpt]
