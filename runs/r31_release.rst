r31: sign-off and release 1.2
=============================

The SRAM views measured from the macro's extracted layout were built again on this machine first (``make
sram-extract``, then the Makefile's seven ``SRAM_READ`` steps with the first five side by side sharing five slots,
the input decks, and the Liberty writer; 1 hour 53 minutes in all). Three of the five first steps stopped at once
on a race over the shared netlist files that each step assembles, and were started again 20 s apart once those
files were written. Every figure of the read grid came out as record r22 gives it (rising read 9.21 to 10.06 ns at
ss, 5.40 to 5.93 ns at tt and 4.08 to 4.17 ns at ff), and every pulse-width sweep gave r22's minima (clk1 low 10.3 /
6.15 / 4.35 ns, clk1 high 4.8 / 6.4 / 2.0 ns, clk0 low 4.8 / 2.9 / 2.4 ns, clk0 high 6.4 / 1.4 / 1.4 ns at ss / tt /
ff).

The flow of commit a2097e6 then ran in the main checkout at 8 threads (``make gds handoff``, with the measured
input checks), and ``make handoff-views`` copied its LEF and Liberty views into views/. With those views and an
empty signoff/pending, commit 1502d4b is the release commit.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record SCHEDULE_RUN=r31`` ran from a clean clone of commit 1502d4b beside
the locked limits, with ``build`` linked to an empty folder and ``build/sram`` to the measured views: every stage
from synthesis to GDS, the antenna stage included, the hand-off views, the sign-off command with ``--record``
(which wrote runs/signoff.csv), and the project's schedule report, scan shift, four-state run, SRAM hold check and
``make sram-paths`` (27 minutes). It exited 0. ``signoff run signoff/angora_trd.toml --release -j 8`` then ran on
the same build, with its own output folder.

The clone's final DEF, netlist, timing summary, clock sinks and hand-off views equal those of the build in the
main checkout byte for byte, so that build's views are those committed in 1502d4b. doc/schedule.rst is the
report of ``make schedule SCHEDULE_RUN=r31 SCHEDULE_COMMIT=1502d4b`` on that identical build; the clone's own
report differs only in naming ``1502d4b+changes``, since ``--record`` had already rewritten runs/signoff.csv.

Sign-off
--------

The ``--record`` run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  equiv        6 of 6 items passed, 46 s
   PASS  bench        18 of 18 items passed, 67 s
   PASS  crossings    11 of 11 items passed, 84 s
   PASS  antenna      1 of 1 items passed, 88 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 121 s
   PASS  placement    4 of 4 items passed, 172 s
   PASS  macros       7 of 7 items passed, 232 s
   PASS  parasitics   3 of 3 items passed, 270 s
   PASS  electrical   19 of 19 items passed, 270 s
   PASS  corners      12 of 12 items passed, 271 s
   PASS  slack        42 of 42 items passed, 273 s
   PASS  routing      6 of 6 items passed, 300 s
   PASS  power        5 of 5 items passed, 363 s
   PASS  gatesim      24 of 24 items passed, 450 s
   PASS  rtl          7 of 7 items passed, 469 s
   PASS  constrained  19 of 19 items passed, 479 s
   PASS  clocks       16 of 16 items passed, 479 s
   PASS  exceptions   3 of 3 items passed, 479 s
   PASS  sdc          25 of 25 items passed, 479 s
   PASS  ir           2 of 2 items passed, 505 s
   PASS  mutants      2 of 2 items passed, 615 s
   PASS  lvs          10 of 10 items passed, 689 s
   PASS  drc          3 of 3 items passed, 1132 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS angora_trd: 30 passed; not applicable: frozen, levels, faults, record

   figures: bench_transform_cycles=5182 synth_cells=35547 die_area_um2=6.1536e+06 core_area_um2=6.0207e+06 cell_area_um2=5.3912e+05 wire_length_um=2.3939e+06 power_mw=107.02 period_ns=12.8 setup_slack_ns=0.84592 hold_slack_ns=0.089942 timed_endpoints=49076 exceptions=16 excepted_endpoints=160 max_delays_ns=12.8

