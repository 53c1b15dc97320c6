# Top placement

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/enc_top/settings.tcl
source flow/common/scan_stitch.tcl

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

# Stitch the top's own chains by location
# The partitions hold chains 0 to 7, so the top's flops take 8 to 15.
stitch_scan_chains 8 scan_in scan_out BUFx2_ASAP7_75t_R 5.0 8
global_connect

# Buffer every port that switches
# Sign-off wants a cell of its own at each port. Ports held by case
# analysis and the clock ports are left out.
buffer_ports

# Buffer long wires and fix slew and load
repair_design
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# Repair setup at SS
repair_timing -setup
detailed_placement

# Repair again from the repaired netlist
# The first pass goes by the worst end and leaves a few near misses (nine
# on the first full netlist), which a second pass closes.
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
