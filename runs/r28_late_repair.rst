r28: the setup repair after the tree reaches every path outside the reads
========================================================================

Runs r26 and r27 left 66 endpoints outside the SRAM reads missing setup at ss (up to -1.02 ns), and record r27
read the flow's repair as stopping at the read that it cannot mend. This run tests that reading on r27's tree
database, changes the repair after the clock tree and at global route, and builds and signs off the block
again with the measured SRAM views from a clean clone.

Trials on r27's tree database
-----------------------------

``make repair-trial`` (flow/repair_trial.tcl, as of commit 35df0df; the target and its script served these trials
alone and have since left the project, so they are run from a checkout of that commit) reads the tree database,
times it with the flow's constraints and placement parasitics, runs one setup repair with the tree's margin of 0.1 ns, and counts the endpoints that miss
before and after, split into reads (paths from an SRAM output) and the rest. Each trial is a session of its own
on the unchanged database, at 4 threads, on r27's build (commit 977e181). The log lines are in
``tools/logs/repair_trial_r27.txt``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells changed
     - ss after: worst, reads missing, others missing (worst)
     - tt after: worst, reads missing
   * - before any repair
     - \-
     - -6.260 ns, 256, 27 (-1.021 ns)
     - -1.053 ns, 253
   * - placement's repair, as the flow ran it after the tree until this run
     - none
     - -6.245 ns, 256, 28 (-1.032 ns)
     - -1.040 ns, 253
   * - the same, with every path through an SRAM output out of its setup checks during the repair
     - none
     - -6.252 ns, 256, 27 (-1.031 ns)
     - -1.048 ns, 253
   * - the repair with the options now given after the tree (``LATE_REPAIR_TIMING_OPTIONS``, tools/tools.mk)
     - 3,504 resized, 35 pin swaps, no cell added
     - -5.952 ns, 256, 0
     - -0.868 ns, 253

With the reads out of its checks, placement's repair saw 32 failing endpoints, the worst the input port
sb_tready into u_aligner.sb_tuser[4] at -1.031 ns, and still changed no cell. So the reads were not what
stopped it, as record r27 had read; the repair's own settings were, which after placement keep it to failing
paths alone (run r05). The worst of those paths, from sb_tready, runs through an or2_2 of 0.94 ns and a
nand2_8 with a fanout of 34 to an a221oi_1 whose output slews at 0.74 ns, which sizing alone mends. The repair
after the tree now sizes any cell, whichever endpoints fail, and rebuilds no cones of logic; in the trial it met
all 27 without adding a cell. The reads stay in the repair's checks.

Change
------

- ``tools/tools.mk`` (commit faa2c69): ``LATE_REPAIR_TIMING_OPTIONS``, the options of the setup repair after
  the tree and at global route. Placement keeps ``REPAIR_TIMING_OPTIONS``.
- ``flow/settings/cts.tcl``, ``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/backend.mk`` (commit da34608):
  both repairs read the new options, which are part of the tree and route stages' stamps.
- ``scripts/skew_schedule.py`` and ``flow/settings/schedule.tcl`` (commit eb91082): the schedule report gives
  each read capture's earliest and latest lateness after its SRAM's clk1 and holds the earliest to the least
  lateness that the measured read needs (4.25 ns at ss, none at ff; plan, the schedule with the measured SRAM
  views), beside dout1's hold bound as before.

Set-up
------

A clean clone of commit da34608, its ``build`` a link to a folder under /var/cache and its ``build/sram`` a link
to the SRAM views of record r22 (Repeat on a new machine). Eight threads::

    make signoff SIGNOFF_FLAGS=--record ROUTE_LEAST_GLOBAL_SLACK=-8
    make -o build/flow/final/angora_trd.odb sram-paths ROUTE_LEAST_GLOBAL_SLACK=-8
    make -o build/flow/final/angora_trd.odb failing-endpoints ROUTE_LEAST_GLOBAL_SLACK=-8

