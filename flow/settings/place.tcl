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
set config_span {1250.0 1750.0}
set adc_span {480.0 760.0}
set test_span 150.0

# port groups by interface
set adc_ports {adc_clk adc_rst_n adc_i[*] adc_q[*] adc_valid}
set satellite_ports {sat_clk sat_rst_n sat_frame sat_symbol[*] sat_valid}
set stream_ports {sb_tdata[*] sb_tuser[*] sb_tvalid sb_tlast sb_tready}
set config_ports {cfg_tdata[*] cfg_tvalid cfg_tlast cfg_tready sts_tdata[*] sts_tvalid sts_tlast sts_tready}
set test_ports {core_rst_n scan_clk test_mode scan_en scan_in[*] scan_out[*]}

# Regions: name, box in um, cells. The adc_clk domain is held at the east side of the west region, where it
# meets the centre channel, so that adc_clk stays short. The correlator's delay line (4,096 flops on eight
# clock gates) is held in the west region beside it, so that each gate's registers lie close together.
set placement_regions {
    adc_domain {1500.0 480.0 1755.0 760.0} {u_adc_fifo.* u_adc_reset_sync.* u_adc_clk_mux.*}
    delay_line {1020.0 357.0 1480.0 877.0} {u_cp_sync.g_line*}
}

# Read captures beside their SRAM's dout1 pins, in the centre channel that the pins face, so that the read's wire
# needs no repair buffer (the worst tt read of run r29a passed three). One row in the pins' order keeps every wire
# under about 50 um; two rows centred on the pins left 113 of the 256 wires over dout1's capacitance limit, each
# with a buffer (run r30).
set capture_pin_pattern {dout1*}
set capture_register_pattern {*.rd_data_q*}
set capture_offset 12.0
set capture_rows 1

# Longest unbuffered wire. At ss a buf_2 drives 500 um of met2 to met4 (about 0.09 pF) at some 0.7 ns of slew,
# half the limit, which leaves room for detours at global route.
set max_wire_length 500

# port buffers, and the inputs that the modes hold constant
set port_buffer_cell sky130_fd_sc_hd__buf_4
set case_analysis_ports {test_mode scan_en}

# legalisation
# conb_1 and and2_0 next to some cells break the npc.2 rule (and2_0 did beside o21ai_0 and buf_1 in run r08),
# so each keeps a site free on either side.
set tie_padding_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# drop estimate at the slow corner, with the SRAMs at their planned power
set ir_supply_volts 1.6
set sram_power_w 0.005
