# global routing
# Capacity is cut on the lower layers, where pin access and the rails crowd the tracks, so that the
# detailed router finds room; met4 also carries the supply straps.
set global_route_adjustments {
    met1 0.3
    met2 0.25
    met3 0.1
    met4 0.1
}
set congestion_iterations 100

# repair on global routes, in rounds, since rerouting after a repair can lengthen other nets
set route_repair_rounds 2
set route_setup_margin 0.05
set route_hold_margin 0.05
# Global-route estimates follow the nominal extraction, where sign-off's ss extraction has about 1.36 times the wire
# resistance and 1.1 times the capacitance. A long wire's own slew grows with both, by about 1.5 times, so the
# repair aims 35% under the slew limit.
set route_slew_margin 35
# On the extracted wires ahead of the last hold repair. Sign-off's extraction read 1.522 ns at ss where this
# stage's read 1.30 ns (run r33), so the margin covers that 17% and the antenna repairs that follow.
set routed_slew_margin 25

# rounds of clock branch balance on the extracted wires, each routed and extracted again
set routed_balance_rounds 2

# antennas
set antenna_diode_cell sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
# check and repair passes after detailed routing
set antenna_rounds 3

# detailed routing
set route_bottom_layer met1
set route_top_layer met4
set route_end_iterations 64

# filler cells, after routing
set filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# detailed routing starts only when setup at global route is no worse than this; a record run that must reach
# sign-off with a known miss (such as the SRAM reads at ss on the measured views) sets ROUTE_LEAST_GLOBAL_SLACK
set route_least_global_slack -0.2
if {[info exists ::env(ROUTE_LEAST_GLOBAL_SLACK)] && $::env(ROUTE_LEAST_GLOBAL_SLACK) ne ""} {
    set route_least_global_slack $::env(ROUTE_LEAST_GLOBAL_SLACK)
}
