r27: run r26 repeated, with its reports read in full
===================================================

Run r26's folder was lost with its machine before its reports could be excerpted (record r26). This run repeats
it on a new machine of the same kind, from a clean clone of commit 977e181, and names what r26 left open: the
non-read endpoints that miss at ss, the electrical group with dout0 held to the SDC's limit, and every SRAM path.

Set-up
------

The clone's ``build`` is a link to a folder under /var/cache, and its ``build/sram`` a link to the SRAM views
built again this session by the Makefile's own steps (record r22, Repeat on a new machine), whose stamps make
took as current. Eight threads, as in the release runs::

    make signoff SIGNOFF_FLAGS=--record ROUTE_LEAST_GLOBAL_SLACK=-8
    make -o build/flow/final/angora_trd.odb sram-paths ROUTE_LEAST_GLOBAL_SLACK=-8
    make -o build/flow/final/angora_trd.odb failing-endpoints ROUTE_LEAST_GLOBAL_SLACK=-8
    make -o build/flow/final/angora_trd.odb -o build/flow/final/angora_trd.gds handoff-views ROUTE_LEAST_GLOBAL_SLACK=-8
    signoff run signoff/angora_trd.toml --only rebuilt --out <own folder>

``make signoff`` took 62 minutes: the flow from synthesis to the final layout 7 minutes, sign-off 44 (most of it
KLayout's DRC), and the project's checks the rest. The first call of ``make sram-paths`` was made without the
override; since the route stage's stamp holds ``ROUTE_LEAST_GLOBAL_SLACK``, make started the route stage again,
which empties its folder. It was stopped within a minute, having emptied only the route folder and rewritten its stamp; the
final layout, its parasitics and sign-off's folder were untouched, and the later calls pass ``-o`` on the final
database and the same override. Every later make call on a build made with the override needs the same value.

Results
-------

Every sign-off figure equals run r26's:

.. code-block:: text

   FAIL  rebuilt      0 of 4 items passed, 0 s
           fail views/angora_trd.lef: differs from build/flow/handoff/angora_trd.lef
   OPEN  electrical   17 of 19 items passed, 332 s
           fail slew/func/ss_100C_1v60: 768 pins over; worst u_tbuf_b0.u_macro/dout1[28] 2.985 ns (at most 1.5), u_tbuf_a0.u_macro/dout1[10] 2.903 ns (at most 1.5)
           fail slew/shift/ss_100C_1v60: 768 pins over; worst u_tbuf_b0.u_macro/dout1[28] 2.985 ns (at most 1.5), ...
           note: 688 listed macro pins are held to the SDC's limits in place of their own
   OPEN  slack        38 of 42 items passed, 336 s
           fail setup/func/ss_100C_1v60: -6.1135 ns (at least 0), u_tbuf_b1.u_macro/dout1[30] to u_tbuf_b1.rd_data_q[30]$_DFF_P_/D; 317 of 23724 endpoints miss, by 1285 ns in all
           fail pulse_width/func/ss_100C_1v60: -4.0957 ns (at least 0), u_tbuf_b1.u_macro/clk1; 8 of 10635 endpoints miss, by 32.06 ns in all
           fail min_period/func/ss_100C_1v60: -2.3 ns (at least 0), u_aln0.u_macro/clk1; 8 of 8 endpoints miss, by 18.4 ns in all
           fail setup/func/tt_025C_1v80: -0.93653 ns (at least 0), u_tbuf_b1.u_macro/dout1[30] to u_tbuf_b1.rd_data_q[30]$_DFF_P_/D; 246 of 23724 endpoints miss, by 69.54 ns in all
   PASS  drc          3 of 3 items passed, 2613 s
   SIGNOFF FAIL angora_trd (not signed off): 26 passed; failed: rebuilt; open: slack, electrical; not applicable: lock, frozen, levels, faults, record

The 26 groups that passed include lvs, antenna (0 nets), ir (0.58%), power (106.5 mW at tt, of which the SRAMs
74.7), gatesim, mutants (29 of 30, and 19 of 20 in control logic), bench (5,182 cycles), equiv, clocks and
routing. Figures: 35,776 synthesized cells, 40,466 placed, 529,752 um2 of standard cells, hold slack 0.0728 ns
(ff). Global routing ended with 31 tracks over the adjusted capacity on 31 gcell edges, all with free tracks, and
detailed routing with 0 violations.

rebuilt failed because the committed views/ were release 1.1's. With this build's views copied in
(``make handoff-views``), sign-off's rebuilt check passed 4 of 4 items, and views/ now holds them. Run once more
with those views and the pending rows of commit 0ecee3f (``--only rebuilt,slack,electrical``, its own output
folder), sign-off passed rebuilt and listed slack and electrical as OPEN, each under its row::

    PASS  rebuilt      4 of 4 items passed, 1 s
    OPEN  electrical   17 of 19 items passed, 333 s
    OPEN  slack        38 of 42 items passed, 334 s

With the 26 groups that passed in the whole run, the main line's sign-off is therefore open, not failed, on
this layout; ``make signoff`` still exits 1, since the project's schedule check fails on the three read groups.

Electrical
^^^^^^^^^^

sign-off's max_slew report at ss (func mode) lists the 768 pins: the 256 dout1 pins at 2.570 to 2.985 ns and the
256 dout0 pins at 2.321 ns, each against the SDC's 1.5 ns, and 256 cell inputs on dout1's wires at 1.928 to
2.239 ns (226 repair buffers and 30 capture flops). tt and ff pass now that dout0 is held to 1.5 ns like dout1.

Failing endpoints
^^^^^^^^^^^^^^^^^

``make failing-endpoints`` (the flow's parasitics, which count 322 endpoints at ss where sign-off counts 317):

.. code-block:: text

   ss logic 66
   ss read 256
   tt read 248

At tt every miss is a read. At ss 66 endpoints outside the reads miss by up to 1.02 ns: 22 from the input port
sb_tready into u_aligner (sb_tuser, symbols_sent; worst -1.024 ns), 37 from u_farrow (its accumulator into
u_nco_mixer.phase_q, worst -0.703 ns, and its g_rail registers), and a few in u_adc_fifo, u_tbuf_ctrl.wr_data
and the butterfly's product. None of them touches an SRAM, and all met timing in release 1.1 (worst +0.320 ns at
ss). The flow's setup repair after the clock tree shows why: it found 286 violating endpoints, the worst
u_tbuf_b1.rd_data_q[30] at -6.284 ns, and ended its pass with no cell removed, resized, inserted or cloned
(``tools/logs/cts_repair_r27.txt``).

The log gives no reason; read with the paths, the pass stops at its worst endpoint, a read that no cell change
can mend, so while the reads miss by 6 ns the other paths stay as the tree left them. That is a weakness of
this flow with the measured views, not of the logic. It was not mended here, and whether the repair reaches
those paths once the reads close, as it did in release 1.1, was not run.

Correction (record r28): that reading was wrong. Trials on this run's tree database (``make repair-trial``,
``tools/logs/repair_trial_r27.txt``) show that the reads are not what stops the repair: with every path through
an SRAM output taken out of its setup checks, the same repair still changed no cell and left 27 endpoints at
ss. The repair's own settings stopped it; with the options that the flow now gives the repair after the tree
(``LATE_REPAIR_TIMING_OPTIONS``, tools/tools.mk) every endpoint outside the reads met.

