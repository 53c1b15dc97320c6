name,figure,value
enc_part,bench_cycles_per_codeword,288
enc_part,bench_parity_latency,92
enc_part,bench_virus_end_ns,2138
enc_part,bench_virus_start_ns,1357
enc_part,cell_area_um2,7604.94
enc_part,core_area_um2,24104.2
enc_part,die_area_um2,25000.4
enc_part,excepted_endpoints,0
enc_part,exceptions,4
enc_part,hold_slack_ns,0.009058
enc_part,period_ns,0.68
enc_part,power_mw,59.4631
enc_part,setup_slack_ns,0.037872
enc_part,synth_cells,44594
enc_part,timed_endpoints,55611
enc_part,wire_length_um,451916
enc_top,bench_cycles_per_codeword,288
enc_top,bench_parity_latency,92
enc_top,bench_virus_end_ns,2138
enc_top,bench_virus_start_ns,1357
enc_top,cell_area_um2,6558.36
enc_top,core_area_um2,276305
enc_top,die_area_um2,279019
enc_top,excepted_endpoints,19570
enc_top,exceptions,24
enc_top,hold_slack_ns,0.009471
enc_top,max_delays_ns,6.04
enc_top,period_ns,0.68
enc_top,power_mw,581.326
enc_top,setup_slack_ns,0.003231
enc_top,synth_cells,31534
enc_top,timed_endpoints,45256
enc_top,wire_length_um,858737
