# Top routing

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/enc_top/settings.tcl
source flow/enc_top/clock_report.tcl

read_platform_corners {SS FF}
read_liberty -corner ss $part_views/enc_part_ss.lib
read_liberty -corner ff $part_views/enc_part_ff.lib
read_db [build_file cts.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Keep hold on the scan inputs
# The func constraints leave the chain hops to mode shift, which runs on
# the same tree with the same hold uncertainty, so the flow repairs their
# hold here with only the setup check taken off.
set scan_inputs [concat [get_pins -hierarchical */SI] [get_pins u_part*/scan_in*]]
unset_path_exceptions -to $scan_inputs
set_false_path -setup -to $scan_inputs

source flow/common/rc.tcl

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

# Route in detail and count the violations left
proc route_in_detail {report} {
  detailed_route -output_drc [build_file $report] -verbose 1
  set channel [open [build_file $report]]
  set violations [regexp -all -line -nocase {^\s*violation type} [read $channel]]
  close $channel
  puts "router violations: $violations"
}
route_in_detail route_first_drc.rpt
extract_parasitics -exact -for_timing -ext_model_file $rcx_rules
report_corner_slacks first_route
report_top_clock first_route

# Repair setup and hold on extracted wires and route the changes
# Setup is repaired once more after hold, because the hold buffers on
# rr_in_valid's stem cost every west read-return register setup.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental
count_cells route
route_in_detail route_drc.rpt
save_stage route

# Time on extracted wires
# Price every net exactly. Without -exact the extraction after the repairs
# priced a sample in 0.5 s and read setup +7.0 ps where a fresh session
# and sign-off read -18.2 and -13.6 ps.
extract_parasitics -exact -for_timing -ext_model_file $rcx_rules
report_corner_slacks route
report_top_clock route
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
