set constraints_dir [file dirname [file normalize [info script]]]
set core_period 12.8

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]

# adc_clk
create_clock -name adc_clk -period 30.518 [get_ports adc_clk]
set_clock_uncertainty -setup 0.916 [get_clocks adc_clk]

# sat_clk
create_clock -name sat_clk -period 25.0 [get_ports sat_clk]
set_clock_uncertainty -setup 0.75 [get_clocks sat_clk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# the clock muxes select the functional clocks and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
# shift is off, so scan paths are timed in the shift mode only.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir environment.sdc]

source /opt/signoff/sdc.tcl

# front end, west
set adc_ref [at_mean_arrival adc_clk]
set adc_inputs [get_ports {adc_i[*] adc_q[*] adc_valid}]
set_input_delay {*}$adc_ref -max 13.7 $adc_inputs
set_input_delay {*}$adc_ref -min 2.0 $adc_inputs

# satellite demodulator, north
set sat_ref [at_mean_arrival sat_clk]
set sat_inputs [get_ports {sat_frame sat_symbol[*] sat_valid}]
set_input_delay {*}$sat_ref -max 11.0 $sat_inputs
set_input_delay {*}$sat_ref -min 1.5 $sat_inputs

# soft-bit stream, south
set core_ref [at_mean_arrival core_clk]
set_input_delay {*}$core_ref -max 5.1 [get_ports sb_tready]
set_input_delay {*}$core_ref -min 0.0 [get_ports sb_tready]
set stream_outputs [get_ports {sb_tdata[*] sb_tuser[*] sb_tvalid sb_tlast}]
set_output_delay {*}$core_ref -max 6.4 $stream_outputs
set_output_delay {*}$core_ref -min 0.0 $stream_outputs

# configuration and status, south
set packet_inputs [get_ports {cfg_tdata[*] cfg_tvalid cfg_tlast sts_tready}]
set_input_delay {*}$core_ref -max 5.8 $packet_inputs
set_input_delay {*}$core_ref -min 0.0 $packet_inputs
set packet_outputs [get_ports {cfg_tready sts_tdata[*] sts_tvalid sts_tlast}]
set_output_delay {*}$core_ref -max 5.1 $packet_outputs
set_output_delay {*}$core_ref -min 0.0 $packet_outputs

# scan ports
# In this mode scan_en is 0, so scan_in reaches no timed pin and scan_out shows the last flop of each chain.
# A zero delay would leave these ports with no budget, so they keep the shift mode's share of the period
# (16 of 40 ns) against core_clk.
set scan_budget [expr {0.4 * $core_period}]
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core_ref -max $scan_budget $scan_inputs
set_input_delay {*}$core_ref -min 0.0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_ref -max $scan_budget $scan_outputs
set_output_delay {*}$core_ref -min 0.0 $scan_outputs

# resets
set reset_inputs [get_ports {core_rst_n adc_rst_n sat_rst_n}]
# resets are asserted asynchronously and released through trd_reset_sync, so they are bounded by one
# core period rather than timed to a clock.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# the release is resynchronized, so hold at the synchronizer's first stage has no meaning.
set_false_path -hold -from $reset_inputs

# adc_clk to core_clk
# samples cross through the Gray FIFO and its write pointer through trd_sync, so the path is bounded
# by one core period to keep pointer bits within one sample of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
# synchronized crossing, hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]

# core_clk to adc_clk
# the FIFO read pointer returns to the write side through trd_sync, bounded like the forward path.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
# synchronized crossing, hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# sat_clk to core_clk
# the marker request and its index cross as a handshake through trd_sync, and the index is held
# stable while the request is in flight, so the path is bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks sat_clk] -to [get_clocks core_clk]
# synchronized crossing, hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks sat_clk] -to [get_clocks core_clk]

# core_clk to sat_clk
# the acknowledge returns through trd_sync and is bounded like the request.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sat_clk]
# synchronized crossing, hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sat_clk]
