# Top-level constraints, mode shift

# Clocks
create_clock -name scan_clk -period 5000 [get_ports clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 20 [get_clocks {scan_clk tck}]
set_clock_uncertainty -hold 10 [get_clocks {scan_clk tck}]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Chains on, clock gates open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every clk port, chain ports included, gives 40% of the shift period to the
# outside. The functional ports only reach data pins that scan_en has
# deselected, but they stay timed so that no endpoint is left open.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set boundary [expr {0.4 * 5000}]

set inputs [get_ports {in*_valid in*_data* in*_last ch*_ready rr_in_valid rr_in_data*}]
set_input_delay {*}$outside -max $boundary $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {in*_ready ch*_valid ch*_data* ch*_last rr_out_valid rr_out_data*}]
set_output_delay {*}$outside -max $boundary $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan chains
set_input_delay {*}$outside -max $boundary [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $boundary [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Test access port
# The TAP is on no chain and runs on tck as in mode func.
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 20000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 10000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# Asynchronous resets
# Bounded as in mode func.
set_max_delay 1360 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Crossings between scan_clk and tck
# The synchronizers keep the bound of mode func.
set_max_delay 680 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tck]
set_max_delay 680 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks scan_clk]
