r26: the whole flow and sign-off with the measured SRAM views
=============================================================

Run r25 timed release 1.1's layout with the measured SRAM views. This run builds the block with them: synthesis,
placement, the clock tree, its hold repair, routing and the hand-off views all read the measured view at each
corner, and sign-off judges the result.

Set-up
------

A clean clone of commit b192a42, brought to f3a89cf before the flow started (the bound on setup at global route
below), in a folder of its own. Its ``build/sram`` was a link to the SRAM views of run r22 and r23 (the
characterization with the final pulse widths, ``make sram-views``), with their stamps, so that make reused them
and built every other stage from the clone's files. The release's run and thread count (eight)::

    make signoff SIGNOFF_FLAGS=--record ROUTE_LEAST_GLOBAL_SLACK=-8

The first start, without the override, stopped at global route, as the route stage is meant to::

    setup at global route misses by -6.2206 ns: detailed routing is not started

The stage's bound (-0.2 ns) keeps detailed routing from starting on a layout that misses timing by far. This
run's purpose is to see the layout through sign-off with the read's known miss, so ``ROUTE_LEAST_GLOBAL_SLACK``
(commit f3a89cf, part of the route stage's stamp) set it to -8 ns. The second start took 65 minutes.

The build folder, the logs and sign-off's report.json were lost when the machine that ran it was shut down,
before this record was written. The figures below were read from the flow's final report and from sign-off's
summary lines while the run's folder still stood; no report excerpt could be kept, and two follow-up readings
that were running then (a list of every failing endpoint at ss, and ``make sram-paths`` on this layout) have no
result. The table of SRAM paths before and after the change of view is therefore run r25's, on release 1.1's
layout.

Results
-------

The flow's final timing (its own parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Failing setup endpoints
     - Hold WNS (ns)
   * - ss_100C_1v60
     - -6.067
     - 322
     - met
   * - tt_025C_1v80
     - -0.944
     - 248
     - met
   * - ff_n40C_1v95
     - +1.02
     - 0
     - +0.095

Sign-off: SIGNOFF FAIL, 26 groups passed; rebuilt, slack and electrical failed.

- **slack**: setup at ss -6.1135 ns, u_tbuf_b1.u_macro/dout1[30] to u_tbuf_b1.rd_data_q[30], 317 of 23,724
  endpoints, 1,285 ns in all; setup at tt -0.93653 ns, 246 endpoints, 69.54 ns in all; clk1's pulse width at ss
  -4.0957 ns on 8 endpoints, the macros' clk1 pins (the measured shortest low phase is 10.30 ns, core_clk gives
  6.4); clk1's minimum period at ss -2.3 ns on all 8 macros (the measured low and high phases add up to
  15.1 ns, against 12.8). Hold passed at every corner: 0.0728 ns at ff, 0.176 at tt, 0.334 at ss.
- **electrical**: slew at ss on 768 pins, worst u_*.u_macro/dout0 at 2.321 ns against the view's default 0.5 ns;
  at tt on 256 pins (dout0, 1.407 ns) and at ff on 256 (dout0, 1.161 ns). dout1 was already held to the SDC's
  1.5 ns (commit b192a42); dout0, whose outputs are open in this block and whose view is the kit's scaled by the
  measured read, was not. The counts fit 256 dout0 pins at every corner and, at ss only, the 256 dout1 pins
  (2.49 ns and more falling) and the 256 capture pins behind them; that split was not listed pin by pin.
- **rebuilt**: the committed views/ are release 1.1's, timed on the derated typical SRAM view, and the hand-off
  views of this build differ from them. That is expected of a build that is not a release and does not change
  the committed views.
- **passed**: among them drc (0 violations), lvs, antenna, ir (0.58% drop), power (106.5 mW), gatesim, mutants
  (96.7% killed), bench (5,182 cycles), equiv, clocks and routing.

Figures: 40,466 placed cells (35,776 from synthesis), clock latency 4.485 ns (in the scan mode's report), port
skew 0.648 ns, clock slew 119.6 ps.

The project's own checks after sign-off: ``make schedule`` failed, with sram_clk and tbuf_rd missing by 6.067 ns at
ss and ref_rd by 4.812 ns; scan-shift passed on all eight chains; fourstate left no unknown output; sram-hold ran.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r21, release 1.1 (derated typical views)
     - r25, r21's layout, measured views
     - r26, flow with measured views
   * - Setup at ss (ns, endpoints missing)
     - +0.320 (0)
     - -6.791 (256)
     - -6.114 (317)
   * - Setup at tt (ns, endpoints missing)
     - met
     - -1.264 (256)
     - -0.937 (246)
   * - Hold at ff (ns, endpoints missing)
     - met
     - -0.130 (19)
     - +0.073 (0)
   * - clk1 pulse width at ss (ns)
     - met
     - -0.155 (views with clk1's low phase at 6.45 ns, a lower bound)
     - -4.096 (final views, 10.30 ns)
   * - clk1 minimum period at ss (ns)
     - met
     - met
     - -2.3
   * - Placed cells
     - 40,210
     - 40,210
     - 40,466

With the measured views the flow's hold repair mends the 19 address pins that r25 found at ff, and the
setup repair at ss and tt shortens what it can around the reads; the read itself does not move. The 61 endpoints
at ss beyond the 256 read bits were not named before the run's folder was lost, so which paths they are, and
whether they would miss with the reads met, is not known.

What it decided
---------------

The block built with the measured views misses at ss for the macro's own reasons: its read of a 1 takes 9.2 to
10.1 ns after clk1 falls and its clk1 needs 15.1 ns a cycle, neither of which a layout, a skew schedule or a
chopper in the block can change (plan, SRAM clock and the schedule with the measured SRAM views). tt misses by
0.94 ns, inside the window that the plan's bounds leave at tt, but a schedule that closes tt cannot close ss and
was not built. Release 1.2 is not signed off; release 1.1 stays signed off on the derated typical view. Not
checked here: the electrical group with dout0 held to 1.5 ns, and the 61 non-read endpoints at ss. Run r27
repeated this run with the same sign-off figures and read both (record r27).
