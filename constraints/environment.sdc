set constraints_dir [file dirname [file normalize [info script]]]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# sram timing views
# the SRAM Liberty is characterized at tt_025C_1v80 only, so its delays are scaled to the corner
# under analysis by the measured standard-cell ratio, and never by less than 10% each way.
source [file join $constraints_dir sram_derate.sdc]
set timing_corner ss_100C_1v60
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set timing_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::env(TIMING_CORNER)]} {
    set timing_corner $::env(TIMING_CORNER)
}
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -early [dict get $sram_derate $timing_corner early] $sram_cells
set_timing_derate -cell_delay -late [dict get $sram_derate $timing_corner late] $sram_cells

# sram address and mask slew
# The macro's own 0.04 ns limit on its address and mask pins lies outside its tables and no driver in
# the library meets it. These pins are held to the design's limit here, the standard cells' own 1.5 ns,
# and the flow's copy of the macro view holds them to the view's default of 0.5 ns.
set_max_transition 1.5 [current_design]
