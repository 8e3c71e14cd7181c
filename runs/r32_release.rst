r32: each corner on its own extraction, and release 1.3
=======================================================

Release 1.3 changes the block in three places: the correlator's acquisition and tracking rules (review row S20),
the ADC drop counter's enable, which now passes a synchronizer on adc_clk (row S19), and the flow, which from
routing on times every corner on its own extraction with the kit's rules (maximum at ss, nominal at tt, minimum at
ff) where it had used the platform's single nominal model. The route stage's last hold repair, the routed branch
balance, the final reports, the schedule report and the measured-view paths all read those SPEFs now, and the
schedule report refuses a build whose ss, tt or ff figures are not on the kit's rules of that corner.

The SRAM views measured from the macro's extracted layout were built again on this machine first (``make
sram-extract``, the Makefile's read steps with the first five side by side sharing five slots, the input decks at
three jobs and the Liberty writer; 2 hours 15 minutes in all).

Trials
------

Every trial ran the flow at 8 threads. The first, on release 1.2's RTL with the derated input checks, met every
schedule target on the corner extraction (core_clk insertion 3.372 ns, skew 0.542 ns). With the new RTL and the
measured input checks the layout moved, and the tree missed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup at ss, flow (ns)
     - core_clk insertion / skew at ss (ns)
     - Result
   * - 1
     - the new RTL, corner extraction from routing on
     - +0.751
     - 3.546 / 0.713
     - sign-off's electrical check failed five inputs at ss (1.56 to 1.69 ns against 1.5 ns)
   * - 2
     - placement estimates at ss and ff scaled to the maximum and minimum rules (R x1.36, C x1.10; x0.77, x0.88)
     - +0.401
     - 3.522 / 0.717
     - not kept: the tree's balance did not move and setup lost 0.35 ns
   * - 4
     - the route repair aims 20% under the slew limit
     - +0.415
     - 3.533 / 0.699
     - two inputs still over at ss (1.63 and 1.56 ns)
   * - 5
     - 35% under the slew limit
     - +0.378
     - 3.531 / 0.702
     - sign-off's slack and electrical checks pass; this is release 1.3

The skew comes from the eight clock gates of the correlator's delay line. On the placement estimates the tree
stage balanced them within 0.05 ns of the target, each with a clkbuf_2, and on the routed maximum
extraction they land 0.37 to 0.43 ns before the balance target. The routed balance swaps only among delay cells of
one width, so it cannot move a clkbuf_2, and it changed none. The insertion comes from one trunk branch that lands
0.03 ns after the target with its own clkbuf_2. The base insertion rose from 2.862 ns on the nominal extraction of
run r31 to 3.118 ns, which leaves 0.082 ns of late-offset headroom, under the 0.2 ns that ref_rd and farrow_coef
are planned. These stay listed misses of the schedule report; they are no input to the sign-off command.

The slew margin follows from the extraction rules: a long wire's own slew grows with its resistance and
capacitance, about 1.36 and 1.1 times the nominal at ss, so the repair aims at 1.5 / 1.5 = 1.0 ns.

The schedule report's own check of the extraction was seen to fail: on a copy of the final stage's
parasitics.tsv that names the nominal rules at ss it stopped with "the parasitics at ss_100C_1v60 come from
.../rules.openrcx.sky130A.nom.calibre, not the kit's max rules" (exit 2), and on a build without the list, as every
build of release 1.2 is, with "parasitics.tsv is missing" (exit 2).

Sign-off
--------

The flow of commit 2d3fffc ran in the main checkout at 8 threads (``make gds handoff``, with the measured input
checks), and ``make handoff-views`` copied its LEF and Liberty views into views/. With those views and an empty
signoff/pending, commit 4952613 is the release commit.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record SCHEDULE_RUN=r32`` ran from a clean clone of commit 4952613 beside
the locked limits, with ``build`` linked to an empty folder and ``build/sram`` to the measured views (35 minutes).
The sign-off command ended SIGNOFF PASS, and the project's checks passed but for the schedule report, whose four
misses are those of trial 5, so make exited 2. ``signoff run signoff/angora_trd.toml --release -j 8`` then ran on
the same build, with its own output folder. The clone's final DEF, netlist, timing summary, clock sinks and
hand-off views equal those of the build in the main checkout byte for byte, so that build's views are those
committed in 4952613, and doc/schedule.rst is the report of ``make schedule SCHEDULE_RUN=r32
SCHEDULE_COMMIT=4952613`` on that build, equal to the clone's but for its first line.

