set constraints_dir [file dirname [file normalize [info script]]]
set core_period 12.8

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode
# the three clock muxes select scan_clk, so it reaches every flop, and the reset synchronizers are held inactive.
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir environment.sdc]

source /opt/signoff/sdc.tcl

# tester interface
set scan_ref [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$scan_ref -max 16.0 $shift_inputs
set_input_delay {*}$scan_ref -min 0.0 $shift_inputs
set shift_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$scan_ref -max 16.0 $shift_outputs
set_output_delay {*}$scan_ref -min 0.0 $shift_outputs

# functional ports under test
set data_inputs [get_ports {adc_i[*] adc_q[*] adc_valid sat_frame sat_symbol[*] sat_valid sb_tready
    cfg_tdata[*] cfg_tvalid cfg_tlast sts_tready}]
set_input_delay {*}$scan_ref -max 16.0 $data_inputs
set_input_delay {*}$scan_ref -min 0.0 $data_inputs
set data_outputs [get_ports {sb_tdata[*] sb_tuser[*] sb_tvalid sb_tlast cfg_tready sts_tdata[*] sts_tvalid sts_tlast}]
set_output_delay {*}$scan_ref -max 16.0 $data_outputs
set_output_delay {*}$scan_ref -min 0.0 $data_outputs

# resets
set reset_inputs [get_ports {core_rst_n adc_rst_n sat_rst_n}]
# resets stay asynchronous in shift and are bounded by one core period, as in the functional mode.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# the release is resynchronized, so hold at the synchronizer's first stage has no meaning.
set_false_path -hold -from $reset_inputs
