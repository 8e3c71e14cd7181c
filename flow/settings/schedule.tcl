# read capture: latest rd_data_q clock arrival less its SRAM's clk1 arrival, in ns, at ss and ff
# Both bounds await the dout1 hold measurement after the rising edge. Until then no capture may be later
# than its SRAM.
set capture_after_sram_bound {ss 0.0 ff 0.0}
