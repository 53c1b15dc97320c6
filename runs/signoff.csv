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
enc_part,power_mw,80.8255
enc_part,setup_slack_ns,0.037872
enc_part,synth_cells,44594
enc_part,timed_endpoints,55611
enc_part,wire_length_um,451916
