# Top-level constraints, mode func

# Clocks
create_clock -name clk -period 680 [get_ports clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 20 [get_clocks {clk tck}]
set_clock_uncertainty -hold 10 [get_clocks {clk tck}]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean register arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingest streams
set ingest_inputs [get_ports {in*_valid in*_data* in*_last}]
set_input_delay {*}$outside -max 270 $ingest_inputs
set_input_delay {*}$outside -min 0 $ingest_inputs
set_output_delay {*}$outside -max 340 [get_ports in*_ready]
set_output_delay {*}$outside -min 0 [get_ports in*_ready]

# Flash channels
set channel_outputs [get_ports {ch*_valid ch*_data* ch*_last}]
set_output_delay {*}$outside -max 340 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs
set_input_delay {*}$outside -max 270 [get_ports ch*_ready]
set_input_delay {*}$outside -min 0 [get_ports ch*_ready]

# Read-return bus
set_input_delay {*}$outside -max 300 [get_ports {rr_in_valid rr_in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rr_in_valid rr_in_data*}]
set_output_delay {*}$outside -max 300 [get_ports {rr_out_valid rr_out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rr_out_valid rr_out_data*}]

# Test access port
# The host launches tms and tdi on the falling edge of tck, half a period
# after the rising edge that the budget counts from. It samples tdo on the
# rising edge and needs it 10 ns ahead.
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 20000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 10000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# Scan chain ports
set_input_delay {*}$outside -max 272 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 272 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan data moves only in mode shift, which times every chain hop against
# scan_clk. Here scan_en is held at 0, so no scan flop and no partition loads
# from its scan input. The equivalence proof of the stitched netlist with
# scan_en at 0 against the RTL, which has no scan path, shows that these
# paths carry no function. The hops between partitions span 240 um and
# cannot be met in one clk cycle.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
set_false_path -to [get_pins u_part*/scan_in*]
set_false_path -to [get_pins -hierarchical */SI]

# Asynchronous resets
# rst_n reaches only the clear pins of the reset synchronizers, one beside
# each group of handshake ports and one for the reset pipeline. The far ones
# lie 760 um from the rst_n pin, so the bound is two clk periods. The
# specification gives that as the time from rst_n falling to the last
# handshake output falling, and the synchronizers resolve the release.
set_max_delay 1360 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP and the tck side of the status synchronizer, both
# at the east edge. A tenth of the tck period bounds it. Its release needs no
# synchronizer, because tms is held at 1 while trst_n rises.
set_max_delay 4000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Crossings between clk and tck
# Every crossing ends in a two-flop synchronizer. One clk period bounds the
# skew between the bits of the STATUS and BIST_CONTROL levels.
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 680 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
