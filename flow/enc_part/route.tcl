# Partition routing

source flow/common/platform.tcl
source flow/common/settings.tcl
source flow/common/procs.tcl
source flow/enc_part/settings.tcl

read_platform_lefs
read_platform_corners {SS FF}
read_db [build_file cts.odb]
set ::clock_tree_built 1
read_sdc [func_sdc]
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $dont_use_cells
apply_routing_layers
count_cells cts

# Route globally; overflow stops the stage
global_route -congestion_report_file [build_file route_congestion.rpt]
estimate_parasitics -global_routing
report_corner_slacks global_route

# Repair on the global routes and route the changed nets again
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [build_file route_congestion_incremental.rpt]
estimate_parasitics -global_routing
count_cells global_route
report_corner_slacks repaired_global_route
report_clock_spread global_route

# Check antennas on the global routes
check_antennas -report_file [build_file antenna_global_route.rpt]

# Route in detail
detailed_route -output_drc [build_file route_drc.rpt] -verbose 1

# Count the violations left
set report [open [build_file route_drc.rpt]]
set violations [regexp -all -line -nocase {^\s*violation type} [read $report]]
close $report
puts "router violations: $violations"

# Check the routed design
check_antennas -report_file [build_file antenna_route.rpt]
report_unbuffered_ports
save_stage route

# Time on extracted wires
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_corner_slacks route
report_clock_spread route
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
