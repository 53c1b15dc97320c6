# Partition placement

source flow/common/platform.tcl
source flow/common/settings.tcl
source flow/common/procs.tcl
source flow/common/scan_stitch.tcl
source flow/enc_part/settings.tcl

read_platform_lefs
read_platform_liberty SS
read_db [build_file pdn.odb]
read_sdc [func_sdc]
source flow/common/rc.tcl
set_dont_use $dont_use_cells
apply_routing_layers
count_cells pdn

# Place for timing
global_placement -timing_driven -density $place_density
count_cells global_placement

# Stitch the scan chains by location
stitch_scan_chains 8 scan_in scan_out BUFx2_ASAP7_75t_R
global_connect

# Buffer the ports
buffer_ports -inputs -outputs
keep_port_buffers

# Repair slew, capacitance and fanout, then setup
estimate_parasitics -placement
repair_design
count_cells repair_design
repair_timing -setup -setup_margin 0
count_cells repair_timing

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
count_cells placed
report_unbuffered_ports

# Report at SS in func mode
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage placed

# Route globally for a congestion figure only; the routes are not kept
global_route -congestion_report_file [build_file placed_congestion.rpt] -allow_congestion
