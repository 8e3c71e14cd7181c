r18: sign-off and release 1.0
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit fa22fc2, beside the locked limits so that
the lock check compares them: every stage from synthesis to GDS and the hand-off views, the sign-off command with
``--record`` (which wrote runs/signoff.csv), and the project's schedule report, scan shift, four-state run and
SRAM hold check (47 minutes at 8 threads). Before it, a trial build of the same flow (the tree stage and
those after it, from r14's placement, as in run r16) gave 0.337 ns of core_clk port skew at ss in ``signoff run
--only clocks`` with its own output folder, and its views were committed (commit 0d5a08e). The clean build
reproduced that trial: the committed views equalled the rebuilt ones, and the schedule report gave the trial's
figures. ``signoff run signoff/angora_trd.toml --release`` then ran on the same build, with its own output folder
(the command takes the two flags only in separate runs).

Sign-off
--------

The ``--record`` run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  bench        18 of 18 items passed, 122 s
   PASS  crossings    11 of 11 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  grid         7 of 7 items passed, 353 s
   PASS  parasitics   3 of 3 items passed, 367 s
   PASS  electrical   19 of 19 items passed, 368 s
   PASS  corners      12 of 12 items passed, 375 s
   PASS  antenna      1 of 1 items passed, 417 s
   PASS  slack        42 of 42 items passed, 429 s
   PASS  coverage     3 of 3 items passed, 470 s
   PASS  macros       7 of 7 items passed, 483 s
   PASS  routing      6 of 6 items passed, 496 s
   PASS  placement    4 of 4 items passed, 553 s
   PASS  constrained  19 of 19 items passed, 555 s
   PASS  clocks       16 of 16 items passed, 555 s
   PASS  exceptions   3 of 3 items passed, 555 s
   PASS  sdc          25 of 25 items passed, 556 s
   PASS  power        5 of 5 items passed, 794 s
   PASS  rtl          7 of 7 items passed, 797 s
   PASS  gatesim      24 of 24 items passed, 813 s
   PASS  ir           2 of 2 items passed, 996 s
   PASS  lvs          10 of 10 items passed, 1100 s
   PASS  mutants      2 of 2 items passed, 1107 s
   PASS  drc          3 of 3 items passed, 2029 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS angora_trd: 30 passed; not applicable: frozen, levels, faults, record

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

The first three lines end the schedule report (doc/schedule.rst, generated again from this build with the run's
name and commit). The last four are the SRAM hold check: the measured bound (last column) is above the
schedule's at both corners, so it passed.

The ``--release`` run (34 minutes) passed every check under the release bars, the comparison with the record
included. An excerpt of its lines; the rest are the same checks as in the ``--record`` run above, all PASS:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        42 of 42 items passed, 312 s
   PASS  clocks       16 of 16 items passed, 469 s
   PASS  drc          3 of 3 items passed, 2006 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS angora_trd: 31 passed; not applicable: frozen, levels, faults

signoff/pending is empty and every project check passed, so nothing is open, and release 1.0 is signed off.

Worst paths
-----------

From sign-off's own extraction of the final layout, functional mode.

.. list-table::
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
   * - setup, ss
     - ``u_tbuf_ctrl.lap_pos[0]``
     - ``u_tbuf_ctrl.rd_addr[2][7]``
     - +0.320
   * - setup, ss
     - ``u_fft_engine.u_butterfly.product_ic[1]``
     - ``u_tbuf_ctrl.wr_data[0][31]``
     - +0.451
   * - setup, ss
     - ``u_cp_sync.operand_q[9]``
     - ``u_cp_sync.product_qq[22]``
     - +0.485
   * - hold, ff
     - ``u_cp_sync.g_line[6].line_im[15][0]``
     - ``u_cp_sync.g_line[7].line_im[0][0]``
     - +0.092
   * - hold, ff
     - ``u_cp_sync.g_line[6].line_re[15][3]``
     - ``u_cp_sync.g_line[7].line_re[0][3]``
     - +0.093
   * - hold, ff
     - ``u_cp_sync.g_line[6].line_re[15][10]``
     - ``u_cp_sync.g_line[7].line_re[0][10]``
     - +0.093

The worst setup paths run from the transform buffer's lap counter into a read address, from the butterfly into
the buffer's write data, and through the correlator's multiplier; the worst hold paths between two of the delay
line's gated branches. None starts or ends in a scheduled group.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r18
   * - core_clk insertion at ss (ns)
     - 3.535
     - 3.466
   * - Base: mean of the unscheduled registers at ss (ns)
     - 3.173
     - 2.862
   * - core_clk skew outside the groups (ns)
     - 0.545
     - 0.516
   * - Clock-pin slew at tt, schedule report, core_clk (ns)
     - 0.137
     - 0.128
   * - Offsets planned (tbuf_rd / ref_rd / farrow_coef, ns)
     - 0 / 0 / 0
     - 0.3 / 0.2 / 0.2
   * - Offsets achieved (ns)
     - 0.108 / -0.046 / 0.107
     - 0.331 / 0.164 / 0.341
   * - Setup bought at ss (ns)
     - none planned
     - +0.331 / +0.164 / +0.341
   * - tbuf_rd read capture after its SRAM, ss / ff (ns)
     - 0.191 / 0.086
     - 0.484 / 0.198
   * - Setup at ss / hold at ff, sign-off (ns)
     - +0.409 / +0.093
     - +0.320 / +0.092
   * - Port skew at ss, core_clk, sign-off (ns)
     - 0.337
     - 0.337
   * - Hold cells
     - 188 (0.21%)
     - 169 (0.18%)
   * - Power at tt (mW)
     - 106.7
     - 107.2
   * - Cells in the final layout, sign-off's count
     - 40,165
     - 40,202

Deliverables
------------

The Deliverable paragraph of the requirements, item by item, against the repository at this release.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - State
   * - RTL and its testbench
     - ``rtl/`` (one module per file), ``tb/``
     - present
   * - Constraints by mode
     - ``constraints/func.sdc``, ``constraints/shift.sdc`` with ``environment.sdc`` and ``sram_derate.sdc``
     - present
   * - Synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts
     - ``tools/synth.tcl``, ``flow/scan_swap.tcl``, ``flow/scan_stitch.tcl``, ``flow/floorplan.tcl``,
       ``flow/macros.tcl``, ``flow/pins.tcl``, ``flow/pdn.tcl``, ``flow/place.tcl``, ``flow/cts.tcl``,
       ``flow/clock_trunk.tcl``, ``flow/clock_balance.tcl``, ``flow/route.tcl``, ``flow/eco.tcl``
     - present. The ECO stage balances the clock tree on the routed wires (it changed no cell in r18); no
       functional ECO was asked for, so there is no ``eco/`` patch and no ECO sign-off configuration.
   * - ``signoff/``
     - ``angora_trd.toml``, the locked ``angora_trd.limits.toml``, ``pending``
     - present; ``pending`` is empty
   * - ``doc/``: the plan with floorplan and clocking, integration notes, ``interface.rst``
     - ``doc/plan.rst``, ``doc/integration.rst``, ``doc/interface.rst``, with ``design_review.rst``,
       ``verification.rst`` and ``schedule.rst``
     - present
   * - ``runs/``
     - ``runs/runs.rst`` and a record for each run that decided something
     - present; r04 is recorded with r03, and r09 and r10 with r08
   * - A Makefile that builds the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)
     - ``make handoff``
     - present; LEF and Liberty committed in ``views/`` and held to the layout by sign-off's rebuilt check
   * - A short README with the design, one small layout picture and a table of targets against results
     - ``README.md``
     - present, figures from this run
   * - One design at full size from its first synthesis
     - the whole repository
     - yes
   * - Floorplan, macro and pin placement, power grid and clock structure as readable scripts that find objects
       by query
     - the flow scripts above
     - present
   * - Hand-back: GDS, netlist, both modes' constraints, the schedule, Liberty and LEF of the top
     - ``make handoff``, ``doc/schedule.rst``
     - present
   * - Done when sign-off passes with every offset inside tolerance and hold buffers inside budget
     - this record
     - met: SIGNOFF PASS in the record and release runs, every offset within 0.186 ns of plan, hold buffers
       0.18% of the standard-cell area

Release 1.0 is commit fa22fc2, tagged v1.0.
