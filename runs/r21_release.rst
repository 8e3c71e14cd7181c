r21: sign-off and release 1.1
=============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record SCHEDULE_RUN=r21 SCHEDULE_COMMIT=533da86`` ran from a clean clone
of commit 533da86, beside the locked limits so that the lock check compares them: every stage from synthesis to
GDS, the antenna stage included, the hand-off views, the sign-off command with ``--record`` (which wrote
runs/signoff.csv), and the project's schedule report, scan shift, four-state run and SRAM hold check (61 minutes
at 8 threads; a CI run shared the machine for 14 of them). ``signoff run signoff/angora_trd.toml --release`` then
ran on the same build, with its own output folder.

The same command ran once before on the same commit and also ended SIGNOFF PASS, but its build was lost when the
machine restarted during its release run. The runs/signoff.csv that it wrote equals this run's byte for byte,
and its schedule report differs only in the commit named at the top. This record is of the second run, whose
build carried the release run to its end. The LEF and Liberty views committed in views/ equal, byte for byte,
the ones that this build's ``make handoff`` wrote.

Sign-off
--------

The ``--record`` run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  crossings    11 of 11 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  parasitics   3 of 3 items passed, 220 s
   PASS  electrical   19 of 19 items passed, 221 s
   PASS  corners      12 of 12 items passed, 223 s
   PASS  slack        42 of 42 items passed, 230 s
   PASS  coverage     3 of 3 items passed, 244 s
   PASS  bench        18 of 18 items passed, 275 s
   PASS  antenna      1 of 1 items passed, 354 s
   PASS  grid         7 of 7 items passed, 360 s
   PASS  placement    4 of 4 items passed, 392 s
   PASS  macros       7 of 7 items passed, 441 s
   PASS  power        5 of 5 items passed, 541 s
   PASS  exceptions   3 of 3 items passed, 590 s
   PASS  constrained  19 of 19 items passed, 591 s
   PASS  clocks       16 of 16 items passed, 592 s
   PASS  sdc          25 of 25 items passed, 595 s
   PASS  routing      6 of 6 items passed, 626 s
   PASS  gatesim      24 of 24 items passed, 794 s
   PASS  rtl          7 of 7 items passed, 813 s
   PASS  ir           2 of 2 items passed, 950 s
   PASS  mutants      2 of 2 items passed, 1230 s
   PASS  lvs          10 of 10 items passed, 1350 s
   PASS  drc          3 of 3 items passed, 2643 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS angora_trd: 30 passed; not applicable: frozen, levels, faults, record

Its figures line:

.. code-block:: text

   figures: bench_transform_cycles=5182 synth_cells=35547 die_area_um2=6.1536e+06 core_area_um2=6.0207e+06 cell_area_um2=5.3154e+05 wire_length_um=2.366e+06 power_mw=107.2 period_ns=12.8 setup_slack_ns=0.32003 hold_slack_ns=0.091903 timed_endpoints=49076 exceptions=16 excepted_endpoints=160 max_delays_ns=12.8

The antenna stage of the build:

.. code-block:: text

   antenna check of the routed layout: 6 gate pins over a ratio
   antenna buffer antenna_buffer3993 at south edge of u_tbuf_a0.u_macro for din0[3]
   antenna buffer antenna_buffer3994 at south edge of u_tbuf_b0.u_macro for din0[13]
   antenna buffer antenna_buffer3995 at south edge of u_tbuf_b0.u_macro for din0[25]
   antenna buffer antenna_buffer3996 at south edge of u_ref0.u_macro for din0[10]
   antenna buffer antenna_buffer3997 at south edge of u_ref0.u_macro for din0[31]
   antenna buffer antenna_buffer3998 at south edge of u_aln0.u_macro for din0[18]
   [INFO GRT-0012] Found 5 antenna violations.
   [INFO GRT-0302] Inserted 6 jumpers for 5 nets.
   [INFO GRT-0015] Inserted 2 diodes.
   antenna violations after the buffers, by the router's own check: 0
   antenna violations: 0 nets

The same six pins as in run r20's trial, with the same buffers. The stage's incremental global route also warned
that the global routes in memory overflow their gcell edges by 11 tracks; these are the route stage's, whose last
global route left 87 tracks over the reduced capacity with free tracks on every edge, and the detailed router
closed with no violation, as sign-off's routing and DRC checks show.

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

The first three lines end the schedule report (doc/schedule.rst, generated from this build with the run's name
and commit). The last four are the SRAM hold check: the measured bound (last column) is above the schedule's at
both corners, so it passed.

The ``--release`` run (56 minutes) passed every check under the release bars, the comparison with the record
included. An excerpt of its lines; the rest are the same checks as in the ``--record`` run above, all PASS:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  antenna      1 of 1 items passed, 291 s
   PASS  slack        42 of 42 items passed, 594 s
   PASS  clocks       16 of 16 items passed, 792 s
   PASS  drc          3 of 3 items passed, 3340 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS angora_trd: 31 passed; not applicable: frozen, levels, faults

signoff/pending is empty and every project check passed, so nothing is open, and release 1.1 is signed off.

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
     - +0.450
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

The same paths as in release 1.0 (run r18); the second setup path lost 1 ps. None starts or ends at an antenna
buffer: the write paths into the six pins had 8.64 to 10.18 ns of setup slack at ss before the buffers.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (release 1.0)
     - r21 (release 1.1)
   * - Antenna violations, sign-off with the flow's SRAM LEF
     - 6
     - 0
   * - Setup at ss / hold at ff, sign-off (ns)
     - +0.320025 / +0.091903
     - +0.320034 / +0.091903
   * - Shift setup at ss / hold at ss and ff (ns)
     - +8.966 / +0.473 / +0.092
     - +8.966 / +0.473 / +0.092
   * - core_clk insertion at ss (ns)
     - 3.466
     - 3.466
   * - core_clk skew outside the groups (ns)
     - 0.516
     - 0.517
   * - Hold cells
     - 169 (0.18%)
     - 169 (0.18%)
   * - Standard-cell area, schedule report (um2)
     - 531,504.8
     - 531,539.8
   * - Cells in the final layout, sign-off's count
     - 40,202
     - 40,210
   * - Wire length, sign-off (um)
     - 2.36588e+06
     - 2.36596e+06
   * - Power at tt (mW)
     - 107.195
     - 107.197
   * - Static IR drop (% of supply)
     - 0.59
     - 0.59
   * - Mutants, all modules / control logic
     - 29 of 30 / 17 of 20 (19 of 20 with the bench of r19)
     - 29 of 30 / 19 of 20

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
       ``flow/clock_trunk.tcl``, ``flow/clock_balance.tcl``, ``flow/route.tcl``, ``flow/eco.tcl``,
       ``flow/antenna.tcl`` with ``flow/antenna_check.tcl``
     - present. The ECO stage balances the clock tree on the routed wires, and the antenna stage buffers the
       SRAM pins that the routed layout leaves over a ratio (six in this run); no functional ECO was asked for, so
       there is no ``eco/`` patch and no ECO sign-off configuration.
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
     - present, figures and picture from this run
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

Release 1.1 is commit 533da86, tagged v1.1.
