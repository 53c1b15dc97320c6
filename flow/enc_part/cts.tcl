# Partition clock tree

source flow/common/platform.tcl
source flow/common/settings.tcl
source flow/common/procs.tcl
source flow/common/macro_clock.tcl
source flow/enc_part/settings.tcl

read_platform_lefs
read_platform_corners {SS FF}
read_db [build_file placed.odb]
read_sdc [func_sdc]
source flow/common/rc.tcl
set_dont_use $dont_use_cells
apply_routing_layers
count_cells placed

# Build the tree on the registers alone
set detached [detach_macro_clocks clk]
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew
attach_macro_clocks $detached
global_connect
count_cells clock_tree

# Read the constraints again, so that port budgets count from the mean
# register arrival of the built tree.
set ::clock_tree_built 1
read_sdc [func_sdc]
set_propagated_clock [all_clocks]

# Legalize the tree
detailed_placement
estimate_parasitics -placement
report_corner_slacks clock_tree
report_clock_skew -scenes ss -digits 1
report_clock_skew -scenes ff -digits 1
report_clock_spread clock_tree

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
count_cells repair_setup
repair_timing -hold -hold_margin $hold_margin
count_cells repair_hold

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
count_cells cts

# Report at SS and FF
report_corner_slacks cts
report_clock_skew -scenes ss -digits 1
report_clock_skew -scenes ff -digits 1
report_clock_spread cts
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage cts
