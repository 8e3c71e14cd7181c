kind = "block"
kit = "sky130hd"
cells = 37000

[timing]
max_delay_ns = 12.8

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 30.518
uncertainty_ns = [0.05, 0.916]

[[timing.clock]]
name = "sat_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# front end, west
[[timing.port]]
name = ["adc_i", "adc_q", "adc_valid"]
modes = ["func"]
input_ns = [2.0, 13.7]

# satellite demodulator, north
[[timing.port]]
name = ["sat_frame", "sat_symbol", "sat_valid"]
modes = ["func"]
input_ns = [1.5, 11.0]

# soft-bit stream, south
[[timing.port]]
name = ["sb_tready"]
modes = ["func"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = ["sb_tdata", "sb_tuser", "sb_tvalid", "sb_tlast"]
modes = ["func"]
output_ns = [0.0, 6.4]

# configuration and status pair, south
[[timing.port]]
name = ["cfg_tdata", "cfg_tvalid", "cfg_tlast", "sts_tready"]
modes = ["func"]
input_ns = [0.0, 5.8]

[[timing.port]]
name = ["cfg_tready", "sts_tdata", "sts_tvalid", "sts_tlast"]
modes = ["func"]
output_ns = [0.0, 5.1]

# drive and load at every port, in every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 3

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# throughput
[[goal]]
figure = "bench_max_transform_cycles"
max = 5200

# outline at RTL freeze: 46% utilization with the macros, 4:1, die 4,961.28 x 1,240.32 um
[[goal]]
figure = "die_area_um2"
min = 6150000
max = 6157000
