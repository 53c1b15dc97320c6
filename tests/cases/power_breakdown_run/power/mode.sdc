create_clock -name clk -period 0.680000007 [get_ports {clk}]
