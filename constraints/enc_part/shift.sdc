# Partition constraints, mode shift

# Shift clock
create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]

# Chains on, clock gates open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every port, chain ports included, gives 40% of the shift period to the
# outside. The functional ports only reach data pins that scan_en has
# deselected, but they stay timed so that no endpoint is left open.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set boundary [expr {0.4 * 5000}]

set inputs [get_ports {rst_n in_valid in_data* in_channel in_last cfg_valid cfg_target* cfg_address* cfg_data* out_ready bist_request bist_command_* gap_stress}]
set_input_delay {*}$outside -max $boundary $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {in_ready cfg_ready out_valid out_data* out_channel out_last bist_granted bist_done bist_fail status_config_valid status_discard}]
set_output_delay {*}$outside -max $boundary $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan chains
set_input_delay {*}$outside -max $boundary [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $boundary [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
