r03 and r04: setup repair and the slew limit
============================================

r03 placed for wire length at a density of 0.75 and then ran a full setup repair. It met timing (core_clk
+0.443 ns) but still added 6,631 buffers and left 41,685 logic cells, 48,300 placed cells against the planned
37,000. The log showed where they came from:

::

    [INFO RSZ-0034] Found 2459 slew violations.
    [INFO RSZ-0038] Inserted 5590 buffers in 3410 nets.
    [INFO RSZ-0040] Inserted 6817 buffers.
    [INFO RSZ-0051] Resized 19182 instances: 16033 up, 0 up match, 3149 down, 0 VT

The constraints set a maximum transition of 0.5 ns on the whole design, which had been meant only for the SRAM
address and mask pins, and the setup repair resized and rebuffered paths that already met. r04 set the design's
limit to the standard cells' own 1.5 ns (the flow's copy of the SRAM view still holds those pins to its 0.5 ns
default) and limited setup repair to the cells of failing paths. Placed cells fell to 36,500, but core_clk failed
by 1.570 ns on 50 endpoints, all on the interpolator's loop into the FIFO:

::

    Startpoint: u_farrow.accumulator_q[1]$_DFFE_PP0P_
    Endpoint: u_adc_fifo.data_q[11]$_DFF_P_
         8    0.119    0.542    0.868    8.088 v _45800_/X (sky130_fd_sc_hd__o21a_2)
        24    0.132    0.570    0.862   10.027 v _48552_/X (sky130_fd_sc_hd__and2_2)
                                        -1.570   slack (VIOLATED)

The read enable leaves the accumulator's decision at 8.1 ns, and synthesis had merged the FIFO's two head
candidates into one read mux addressed through the late enable. r05 follows up.
