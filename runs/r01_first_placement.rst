r01: first placement with scan
==============================

The first full run took the RTL through synthesis (36,573 cells, 10,597 registers), the floorplan, the grid and
timing-driven placement at a density of 0.60, with the scan swap after the floorplan and the stitching after the
first global placement. It reached placement in under a minute of placement time.

Three faults showed. The floorplan check traced no scan chain at all, because repair had put inverter pairs on the
scan inputs and the check followed buffers only; it now follows buffers, inverters and lockup latches. sat_clk failed
by 1.833 ns on a path from the lockup latch ``scan_lockup_7_0`` (clocked by adc_clk) into ``u_sat_if.index_q``:
the stitching had ordered the clock trees by their mean x, which put the adc_clk and sat_clk trees next to each
other, and no exception covers that pair. The adc_clk tree now comes first and the sat_clk tree last, so every
lockup joins one of them to a core_clk tree. core_clk failed by 0.370 ns from cfg_tdata through the register
decode of the configuration port, because the packet pins stand on the south-west edge, far from the unit; the
port now registers its input beat.

::

    Startpoint: scan_lockup_7_0 (negative level-sensitive latch clocked by adc_clk)
    Endpoint: u_sat_if.index_q[11]$_DFFE_PP_
                                        -1.833   slack (VIOLATED)
    Startpoint: cfg_tdata[4] (input port clocked by core_clk)
    Endpoint: u_cfg_port.response[16]$_DFFE_PP_
                                        -0.370   slack (VIOLATED)

Placement also added 10,210 buffers and about 6,000 inverters to 42,544 logic cells, which r02 and r03 follow up.
The floorplan was sized before the scan swap and came out at 47.2% once the larger scan flops were in; the swap
now runs before the core is sized, so the starting utilization is 46.0% with scan.