``make signoff`` took 57 minutes (3,436 s): the flow from synthesis to the GDS and the hand-off views 10
minutes, sign-off 42 (drc 2,472 s of it), and the project's checks the rest. Afterwards, on the same build:
``make handoff-views`` in the main line, ``signoff run signoff/angora_trd.toml --only rebuilt,slack,electrical
-j 4`` with those views and the pending rows of this record's commit (its own output folder), and ``make
schedule`` with the report of commit eb91082 (``SCHEDULE_RUN=r28 SCHEDULE_COMMIT=da34608``), which wrote
doc/schedule.rst.

Repair
------

``tools/logs/late_repair_r28.txt``. After the tree the repair found 286 failing endpoints and ended with 256,
all of them reads, having resized 3,537 cells (2,762 up, 775 down) and swapped pins on 39, +0.1% of area. At
global route the first round resized 4,350 cells, inserted 504 buffers and removed 114, and ended with the 256
reads; the second round resized 11 cells. The route stage's bound on setup at global route was passed with
``ROUTE_LEAST_GLOBAL_SLACK=-8``, as in r26 and r27.

Results
-------

.. code-block:: text

   FAIL  rebuilt      0 of 4 items passed, 0 s
           fail views/angora_trd.lef: differs from build/flow/handoff/angora_trd.lef
   OPEN  electrical   17 of 19 items passed, 328 s
           fail slew/func/ss_100C_1v60: 769 pins over; worst u_tbuf_a1.u_macro/dout1[17] 3.005 ns (at most 1.5), u_tbuf_a1.u_macro/dout1[3] 2.813 ns (at most 1.5)
           fail slew/shift/ss_100C_1v60: 769 pins over; worst u_tbuf_a1.u_macro/dout1[17] 3.005 ns (at most 1.5), ...
   OPEN  slack        38 of 42 items passed, 331 s
           fail setup/func/ss_100C_1v60: -5.7521 ns (at least 0), u_tbuf_b1.u_macro/dout1[30] to u_tbuf_b1.rd_data_q[30]$_DFF_P_/D; 256 of 23724 endpoints miss, by 1260 ns in all
           fail pulse_width/func/ss_100C_1v60: -4.0916 ns (at least 0), u_tbuf_b1.u_macro/clk1; 8 of 10635 endpoints miss, by 32.04 ns in all
           fail min_period/func/ss_100C_1v60: -2.3 ns (at least 0), u_aln0.u_macro/clk1; 8 of 8 endpoints miss, by 18.4 ns in all
           fail setup/func/tt_025C_1v80: -0.73072 ns (at least 0), u_tbuf_b1.u_macro/dout1[30] to u_tbuf_b1.rd_data_q[30]$_DFF_P_/D; 248 of 23724 endpoints miss, by 67.91 ns in all
   PASS  drc          3 of 3 items passed, 2472 s
   SIGNOFF FAIL angora_trd (not signed off): 26 passed; failed: rebuilt; open: slack, electrical; not applicable: lock, frozen, levels, faults, record

rebuilt failed because the committed views were r27's. With this build's views in views/ and the pending rows
of this record's commit, the partial run gave::

    PASS  rebuilt      4 of 4 items passed, 1 s
    OPEN  electrical   17 of 19 items passed, ...
    OPEN  slack        38 of 42 items passed, ...

