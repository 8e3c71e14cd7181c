r29: the flow on the derated basis, with an early sram_clk trial
================================================================

Two flow runs, without the sign-off command, judged the change back to the derated typical SRAM view as the
sign-off basis (commit 3b8b14f) before a release run. Each ran from a clean clone with ``build/sram`` linked to
the measured views of record r22.

- r29a: ``make gds handoff`` at 8 threads, the schedule of release 1.1 (sram_clk at 0).
- r29b: ``make gds THREADS=4`` with sram_clk planned at -0.7 ns on the SRAM trunk of record r24, the other
  groups as in release 1.1. This was an uncommitted change to ``flow/settings/cts.tcl``.

Both layouts were then timed with the measured views by ``make sram-paths`` from commit e372105 (``-o`` on the
final database), and r29b also by ``make schedule``.

Results
-------

On the flow's views, r29a meets every check at every corner. Its worst setup at ss is +0.633 ns and its worst
hold at ff is +0.090 ns (final stage, ``timing_summary.rpt``). The flow's views carry the measured input
checks, so hold into the macros at ff is +0.112 ns on the measured views, where release 1.1's layout missed by
0.13 ns on 19 address pins (record r25).

.. list-table:: Measured views, ``make sram-paths``, func mode
   :header-rows: 1

   * - Figure
     - r28 (measured flow)
     - r29a
     - r29b (early sram_clk)
   * - Read setup at ss (ns, bits missing)
     - -5.712 (256)
     - -6.740 (256)
     - -6.763 (256)
   * - Read setup at tt (ns, bits missing)
     - -0.731 (249)
     - -1.370 (250)
     - -1.309 (158)
   * - Hold into the macros at ff (ns)
     - +0.098
     - +0.112
     - not read
   * - clk1 low pulse at ss (ns)
     - -4.090
     - -3.997
     - -3.882
   * - clk1 high pulse at tt (ns)
     - met
     - +0.046
     - -0.013
   * - clk0 high pulse at ss (ns)
     - met
     - +0.061
     - -0.032

In r29b the SRAM trunk landed 0.541 ns before the base at ss, and the read captures 0.67 to 0.97 ns after their
SRAM's clock at ss (0.30 to 0.41 ns at ff), within the bounds. The schedule report missed two targets of its
own: core_clk skew outside the groups of 0.612 ns (limit 0.6 ns) and 0.345 ns of clock-pin slew at tt on
``u_tbuf_a0.u_macro/clk0`` (limit 0.15 ns), which the trunk's leaves drive with no cell between. The trunk also
narrowed the macros' high pulses below the measured minima.

The worst read at tt in r29b (``u_tbuf_b0.u_macro/dout1[29]`` to ``u_tbuf_b0.rd_data_q[29]``, -1.309 ns) passes
three buffers on dout1's wire, which repair adds because the wire exceeds the kit view's 27.6 fF output
limit, and they cost 1.27 ns at tt. A read whose capture register stands near its pin
(``u_tbuf_a0.rd_data_q[14]``, one buffer) misses by 0.124 ns. At tt the macro itself takes 5.91 ns from clk1
falling to dout1 at 5 fF.

What it decided
---------------

The derated basis with the measured input checks closes the flow's timing and the measured hold into the
macros. The early trunk alone does not reach the read at tt and breaks three targets, so it is not taken. The
tt read needs each capture register beside its dout1 pin, so that dout1's wire needs no buffer, as well as
a capture later than its SRAM's clock. That placement step was written but not run, and it is not in the
project. Not run: the sign-off command on either layout, ``make schedule`` on r29a, and r29b at 8 threads.
