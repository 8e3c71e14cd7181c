# global placement
# Timing-driven placement rebuffered about 15,000 nets to reach zero slack, so the placer packs for wire
# length and one setup repair follows legalization.
set place_density 0.75
set setup_margin 0.0

# pins: vertical layer on the north and south edges, horizontal on the west and east
set pin_ver_layer met2
set pin_hor_layer met3
set pin_corner_avoidance 20.0
set stream_span 700.0
set satellite_span 400.0
set config_span {100.0 1300.0}
set test_span 150.0

# port groups by interface
set adc_ports {adc_clk adc_rst_n adc_i[*] adc_q[*] adc_valid}
set satellite_ports {sat_clk sat_rst_n sat_frame sat_symbol[*] sat_valid}
set stream_ports {sb_tdata[*] sb_tuser[*] sb_tvalid sb_tlast sb_tready}
set config_ports {cfg_tdata[*] cfg_tvalid cfg_tlast cfg_tready sts_tdata[*] sts_tvalid sts_tlast sts_tready}
set test_ports {core_rst_n scan_clk test_mode scan_en scan_in[*] scan_out[*]}

# legalisation
# conb_1 next to some cells breaks the npc.2 rule, so it keeps a site free on each side.
set tie_padding_masters sky130_fd_sc_hd__conb_1

# drop estimate at the slow corner, with the SRAMs at their planned power
set ir_supply_volts 1.6
set sram_power_w 0.005
