set "::so::activity(a)" {1.47e+09 0.5}
set "::so::activity(clk)" {2.9411e+09 0.5}
set "::so::activity(y)" {7.35e+08 0.5}
set "::so::activity(clkbuf_0_clk.A)" {2.9411e+09 0.5}
set "::so::activity(clkbuf_0_clk.Y)" {2.9411e+09 0.5}
set "::so::activity(hold1.A)" {1.47e+09 0.5}
set "::so::activity(hold1.Y)" {1.47e+09 0.5}
set "::so::activity(_1_.A)" {1.47e+09 0.5}
set "::so::activity(_1_.Y)" {1.47e+09}
set "::so::activity(r.q\$_DFF_P_.CLK)" {2.9411e+09 0.5}
set "::so::activity(r.q\$_DFF_P_.D)" {1.47e+09 0.5}
set "::so::activity(r.q\$_DFF_P_.QN)" {7.35e+08 0.5}
set "::so::activity(output1.A)" {7.35e+08 0.5}
set "::so::activity(output1.Y)" {7.35e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
