# Top routing

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/enc_top/settings.tcl
source flow/enc_top/clock_report.tcl
source flow/enc_top/timing.tcl

read_platform_corners {SS FF}
read_liberty -corner ss $part_views/enc_part_ss.lib
read_liberty -corner ff $part_views/enc_part_ff.lib
read_db [build_file cts.odb]
source flow/common/rc.tcl

read_constraints

# Let the repairs size scan flops, as in the tree stage
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]

apply_routing_layers
count_cells cts

# Route globally; overflow stops the stage
global_route -verbose -congestion_report_file [build_file route_congestion.rpt]
estimate_parasitics -global_routing
report_corner_slacks global_route

# Repair setup on the global routes and route the changed nets again
# Hold waits for extracted wires. The global routes' estimate puts the
# west half of the tree up to 60 ps later than extraction does, and hold
# repair on it pads port paths that the routed tree does not need.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file [build_file route_congestion_incremental.rpt]
estimate_parasitics -global_routing
count_cells global_route
report_corner_slacks repaired_global_route

# Route in detail
route_in_detail route_first_drc.rpt
time_extracted_wires
report_corner_slacks first_route
report_top_clock first_route

# Repair setup and hold on extracted wires and route the changes
# A skid register's data pin shares its mux with the output register,
# whose setup at SS leaves no room for delay on the port's net. Hold is
# first repaired within the setup slack, then the ends that still miss are
# repaired even where that breaks setup, and setup is repaired last by
# sizing and threshold swaps with every hold buffer kept. The last setup
# repairs also cover the hold buffers on rr_in_valid's stem, which cost
# every west read-return register setup.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
repair_timing -hold -max_buffer_percent $hold_buffer_percent -allow_setup_violations
repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal
repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal
detailed_placement
global_route -end_incremental
count_cells route
route_in_detail route_drc.rpt
save_stage route

# Time on extracted wires
time_extracted_wires
report_corner_slacks route
report_top_clock route
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
