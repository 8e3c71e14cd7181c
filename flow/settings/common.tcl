set design_top angora_trd
set site unithd
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set thread_count 8

# cells kept out of synthesis and repair
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# signal and supply layers
set signal_layers met1-met4
set supply_layers {met1 met4 met5}
