r08 to r10: sign-off from clean clones
======================================

Each of these runs is ``make signoff`` in a fresh clone of the repository, so it rebuilds every stage from the
sources (synthesis, floorplan, grid, placement, clock tree, routing, final, GDS and hand-off views) and then runs the
sign-off command and the project's own checks (schedule report, scan shift, four-state run). Each took about
35 minutes at 8 threads, about 5 of them in the flow. The flow repeats exactly: r08 and r09 rebuilt the layouts
of the engineering runs cell for cell.

r08 (commit fa7aebb) passed every check but three. The antenna check found 39 met3 and met4 nets over the rule,
which led to the diode fix of commit 9c29a34 (see r07). DRC of the GDS found four npc.2 markers:

::

    fail rule/npc.2: 4 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at
         (2535.60, 683.82) in angora_trd, (3040.22, 591.34) in angora_trd, (2689.24, 735.89) in angora_trd and 1 more

Each marker lay where an and2_0 abutted an o21ai_0 or a buf_1 on its left (for example ``_35264_`` at
x 2,535.52 um beside ``_35268_``), so and2_0 now gets the site of padding that conb_1 already had (commit
174fe14). The record check failed because runs/signoff.csv had no row yet. The lock check was not applicable
there, since the clone had no copy of the locked limits beside it.

r09 (commit 9c29a34) passed the antenna check (292 diodes, router and sign-off both clean) and kept the four
npc.2 markers, as expected, since its placement was that of r08.

r10 (commit 174fe14) is the run that the README's figures come from. DRC found nothing once and2_0 was padded,
and every check passed but the record, which failed only for want of runs/signoff.csv; a second run with
``--record`` on the same clone and layout wrote that file and ended SIGNOFF OPEN (mutants open and listed). The
project's schedule report misses core_clk insertion (3.971 ns against 3.5) and the capture rule as built
(tbuf_rd 0.121 ns and ref_rd 0.047 ns after sram_clk); both stand in the pending list.

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  antenna      1 of 1 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN angora_trd (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels,
    faults, record

.. list-table::
   :header-rows: 1

   * - Figure (r10)
     - Value
   * - Setup slack at ss, func / shift
     - +0.372 / +8.602 ns
   * - Hold slack, func ff / shift ss
     - +0.115 / +0.381 ns
   * - core_clk insertion at ss / skew
     - 3.971 / 0.431 ns
   * - adc_clk and sat_clk insertion at ss
     - 1.952 and 1.383 ns
   * - Clock-pin slew at typical
     - 143.3 ps
   * - Hold cells at ff
     - 380 cells, 0.36% of the standard-cell area
   * - Static IR drop
     - 0.58%
   * - Power on the workload (typical)
     - 104.8 mW, of which the SRAMs 74.7 mW
   * - Placed cells, utilization
     - 40,135, 47.5%
   * - Wire length
     - 2.36 m

