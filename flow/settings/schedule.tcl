# read capture: latest rd_data_q clock arrival less its SRAM's clk1 arrival, in ns, at ss and ff
# dout1 holds 3.26 ns (ss) and 1.33 ns (ff) after clk1 rises (run r11); the bound takes off the capture flop's
# hold and a fifth of the hold as margin.
set capture_after_sram_bound {ss 2.73 ff 1.09}
# ... and the earliest of them at least the read's lateness past core_clk's low phase, which on sign-off's derated
# view (1.19 ns at ss) is none at either corner. The measured read, which needs 4.25 ns at ss, shows as the read
# setup miss of make sram-paths.
set capture_after_sram_least {ss none ff none}
