name,figure,value
angora_trd,bench_transform_cycles,5182
angora_trd,cell_area_um2,609344
angora_trd,core_area_um2,6.02073e+06
angora_trd,die_area_um2,6.15357e+06
angora_trd,excepted_endpoints,160
angora_trd,exceptions,16
angora_trd,hold_slack_ns,0.086813
angora_trd,max_delays_ns,12.8
angora_trd,period_ns,12.8
angora_trd,power_mw,108.401
angora_trd,setup_slack_ns,0.961483
angora_trd,synth_cells,38823
angora_trd,timed_endpoints,58216
angora_trd,wire_length_um,2.47657e+06
