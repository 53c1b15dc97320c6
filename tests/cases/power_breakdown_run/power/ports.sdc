set_load -pin_load 0.010000000 [get_ports {y}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000000 -input_transition_fall 0.000000000 [get_ports {a}]
