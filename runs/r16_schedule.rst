r16: the skew schedule on the tree with the mux driver
======================================================

With the mux driver of run r15 the base insertion fell to 2.857 ns, so the late-offset cap (3.5 ns less the base
less 0.3 ns) rose from 0.03 ns to 0.343 ns. The schedule was derived again from r15's routed layout with every
group at zero (doc/plan.rst, Skew schedule), and two trial builds placed the late groups. Each ran ``make
schedule`` at 8 threads in a clone whose build started from r14's clean build, so that only the tree stage and
those after it ran again (the stage stamps showed every earlier input unchanged).

The flow's late offset had been a delay cell feeding a clock buffer on each leaf net. At the tree stage a
delay cell alone added 0.32 ns or more on top of the buffer (clkdlybuf4s15_1: 0.545 ns in all for tbuf_rd,
against 0.228 ns for the buffer alone), so no group could be planned under the cap. The tree stage now tries
the buffers alone as well and keeps whichever lands nearest the plan (commit ec754f7). The schedule report's
rule that no read capture is planned later than sram_clk became the measured bound of run r11.

Trials
------

Figures from the flow's own extraction of the final layout, from ``make schedule``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (no offsets)
     - Trial 1: clkbuf_4, four groups at +0.2 ns
     - Trial 2: clkbuf_8, tbuf_rd +0.3, ref_rd and farrow_coef +0.2 ns
   * - Achieved tbuf_rd / ref_rd / nco_lut / farrow_coef (ns)
     - 0.086 / -0.062 / 0.179 / 0.087
     - 0.373 / 0.203 / 0.478 / 0.381
     - 0.328 / 0.170 / 0.179 / 0.340
   * - Setup into tbuf_rd at ss, the read (ns)
     - 2.500
     - 2.844
     - 2.761
   * - core_clk insertion at ss (ns)
     - 3.188
     - 3.466
     - 3.484
   * - core_clk skew outside the groups (ns)
     - 0.530
     - 0.540
     - 0.530
   * - Clock-pin slew at tt (ns)
     - 0.131
     - 0.187, on the reference captures: over 0.15
     - 0.133
   * - tbuf_rd capture after sram_clk, ss / ff (ns)
     - 0.189 / 0.080
     - 0.580 / 0.237
     - 0.467 / 0.188
   * - Setup at ss / hold at ff, whole design (ns)
     - +0.432 / +0.097
     - +0.249 / +0.092
     - +0.106 / +0.100
   * - Hold cells that remain
     - 163
     - 162
     - 158
   * - Schedule report
     - passed
     - failed (clock-pin slew)
     - passed

The r15 column's offsets are those of its layout with every group planned at zero. In trial 1 a clkbuf_4
drove up to 24 capture flops over its leaf's span, which broke the slew limit, and nco_lut, whose registers
already sit 0.18 ns after the base, reached 0.48 ns and 3.45 ns of insertion. Trial 2 drives the groups with
clkbuf_8 and leaves nco_lut at zero. Its offsets land within 0.14 ns of plan. The design's worst setup path
lies outside every group in all three builds (r15: the butterfly's product into the buffer's write data;
trials: the correlator's multiplier, ``u_cp_sync.operand_q`` to ``u_cp_sync.product_q*``); it moved with the
placement changes that the new cells bring, not through a group. Trial 2 became the released schedule (runs r17 and r18).

Check on a bad input
--------------------

The schedule report was run on trial 2's build with a copy of the settings that plans tbuf_rd 1.5 ns late. It
exited 1 and printed, among its misses::

   - tbuf_rd was built with an offset of 0.3 ns, the settings plan 1.5 ns
   - tbuf_rd achieved 0.328 ns, 1.172 ns from its plan of 1.5 ns
   - tbuf_rd late offset 1.5 ns, over 0.342 ns (insertion limit less base and margin)
   - tbuf_rd is planned 1.500 ns after sram_clk, over the read-capture bound of 1.09 ns

On the settings as committed it exited 0 with no misses.