The mutants check kept its two known survivors (survivor 7 in u_fft_engine's transform counter and survivor 93
in u_cp_sync's search_end, record r19), within its bars. The rtl check's proof left 567 of 32,354 compare points
to 20,000 random cycles, as its note says.

The build's antenna stage found four nets over a ratio and buffered them, and the router's check and its own
then found none. The route stage's last global route left 88 tracks over the reduced capacity on 88 gcell edges,
none short of tracks, and the detailed router ended with no violation.

The project's checks of ``make signoff``:

.. code-block:: text

   Misses
   ------

   None.
   scan shift passed on all 8 chains
   160000 core cycles, 8388 samples, 603 soft-bit beats, 0 unknown outputs
   ss     bare      3.262     9.193    -0.129   0.652     2.738
   ff     bare      1.328     7.727    -0.036   0.266     1.098
   schedule bound ss: 2.730 ns
   schedule bound ff: 1.090 ns
   sram-paths: 138 figures, 9 missed, written to build/flow/final/sram_paths.tsv

The measured views
------------------

``make sram-paths`` on the same build, func mode (the shift mode's misses are the same three slews at ss):

.. code-block:: text

   corner        mode   check       pins         slack_ns  verdict   value_ns  limit_ns  missing  worst_at
   ss_100C_1v60  func   read_setup  dout1        -5.3311   miss      -         -         256/256  u_tbuf_a0.u_macro/dout1[30] to u_tbuf_a0.rd_data_q[30]$_DFF_P_/D
   ss_100C_1v60  func   hold        addr1        0.6167    met       -         -         0/72     u_aligner.aln1_rd_addr[5]$_DFF_P_/Q to u_aln1.u_macro/addr1[5]
   ss_100C_1v60  func   pulse_low   clk1         -3.9961   miss      6.3039    10.3000   8/8      u_aln0.u_macro/clk1
   ss_100C_1v60  func   slew        dout1        -2.0102   miss      3.5102    1.5000    256/256  u_tbuf_a0.u_macro/dout1[1]
   ss_100C_1v60  func   slew        dout1_loads  -1.1327   miss      2.6327    1.5000    257/257  u_tbuf_a0.rd_data_q[1]$_DFF_P_/D
   ss_100C_1v60  func   slew        rd_data_q_d  -1.1327   miss      2.6327    1.5000    256/256  u_tbuf_a0.rd_data_q[1]$_DFF_P_/D
   tt_025C_1v80  func   read_setup  dout1        -0.5895   miss      -         -         249/256  u_tbuf_a0.u_macro/dout1[30] to u_tbuf_a0.rd_data_q[30]$_DFF_P_/D
   tt_025C_1v80  func   pulse_high  clk1         0.0456    met       6.4456    6.4000    0/8      u_tbuf_a1.u_macro/clk1
   tt_025C_1v80  func   pulse_low   clk1         0.1853    met       6.3353    6.1500    0/8      u_ref0.u_macro/clk1
   ff_n40C_1v95  func   read_setup  dout1        1.4969    met       -         -         0/256    u_tbuf_a0.u_macro/dout1[30] to u_tbuf_a0.rd_data_q[30]$_DFF_P_/D
   ff_n40C_1v95  func   hold        addr0        0.1081    met       -         -         0/72     u_aligner.aln1_wr_addr[8]$_DFFE_PP_/Q to u_aln1.u_macro/addr0[8]

The worst read at tt, reported alone with the measured tt view on this build: clk1 falls at the macro 1.913 ns
after the clock edge, the macro drives dout1[30] 6.145 ns later into 12 fF with no cell on the wire, and the
capture flop's clock rises 1.628 ns after the edge, 0.29 ns before the macro's clk1; with the 0.4 ns uncertainty
and the flop's 0.282 ns setup the read misses by 0.589 ns.

Against releases 1.1 and r28
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (release 1.1)
     - r28 (built on the measured views)
     - r31 (release 1.2)
   * - Sign-off setup at ss / hold at ff (derated views, ns)
     - +0.320 / +0.092
     - not the derated basis
     - +0.846 / +0.090
   * - core_clk insertion / skew (ns)
     - 3.466 / 0.517
     - 5 schedule misses
     - 3.267 / 0.513
   * - Hold cells (share of standard-cell area)
     - 169 (0.18%)
     - not recorded
     - 362 (0.37%)
   * - Standard-cell area (um2) / placed cells
     - 531,540 / 40,210
     - 540,174 / 40,531
     - 539,117 / 40,575
   * - Power at tt (mW) / static IR drop
     - 107.2 / 0.59%
     - not recorded
     - 107.0 / 0.58%
   * - Measured read setup at ss / tt (ns)
     - -6.791 / -1.264 (r25)
     - -5.712 / -0.731
     - -5.331 / -0.589
   * - Measured hold into the macros at ff (ns)
     - -0.130 on 19 pins (r25)
     - +0.098
     - +0.108
   * - Measured dout1 transition at ss (ns)
     - 4.144 (r25)
     - 3.005
     - 3.510

The hold cells doubled against r21 because the flow repairs hold into the macros against the measured checks,
which are 0.28 to 0.50 ns where the derated view's are -0.056 ns; that is what meets the measured hold into the
macros, which r21's layout missed. dout1's transition at ss is above r28's because r28's repair buffers beside
the pins shielded the wire's load, which the captures beside the pins now put on the macro's output.

Release run
-----------

The ``--release`` run (21 minutes) passed every check under the release bars, the comparison with the record
included. An excerpt of its lines; the rest are the same checks as in the ``--record`` run above, all PASS:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        42 of 42 items passed, 159 s
   PASS  antenna      1 of 1 items passed, 209 s
   PASS  clocks       16 of 16 items passed, 301 s
   PASS  drc          3 of 3 items passed, 1285 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS angora_trd: 31 passed; not applicable: frozen, levels, faults

What it decided
---------------

Release 1.2 is commit 1502d4b, tagged v1.2. runs/signoff.csv, doc/schedule.rst, the layout picture
(``scripts/layout_picture.py`` on this build's final DEF at 3.7 um a pixel) and the figures of the README, the
integration notes, the specification's skew schedule and review row S7 come from this run. Not run here:
``make sram-models``, which is not part of ``make signoff`` (README), and the measured views' own judgement by
sign-off.
