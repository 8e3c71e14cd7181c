name,figure,value
angora_trd,bench_transform_cycles,5182
angora_trd,cell_area_um2,617639
angora_trd,core_area_um2,6.02073e+06
angora_trd,die_area_um2,6.15357e+06
angora_trd,excepted_endpoints,168
angora_trd,exceptions,16
angora_trd,hold_slack_ns,0.045531
angora_trd,max_delays_ns,12.8
angora_trd,period_ns,12.8
angora_trd,power_mw,108.949
angora_trd,setup_slack_ns,0.295852
angora_trd,synth_cells,40039
angora_trd,timed_endpoints,58618
angora_trd,wire_length_um,2.46925e+06
