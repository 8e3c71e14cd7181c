name,figure,value
angora_trd,bench_transform_cycles,5182
angora_trd,cell_area_um2,610724
angora_trd,core_area_um2,6.02073e+06
angora_trd,die_area_um2,6.15357e+06
angora_trd,excepted_endpoints,160
angora_trd,exceptions,16
angora_trd,hold_slack_ns,0.06191
angora_trd,max_delays_ns,12.8
angora_trd,period_ns,12.8
angora_trd,power_mw,108.747
angora_trd,setup_slack_ns,0.350086
angora_trd,synth_cells,39578
angora_trd,timed_endpoints,58201
angora_trd,wire_length_um,2.49865e+06
