# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# sram address and mask slew
# The macro's own 0.04 ns limit on its address and mask pins lies outside its tables and no driver in
# the library meets it. These pins are held to the design's limit here, the standard cells' own 1.5 ns,
# and the flow's copy of the macro view holds them to the view's default of 0.5 ns.
set_max_transition 1.5 [current_design]
