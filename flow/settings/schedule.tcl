# read capture: latest rd_data_q clock arrival less its SRAM's clk1 arrival, in ns, at ss and ff
# dout1 holds 3.26 ns (ss) and 1.33 ns (ff) after clk1 rises (run r11); the bound takes off the capture flop's
# hold and a fifth of the hold as margin.
set capture_after_sram_bound {ss 2.73 ff 1.09}
# ... and the earliest of them at least: the read of the measured SRAM views (record r22) less core_clk's 6.4 ns
# low phase, plus the flop's setup and the 0.4 ns uncertainty (plan, "The schedule with the measured SRAM views").
# At ss the read takes 10.05 ns; at ff it ends within the low phase (4.16 ns), so no lateness is needed.
set capture_after_sram_least {ss 4.25 ff none}