``make failing-endpoints`` (the flow's parasitics):

.. code-block:: text

   ss read 256
   tt read 249

Every endpoint that misses at ss or tt is a read from an SRAM's dout1; the 66 others of r27 meet. The 26 groups
that passed include lvs, antenna, ir (0.58%), power (106.6 mW at tt, of which the SRAMs 74.7), gatesim, mutants
(29 of 30, and 19 of 20 in control logic), bench (5,182 cycles), equiv, rtl, clocks and routing (0 router
violations).

.. list-table:: Against release 1.1 (r21, derated typical SRAM view) and run r27 (measured views)
   :header-rows: 1

   * - Figure
     - r21
     - r27
     - r28
   * - Setup at ss (ns; endpoints missing)
     - +0.320
     - -6.114 (317)
     - -5.752 (256, all reads)
   * - Setup at tt (ns; endpoints missing)
     - met
     - -0.937 (246)
     - -0.731 (248, all reads)
   * - Hold at ff (ns)
     - +0.092
     - +0.073
     - +0.082
   * - clk1 pulse width and minimum period at ss (ns)
     - met
     - -4.096, -2.3
     - -4.092, -2.3
   * - Slew at ss (pins over 1.5 ns)
     - 0
     - 768
     - 769
   * - Placed cells; standard-cell area (um2)
     - 40,210; 531,540
     - 40,466; 529,752
     - 40,531; 540,174
   * - Hold cells (share of the standard-cell area)
     - 169 (0.18%)
     - 325 (0.36%)
     - 330 (0.33%)
   * - Power at tt (mW); static IR drop
     - 107.2; 0.59%
     - 106.5; 0.58%
     - 106.6; 0.58%

The sizing after the tree and at global route costs 2.0% of standard-cell area against r27. The read at ss
misses by 0.36 ns less than in r27: the worst read bit's capture flop and the repair buffers on its wire were
sized too, and the share of each was not traced.

Electrical
^^^^^^^^^^

sign-off's max_slew report at ss lists the 256 dout1 pins at 2.569 to 3.005 ns, the 256 dout0 pins at 2.321 ns
and 257 cell inputs on dout1's wires at 1.926 to 2.254 ns (repair buffers and capture flops), against the SDC's
1.5 ns; tt and ff pass, as in r27.

SRAM paths
^^^^^^^^^^

``make sram-paths``, the worst of the eight macros for each kind of path:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at ss: r27 / r28 (ns)
     - Hold at ff: r27 / r28 (ns)
   * - dout1 to rd_data_q (read)
     - -6.067 / -5.712
     - +1.699 / +1.710
   * - addr0 (write address)
     - +9.241 / +9.297
     - +0.098 / +0.099
   * - din0 (write data)
     - +8.613 / +8.691
     - +0.140 / +0.135
   * - csb0
     - +10.173 / +10.216
     - +0.138 / +0.110
   * - addr1 (read address)
     - +8.800 / +9.100
     - +0.105 / +0.098
   * - csb1
     - +10.444 / +10.776
     - +0.135 / +0.147

Schedule
^^^^^^^^

doc/schedule.rst is now this run's report. It misses on the three read groups' setup at ss (sram_clk and
tbuf_rd -5.712 ns, ref_rd -4.814 ns) and on the new rule: the read captures land -0.104 to +0.562 ns
(tbuf_rd) and +0.132 to +0.444 ns (ref_rd) after their SRAM's clk1 at ss, where the measured read needs at
least 4.25 ns. At ff they land at most 0.230 ns after, within dout1's bound of 1.09 ns. The groups landed
within 0.131 ns of plan; core_clk's insertion is 3.296 ns, its skew outside the groups 0.570 ns and its
clock-pin slew 0.131 ns at tt; hold cells take 0.33% of the standard-cell area. The new rule was seen to fail
on r27's and r28's layouts, which is the expected verdict with the measured read, and to pass on r27's layout
with its ss bound set to -0.1 ns in a copy of the settings; without an ss value the report stops with exit 2.

scan-shift passed on all eight chains, the four-state run left no unknown output, and sram-hold passed.
``make signoff`` exits 1 on the schedule report.

What it decided
---------------

The repair after the tree and at global route now sizes any cell, and with the measured views every endpoint
outside the 256 reads meets setup at every corner. The misses left are the macro's: its read and its clk1
pulse width and period at ss, the read at tt, and its output slew at ss. They still need a decision on the
requirements, and release 1.2 is not signed off.
