set "::so::activity(clk)" {2.94118e+09 0.5}
set "::so::activity(gap_stress)" {1e+06 0.98}
set "::so::activity(u_gap0.u_sram.clk)" {2.94118e+09 0.5}
set "::so::activity(u_gap0.u_sram.ce_in)" {1e+06 0.99}
set "::so::activity(u_gap0.u_sram.we_in)" {0 0}
set "::so::activity(u_gap0.u_sram.addr_in\[0\])" {1.47059e+09 0.5}
set "::so::activity(u_gap0.u_sram.addr_in\[1\])" {7.35e+08 0.5}
set "::so::activity(u_gap0.u_sram.rd_out\[0\])" {7.35e+08 0.5}
set "::so::activity(u_gap0.u_sram.rd_out\[1\])" {7.35e+08 0.5}
set "::so::activity(u_gap_multiplier.stress\$_SDFF_PP0_.CLK)" {2.94118e+09 0.5}
set "::so::activity(u_gap_multiplier.stress\$_SDFF_PP0_.QN)" {1e+06 0.02}
set "::so::activity(_1001_.Y)" {1e+06 0.98}
set "::so::activity(_1002_.L)" {0 0}
set "::so::activity(_1003_.Y)" {5.5e+08 0.25}
set "::so::activity(_1004_.Y)" {7.35e+08 0.5}
set "::so::activity(u_gap_multiplier.partial\[0\]\$_DFF_P_.CLK)" {2.94118e+09 0.5}
set "::so::activity(u_gap_multiplier.partial\[0\]\$_DFF_P_.QN)" {5.5e+08 0.75}
set "::so::activity(u_gap_multiplier.partial\[1\]\$_DFF_P_.CLK)" {2.94118e+09 0.5}
set "::so::activity(u_gap_multiplier.partial\[1\]\$_DFF_P_.QN)" {7.35e+08 0.5}
set "::so::activity(_1005_.Y)" {7.35e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
}
