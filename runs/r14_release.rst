r14: sign-off and release 1.0
=============================

``make signoff`` ran from a clean clone of commit bef1e92: every stage from synthesis to GDS and the hand-off
views, the sign-off command, and the project's schedule report, scan shift, four-state run and SRAM hold check
(50 minutes at 8 threads). The layout reproduced the kept build of run r13 to the picosecond (core_clk insertion
3.535 ns, setup +0.245 ns at ss in the flow's own extraction). Its sign-off run failed one check, crossings,
because the stitch now ends chain 7 on ``u_sat_if.drop_gray[7]``, the source of a synchronized crossing, and
that crossing's entry claimed the path to scan_out before the scan_out entry could. Commit db56a06 puts the
scan_out entry first, which changes no file that the build reads. The clone was then moved beside the locked
limits, so that the lock check compares them, and the sign-off command ran twice on the same build with that
configuration: once with ``--record``, which wrote runs/signoff.csv, and once with ``--release``, which compares
its figures with that record (the command takes the two flags only in separate runs).

Sign-off
--------

The ``--record`` run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  equiv        6 of 6 items passed, 59 s
   PASS  bench        18 of 18 items passed, 64 s
   PASS  crossings    11 of 11 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 173 s
   PASS  parasitics   3 of 3 items passed, 204 s
   PASS  electrical   19 of 19 items passed, 204 s
   PASS  corners      12 of 12 items passed, 206 s
   PASS  slack        42 of 42 items passed, 208 s
   PASS  placement    4 of 4 items passed, 321 s
   PASS  antenna      1 of 1 items passed, 403 s
   PASS  grid         7 of 7 items passed, 415 s
   PASS  exceptions   3 of 3 items passed, 446 s
   PASS  constrained  19 of 19 items passed, 446 s
   PASS  clocks       16 of 16 items passed, 448 s
   PASS  sdc          25 of 25 items passed, 450 s
   PASS  routing      6 of 6 items passed, 489 s
   PASS  macros       7 of 7 items passed, 489 s
   PASS  power        5 of 5 items passed, 505 s
   PASS  gatesim      24 of 24 items passed, 522 s
   PASS  ir           2 of 2 items passed, 706 s
   PASS  rtl          7 of 7 items passed, 733 s
   PASS  mutants      2 of 2 items passed, 738 s
   PASS  lvs          10 of 10 items passed, 1046 s
   PASS  drc          3 of 3 items passed, 1849 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS angora_trd: 30 passed; not applicable: frozen, levels, faults, record

The project's checks of ``make signoff``:

.. code-block:: text

   - core_clk insertion 3.535 ns at ``u_detector.ref0_wr_data[26]$_DFF_P_/CLK``, over 3.5 ns
   FAIL  schedule
   scan shift passed on all 8 chains
   160000 core cycles, 8388 samples, 603 soft-bit beats, 0 unknown outputs
   ss     bare      3.262     9.193    -0.129   0.652     2.738
   ff     bare      1.328     7.727    -0.036   0.266     1.098
   schedule bound ss: 2.730 ns
   schedule bound ff: 1.090 ns

The last four lines are the SRAM hold check: the measured bound (last column) is above the schedule's at both
corners, so it passed.

The ``--release`` run passed every check under the release bars, the record comparison included (an excerpt of
its lines; the rest are the same checks as the ``--record`` run above, all PASS):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        42 of 42 items passed, 206 s
   PASS  drc          3 of 3 items passed, 2006 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS angora_trd: 31 passed; not applicable: frozen, levels, faults

The sign-off command judges none of the project's own rows, so it passes the release while the schedule report
misses core_clk insertion. By the project's rule a release passes only with nothing open, so release 1.0 is not
signed off.

Worst paths
-----------

From sign-off's own extraction of the final layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
   * - setup, ss
     - ``u_cp_sync.g_line[7].line_im[15][1]``
     - ``u_cp_sync.delta_im[15]``
     - +0.409
   * - setup, ss
     - ``u_cp_sync.operand_q[1]``
     - ``u_cp_sync.product_qq[18]``
     - +0.415
   * - setup, ss
     - ``u_cp_sync.operand_q[1]``
     - ``u_cp_sync.product_qq[20]``
     - +0.444
   * - hold, ff
     - ``u_cp_sync.g_line[6].line_im[15][0]``
     - ``u_cp_sync.g_line[7].line_im[0][0]``
     - +0.093
   * - hold, ff
     - ``u_cp_sync.g_line[6].line_re[15][10]``
     - ``u_cp_sync.g_line[7].line_re[0][10]``
     - +0.095
   * - hold, ff
     - ``u_cp_sync.g_line[6].line_re[15][3]``
     - ``u_cp_sync.g_line[7].line_re[0][3]``
     - +0.096

The worst hold paths run between two of the delay line's gated branches, and the worst setup paths through the
correlator's multiplier and the line's tail, all outside the scheduled groups.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r14
   * - core_clk insertion at ss (ns)
     - 3.971
     - 3.535
   * - core_clk skew outside the groups (ns)
     - 0.431
     - 0.545
   * - Read capture after its SRAM, ss / ff (ns)
     - 0.121 / not measured
     - 0.191 / 0.086, bound 2.73 / 1.09
   * - Setup at ss, sign-off (ns)
     - +0.372
     - +0.409
   * - Hold at ff, sign-off (ns)
     - +0.115
     - +0.093
   * - Hold cells
     - 380 (0.36%)
     - 188 (0.21%)
   * - Mutants, all / control
     - 25 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - Bench runs
     - 12, tolerance on soft bits
     - 12, exact where the model follows the run
   * - Cells in the final layout (without taps and fill)
     - 40,135
     - 39,958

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
     - present. The ECO stage balances the clock tree on the routed wires; no functional ECO was asked for,
       so there is no ``eco/`` patch and no ECO sign-off configuration.
   * - ``signoff/``
     - ``angora_trd.toml``, the locked ``angora_trd.limits.toml``, ``pending``
     - present, one pending row
   * - ``doc/``: the plan with floorplan and clocking, integration notes, ``interface.rst``
     - ``doc/plan.rst``, ``doc/integration.rst``, ``doc/interface.rst``, with ``design_review.rst``,
       ``verification.rst`` and ``schedule.rst``
     - present
   * - ``runs/``
     - ``runs/runs.rst`` and a record for each run that decided something
     - present; r04 is recorded with r03, and r09 and r10 with r08
   * - A Makefile that builds the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)
     - ``make handoff``
     - present; LEF and Liberty committed in ``views/`` and held to the layout by sign-off
   * - A short README with the design, one small layout picture and a table of targets against results
     - ``README.md``
     - present
   * - One design at full size from its first synthesis
     - the whole repository
     - yes
   * - Floorplan, macro and pin placement, power grid and clock structure as readable scripts that find objects
       by query
     - the flow scripts above; the clock tree is built by script since this release
     - present
   * - Hand-back: GDS, netlist, both modes' constraints, the schedule, Liberty and LEF of the top
     - ``make handoff``, ``doc/schedule.rst``
     - present
   * - Done when sign-off passes with every offset inside tolerance and hold buffers inside budget
     - this record
     - not met: offsets and hold buffers are inside their bounds, but core_clk insertion misses 3.5 ns by 0.035 ns

Release 1.0 is not signed off, because the insertion row stands in signoff/pending after three structures
(runs r07, r10 and r13). No tag v1.0 was set.