The ``--record`` run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 34 s
   PASS  crossings    11 of 11 items passed, 74 s
   PASS  bench        18 of 18 items passed, 100 s
   PASS  grid         7 of 7 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 172 s
   PASS  electrical   19 of 19 items passed, 175 s
   PASS  corners      12 of 12 items passed, 176 s
   PASS  slack        42 of 42 items passed, 177 s
   PASS  placement    4 of 4 items passed, 200 s
   PASS  antenna      1 of 1 items passed, 215 s
   PASS  constrained  19 of 19 items passed, 311 s
   PASS  clocks       16 of 16 items passed, 316 s
   PASS  exceptions   3 of 3 items passed, 322 s
   PASS  sdc          25 of 25 items passed, 329 s
   PASS  macros       7 of 7 items passed, 338 s
   PASS  power        5 of 5 items passed, 339 s
   PASS  routing      6 of 6 items passed, 492 s
   PASS  rtl          7 of 7 items passed, 542 s
   PASS  gatesim      24 of 24 items passed, 620 s
   PASS  ir           2 of 2 items passed, 636 s
   PASS  lvs          10 of 10 items passed, 768 s
   PASS  mutants      2 of 2 items passed, 838 s
   PASS  drc          3 of 3 items passed, 1440 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_transform_cycles=5182 synth_cells=35814 die_area_um2=6.1536e+06 core_area_um2=6.0207e+06 cell_area_um2=5.4423e+05 wire_length_um=2.5196e+06 power_mw=107.26 period_ns=12.8 setup_slack_ns=0.70934 hold_slack_ns=0.083573 timed_endpoints=49163 exceptions=16 excepted_endpoints=172 max_delays_ns=12.8
   SIGNOFF PASS angora_trd: 30 passed; not applicable: frozen, levels, faults, record

The mutants check kept two survivors within its bars: survivor 7 in u_fft_engine's transform counter (bit 11,
which no transform reaches) and survivor 94 in u_cp_sync (search_end stuck at 1 as the load condition of
decide_metric, record r19). The rtl check's proof left 559 of 32,402 compare points to 20,000 random cycles, as
its note says. The route stage's last global route left 1,555 tracks over the reduced capacity on 1,051 gcell
edges, none short of tracks, and the detailed router ended with no violation.

The project's checks of ``make signoff``: the schedule report failed on its four misses, the scan shift passed on
all 8 chains, the four-state run saw 0 unknown outputs in 160,000 core cycles, the SRAM hold check gave the bounds
2.730 ns at ss and 1.090 ns at ff, and ``make sram-paths`` wrote 138 figures with 9 missed.

The ``--release`` run passed every check of the ``--record`` run again, the record check among them, which holds
the build's figures to runs/signoff.csv (25 minutes at 8 threads, beside the CI run); its last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1474 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS angora_trd: 31 passed; not applicable: frozen, levels, faults

CI then passed from a clean clone of commit d7fe959 with an empty HOME (10 passed, 541 s).



The measured views
------------------

``make sram-paths`` on the same build, func mode, each corner on its own extraction:

.. code-block:: text

   ss_100C_1v60  read_setup  dout1        -5.4054  miss  256/256  u_tbuf_b1.u_macro/dout1[3] to u_tbuf_b1.rd_data_q[3]
   ss_100C_1v60  hold        addr1        +0.6083  met            u_aligner.aln0_rd_addr[4] to u_aln0.u_macro/addr1[4]
   ss_100C_1v60  pulse_low   clk1         -4.0987  miss  8/8      6.2013 against 10.3000
   ss_100C_1v60  slew        dout1        -2.1807  miss  256/256  3.6807 against 1.5000
   tt_025C_1v80  read_setup  dout1        -0.6231  miss  256/256  u_tbuf_b1.u_macro/dout1[3] to u_tbuf_b1.rd_data_q[3]
   tt_025C_1v80  pulse_low   clk1         +0.1178  met            6.2678 against 6.1500
   ff_n40C_1v95  read_setup  dout1        +1.4731  met
   ff_n40C_1v95  hold        din0         +0.1019  met            u_tbuf_ctrl.wr_data[3][31] to u_tbuf_b1.u_macro/din0[31]

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r31 (release 1.2, the flow on the nominal extraction)
     - r32 (release 1.3, each corner on its own extraction)
   * - Sign-off setup at ss / hold at ff (ns)
     - +0.846 / +0.090
     - +0.709 / +0.084
   * - core_clk insertion / skew at ss (ns)
     - 3.267 / 0.513
     - 3.531 / 0.702
   * - Base insertion and late-offset headroom (ns)
     - 2.862 and 0.338
     - 3.118 and 0.082
   * - Hold cells
     - 362 (0.37%)
     - 513 (0.56%)
   * - Placed cells / synthesized cells
     - 40,575 / 35,547
     - 41,494 / 35,814
   * - Measured views: read at tt / ss (ns)
     - -0.589 / -5.331
     - -0.623 / -5.405

Not checked
-----------

- The lock's accuracy on a clean signal rests on one search (row S20); the rates there come from model runs.
- Trial 3 repeated trial 1 exactly and is not listed.