SRAM paths
^^^^^^^^^^

``make sram-paths``, the worst of the eight macros for each kind of path, with the same figures from run r25
(release 1.1's layout, timed with release 1.1's views and with the measured ones):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at ss: r21 views / r25 / r27 (ns)
     - Hold at ff: r21 views / r25 / r27 (ns)
   * - dout1 to rd_data_q (read)
     - +2.704 / -6.756 / -6.067
     - +6.457 / +1.743 / +1.699
   * - addr0 (write address)
     - +8.766 / +9.193 / +9.241
     - +0.161 / -0.109 / +0.098
   * - din0 (write data)
     - +7.841 / +8.136 / +8.613
     - +0.265 / +0.022 / +0.140
   * - csb0
     - +9.506 / +9.942 / +10.173
     - +0.320 / +0.122 / +0.138
   * - addr1 (read address)
     - +10.019 / +10.221 / +8.800
     - +0.166 / -0.040 / +0.105
   * - csb1
     - +10.134 / +10.504 / +10.444
     - +0.223 / +0.032 / +0.135

The flow's hold repair at ff, which now reads the measured hold into the macros, mends the address holds that
r25 found, with 325 hold cells (1,913 um2, 0.36% of the standard-cell area). The read misses by 0.69 ns less
than on release 1.1's layout; the two layouts differ in placement and in the repair buffers on dout1's wires,
and the share of each was not traced.

Schedule
^^^^^^^^

``make schedule`` failed on its three read groups, as in r26:

.. code-block:: text

   - sram_clk setup misses at ss by 6.067 ns
   - tbuf_rd setup misses at ss by 6.067 ns
   - ref_rd setup misses at ss by 4.812 ns

The groups landed within 0.146 ns of plan (tbuf_rd +0.302, ref_rd +0.227, sram_clk -0.013 ns). The read
captures sit 0.590 ns (tbuf_rd) and 0.449 ns (ref_rd) after their SRAM's clk1 at ss and 0.241 and 0.177 ns at
ff; the report holds them to the bare-deck bounds of ``make sram-hold`` (2.730 and 1.090 ns), while the measured
views call for at least 4.25 ns at ss and at most 1.63 ns at ff (plan, the schedule with the measured SRAM
views). core_clk: insertion 3.323 ns, skew outside the groups 0.592 ns, clock-pin slew 0.131 ns at tt. The
regenerated report was not committed: doc/schedule.rst stays release 1.1's, from run r21. scan-shift passed on
all eight chains, and the four-state run left no unknown output.

What it decided
---------------

r26's figures stand, now with excerpts. The misses at ss are the macro's read and clock and, behind them, 66
logic endpoints that the flow's repair does not reach while the reads miss; at tt only the reads miss. The
committed hand-off views follow this build, so that the main line's sign-off fails only on the open slack and
electrical rows. Release 1.2 is not signed off.
