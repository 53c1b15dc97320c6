# Partition constraints, mode func

# Clock
create_clock -name clk -period 680 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]

# Test controls held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Boundary budgets
# Every input is driven by a top register beside the inner edge (frame
# decoder output stage, partition link, region reset stage), at most one gate
# away, so the top takes 20% of the period. Every output feeds top logic ahead
# of its register (decoder handshake, output steering), so the top takes 40%.
# rst_n, bist_request and cfg_valid also pass straight through to in_ready,
# cfg_ready and out_valid, which keeps 252 ps inside for those paths.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_boundary [expr {0.2 * 680}]
set output_boundary [expr {0.4 * 680}]

# Reset from the top's reset pipeline
set_input_delay {*}$outside -max $input_boundary [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Payload intake
set in_ports [get_ports {in_valid in_data* in_channel in_last}]
set_input_delay {*}$outside -max $input_boundary $in_ports
set_input_delay {*}$outside -min 0 $in_ports
set_output_delay {*}$outside -max $output_boundary [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Configuration
set cfg_ports [get_ports {cfg_valid cfg_target* cfg_address* cfg_data*}]
set_input_delay {*}$outside -max $input_boundary $cfg_ports
set_input_delay {*}$outside -min 0 $cfg_ports
set_output_delay {*}$outside -max $output_boundary [get_ports cfg_ready]
set_output_delay {*}$outside -min 0 [get_ports cfg_ready]

# Codeword output
set out_ports [get_ports {out_valid out_data* out_channel out_last}]
set_output_delay {*}$outside -max $output_boundary $out_ports
set_output_delay {*}$outside -min 0 $out_ports
set_input_delay {*}$outside -max $input_boundary [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# BIST collar and gap stress
set bist_inputs [get_ports {bist_request bist_command_* gap_stress}]
set_input_delay {*}$outside -max $input_boundary $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set bist_outputs [get_ports {bist_granted bist_done bist_fail}]
set_output_delay {*}$outside -max $output_boundary $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# Status
set status_ports [get_ports {status_config_valid status_discard}]
set_output_delay {*}$outside -max $output_boundary $status_ports
set_output_delay {*}$outside -min 0 $status_ports

# Scan chain ports
# scan_en holds every chain off here, but the chain ports keep the boundary
# budgets, so that no endpoint is left open and no exception is needed.
set_input_delay {*}$outside -max $input_boundary [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $output_boundary [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
