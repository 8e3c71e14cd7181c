r06: first routed layout and its sign-off
=========================================

The first pass through the clock tree, routing and the final stage ran from the r05 placement (with the eight-gate
delay line not yet in the RTL) in about two minutes of tree and routing time at 8 threads. The tree builder ran
with a skew bound of 0.3 ns and a leaf slew aim of 0.24 ns, no group was given an offset (see the specification's
schedule), and hold was repaired at ff and ss in the func mode only. The router left no DRC or antenna marker of
its own. Global routing ran with capacity cut by 0.3, 0.25, 0.1 and 0.1 on met1 to met4; 70 gcell edges ended over
that reduced capacity, by up to 80 tracks, while the router reported free tracks on every one of them, and detailed
routing converged without a violation. Sign-off then ran every check but the function group on that layout (run s1).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, equiv, rtl, crossings, placement, parasitics, corners, grid, routing, macros, power, ir,
       exceptions, constrained, sdc, gatesim, lvs, drc
     - pass (rtl: 564 of 32,354 points rest on 20,000 random cycles)
   * - slack
     - fail in shift only: hold -1.542 ns at ss, -0.926 at tt, -0.637 at ff; scan_out[7] output hold -0.448 ns
   * - clocks
     - fail: clock-pin slew 160.9 ps at typical (126 of 10,612 pins over 150 ps); port skew in shift 2.018 ns
       against 1.2 ns
   * - electrical
     - fail: core_rst_n, sb_tready, scan_in[0] and scan_in[5] reach logic with no buffer
   * - antenna
     - fail: 37 nets, the configuration inputs on met4 among them (cfg_tdata[0] ratio 5,095 against 2,774)

::

    fail hold/shift/ss_100C_1v60: -1.5422 ns (at least 0), u_sat_if.drop_gray[4]$_DFFE_PP0P_/Q to
         u_sat_if.g_drop_sync[4].u_sync.sync_q1$_DFF_PP0_/D; 36 of 23691 endpoints miss
    fail port_skew/shift/ss_100C_1v60/scan_clk: 2.0183 ns (at most 1.2), u_sat_if.valid_q$_DFF_PP0_/CLK at
         1.911, mean 3.93; 40 of 343 port registers over
    fail nets: 37 nets break an antenna rule: cfg_tdata[0] on met4 at load_slew451/A (ratio 5095.33, at most 2773.88)

.. list-table::
   :header-rows: 1

   * - Figure (s1)
     - Value
   * - Setup slack, func, ss / tt / ff
     - +0.483 / +3.774 / +4.819 ns
   * - Hold slack, func, ss / tt / ff
     - +0.361 / +0.182 / +0.113 ns
   * - core_clk insertion at ss (mean arrival)
     - 3.397 ns
   * - adc_clk / sat_clk insertion at ss
     - 2.738 / 2.143 ns
   * - Hold cells
     - 14 cells, 58.8 um2 of 514,522 um2 (0.01%)
   * - Placed cells, utilization
     - 37,876, 47.4%
   * - Power on the workload (typical)
     - 103.65 mW, of which the SRAMs 74.67 mW
   * - Static IR drop
     - 0.60% (10.8 mV)
   * - Wire length
     - 2.21 m (met1 0.70, met2 0.66, met3 0.58, met4 0.27)

Diagnosis. In shift mode scan_clk reaches all three trees through their clock muxes, and the sat_clk and adc_clk
trees are 1.3 to 2 ns shallower than the core_clk tree, so functional paths between the domains, which shift mode
times as one clock, miss hold, and the port registers of the satellite side arrive early. The clock-pin slew came
from the deepest branch, the single delay-line gate with 4,097 sinks; the RTL now has eight gates. The four ports
without a buffer and the long configuration nets (their pins stood 1.7 mm from the unit) are placement matters:
port buffers, shorter pin spans and a wire-length cap in repair follow.
