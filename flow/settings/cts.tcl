# timing scenes: name, corner of the constraints, standard-cell Liberty by make variable
# Each scene reads the SRAM view of its own corner (flow/timing.tcl, sram_view). The typical scene is timed for
# the clock-pin slew limit only.
set timing_scenes {
    ss ss_100C_1v60 SLOW_LIB
    ff ff_n40C_1v95 FAST_LIB
    tt tt_025C_1v80 TYPICAL_LIB
}
set setup_scene ss
set hold_scene ff
set slew_scene tt

# shift mode, timed once the tree is built: scan_clk reaches every tree through its clock mux
# The tree builder sees the functional clocks only, since a second clock through the muxes would stop it.
set shift_scenes {
    ss_shift ss_100C_1v60 SLOW_LIB
    ff_shift ff_n40C_1v95 FAST_LIB
}
set shift_scene ss_shift

# clock tree
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
set clock_leaf_fanout 32
set clock_pin_slew_limit 0.15

# scheduled groups: clock pins and planned offset at ss in ns, later than the unscheduled registers when positive
# Derived on the routed layout of the tree with the mux driver (doc/plan.rst, Skew schedule; runs r15, r16 and r30).
# ref_rd and farrow_coef land 0.2 ns late, since the setup into them is their limiting side. On the maximum
# extraction at ss the base insertion is about 2.9 ns, so the late-offset cap of 3.5 ns less the base less 0.3 ns
# leaves them about 0.27 ns. tbuf_rd stays at the base: with the read
# captures beside their SRAM (settings/place.tcl) its capture row joins the tree's latest branch, where the late
# offset's clock buffer took the captures over the 3.5 ns insertion limit (run r30). sram_clk and corr_mag are
# limited on the way out, which only an early offset would help, and nco_lut's registers already land about
# 0.09 ns after the base, with no room left under the insertion limit.
set skew_groups {
    sram_clk    {u_*.u_macro/clk0 u_*.u_macro/clk1}  0.0
    tbuf_rd     {u_tbuf_*.rd_data_q*/CLK}            0.0
    ref_rd      {u_ref*.rd_data_q*/CLK}              0.2
    nco_lut     {u_nco_mixer.lut_*/CLK}              0.0
    farrow_coef {u_farrow.mu_*/CLK}                  0.2
    corr_mag    {u_cp_sync.mag_*/CLK}                0.0
}

# inputs that are no data port, left out when port registers are found: the clocks and the mode pins, which
# reach every register
set mode_ports {core_clk adc_clk sat_clk scan_clk test_mode scan_en}

# late offsets: a clock buffer that drives the group's sinks on each leaf net, alone or fed by a delay cell
set offset_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
}
set offset_driver_cell sky130_fd_sc_hd__clkbuf_8

# shift balance: delay cells on the scan_clk input of the muxes whose trees arrive early
set scan_clock_muxes {
    core_clk u_core_clk_mux.u_mux
    adc_clk  u_adc_clk_mux.u_mux
    sat_clk  u_sat_clk_mux.u_mux
}
set scan_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s15_1
}
set scan_balance_tolerance 0.25
set scan_balance_sample 200

# longest unbuffered wire after the tree and at global route, as in placement
set max_wire_length 500

# repair after the tree
# options of the setup repair after the tree and at global route, by make variable; else those of placement
set late_repair_timing_options [expr {[info exists ::env(LATE_REPAIR_TIMING_OPTIONS)] ? $::env(LATE_REPAIR_TIMING_OPTIONS) : $repair_timing_options}]
set cts_setup_margin 0.1
set cts_hold_margin 0.1

# legalisation
# conb_1 and and2_0 next to some cells break the npc.2 rule (and2_0 did beside o21ai_0 and buf_1 in run r08),
# so each keeps a site free on either side.
set tie_padding_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}


# core_clk trunk: cell, longest wire between two of them, levels of the binary tree along the channel (2^n
# taps), and the share of sinks left outside the span at each end
# At ss a clkinv_16 takes 0.13 to 0.23 ns into 50 to 200 fF, where a clkbuf_16 takes 0.30 to 0.46 ns, and a
# wire of 900 um on met3 adds only 0.2 pF, so the trunk is made of inverters with no repeaters.
set trunk_buffer_cell sky130_fd_sc_hd__clkinv_16
# the buffer that takes the clock mux's load (input 7.5 fF)
set mux_driver_cell sky130_fd_sc_hd__clkbuf_16
set trunk_max_segment 2000.0
set trunk_levels 3
# most taps and tap copies that one trunk node drives; more get copies of the node
set trunk_node_drive_limit 6
# an early sram_clk: a buffer at the mux and this many levels of the trunk's inverters, an even number
set sram_root_cell sky130_fd_sc_hd__clkbuf_16
set sram_trunk_levels 2
set trunk_span_quantile 0.01
set clock_gate_pattern sky130_fd_sc_hd__sdlclkp_*
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set gate_driver_cell sky130_fd_sc_hd__clkbuf_16
set gate_group_radius 400.0

# below each tap and gate: leaf cells of at most leaf_fanout registers within leaf_span (width plus height,
# um), and cells between of at most middle_fanout leaves within middle_span; the leaf inverts or not so that
# every register sees the clock's own sense
set leaf_fanout 24
set leaf_span 250.0
set middle_fanout 8
set middle_span 2000.0

# most cells between that one driver takes; more get copies of the driver
set branch_drive_limit 4
set middle_cell sky130_fd_sc_hd__clkinv_16
set leaf_inverter_cell sky130_fd_sc_hd__clkinv_8
set leaf_buffer_cell sky130_fd_sc_hd__clkbuf_8
# A leaf with a macro clock pin drives the pin's load beside its registers: a clkinv_8 leaf with u_tbuf_b1's clk0
# and 14 registers gave that pin 0.154 ns of slew at tt, over the 0.15 ns limit (run r34).
set macro_leaf_inverter_cell sky130_fd_sc_hd__clkinv_16
set macro_leaf_buffer_cell sky130_fd_sc_hd__clkbuf_16

# branch balance after the tree: delay cells at a tap or gate input, within this tolerance of the latest branch
set branch_delay_cells {
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
}
set branch_tolerance 0.08
# delay cells of one width, among which a routed branch's cells may change without moving
set routed_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__dlygate4sd3_1
}
# smaller steps than a delay cell: a weaker tap inverter, gate or driver
set branch_cell_sizes {
    sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
    sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1
}
