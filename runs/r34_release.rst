r34: the tracking rule through a handoff, the count through an entry, and release 1.5
======================================================================================

Release 1.5 changes the block in two places. A tracked peak on either edge of the window is now a miss from the
first such lap (design review, row S27). Release 1.4 missed an edge peak only as the third in a row on the same
edge, so after a repeater handoff out of the window two or three laps passed, their symbols left locked, and the
pilot loops learned from symbols that the window no longer held. tbuf_ctrl now counts in f the sample whose strobe
meets an entry pulse (row S28), through a count hold from cp_sync that only ENABLE sets, where release 1.4 left
every later position one short. The edge record (four flops) goes and the count hold (one flop) comes, so
synthesis gives 12,873 registers against 12,876.

Tests that fail on release 1.4
------------------------------

The bench on release 1.4's cp_sync.sv, tbuf_ctrl.sv and angora_trd.sv, with the present testbench and cases
(a copy outside the repository), fails three runs and passes the other nine:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.4
     - This release
   * - markers (clean_b16_w8, a -23-sample handoff 20 samples after symbol 43 ends)
     - Symbol 44, whose window holds the jump, leaves with the locked flag high and 744 wrong bits. DRIFT goes to
       0xffc5d (-931) and FREQUENCY to 0x000601, and no lock follows before the case ends. 1,217 checks fail
     - Lock at position 1,142, the symbol's end. 40 symbols locked before the jump, 44 to 46 low, then the lock
       at 1,144 after sample 58,105 and 2 locked symbols. FREQUENCY 0x000001 and DRIFT 0 over 681 reads through
       the jump. Passes
   * - backpressure (clean_b29_w3, a -20-sample slip at W = 5)
     - Symbol 45 leaves locked with 294 wrong bits, FREQUENCY and DRIFT move to 0xffffa9 and 0xfffaf, and the
       symbols after the relock differ from the model. 808 checks fail
     - Symbols 44 to 46 low, lock lost 4 laps after the jump and found again. FREQUENCY and DRIFT 0 over 668
       reads. Passes
   * - acq_noise (the third acquire command's entry meets a sample's strobe)
     - Lock 2 at PEAK position 16 against the model's 17. 1 check fails
     - Position 17. Passes

Three more copies of the RTL, each with one fault, fail the runs added for the review's rows: a tbuf_ctrl that
counts every strobe whatever ENABLE is fails packets (first lock at position 685 against 651), a loop update that
freezes from a miss until the next lock fails handoff (60 checks), and tests/test_model.py fails with the
models' release 1.4 edge rule (11 tests) and with an equal-power echo of 12 samples at W = 8 (9 of 29 tracked
peaks miss). All twelve runs pass on this RTL in 26 s, and CI passed on commit 3a9dc6c (10 passed, 557 s).

Layout trials
-------------

Every trial ran the flow at 8 threads on the measured input checks, each corner on its own extraction from
routing on. Trial a ran from synthesis, trial b from routing and the others from the tree stage, all on trial a's
placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup / hold at sign-off (ns)
     - core_clk base / insertion / skew / clock-pin slew (ns)
     - Result
   * - a
     - the new RTL on release 1.4's flow
     - +0.200 / +0.057
     - 3.119 / 3.472 / 0.588 / 0.154
     - sign-off's electrical check failed on antbuf5341/A, 1.771 ns of slew at ss against 1.5 ns, on a buf_1
       driving 538 um of the scan_en tree to an antenna repeater. scan_en is constant in every scene, so the
       flow's slew repair never saw the net
   * - b
     - the routed slew repair with scan_en free in the setup scene
     - +0.200 / +0.057 (electrical passes)
     - 3.119 / 3.472 / 0.588 / 0.154
     - the schedule report's misses: u_tbuf_b1's clk0, on a clkinv_8 leaf with 14 registers, at 0.154 ns of
       slew at tt, and no room under the insertion limit for the late offsets
   * - b6, b8
     - b with at most 6 or 8 cells between a trunk driver and its copies (against 4)
     - not run
     - 3.144 / 3.467 / 0.597 / 0.152 and 3.210 / 3.705 / 0.729 / 0.161
     - worse: the trunk node's load was not the cause of the late base
   * - c
     - b with a clkinv_16 leaf for every leaf that drives a macro clock pin
     - +0.350 / +0.062
     - 3.104 / 3.458 / 0.559 / 0.144
     - this is release 1.5
   * - d
     - c with clkbuf_4 and clkbuf_8 as shorter branch delay cells
     - not run
     - 3.059 / 3.446 / 0.598 / 0.144
     - the base only 0.045 ns lower and the skew 2 ps under its limit; not taken

In every trial the tree stage's balance target was the free trunk branch core_clk_trunk_node_0_1_0_copy1 (3.258
ns in the estimate, 3.084 ns routed), later than the latest gate branch of the delay line, which had set release
1.4's target (2.877 ns). After routing the branches with delay cells landed up to 0.2 ns later than that target,
and the routed rounds cannot make a branch earlier than its fastest cell, so the base rose from 2.841 to 3.104
ns. With the late offsets planned at 0.2 ns, base, offset and the report's 0.3 ns margin then exceed the 3.5 ns
insertion limit, and the schedule report lists both groups. The achieved offsets (ref_rd +0.080 ns, farrow_coef
+0.304 ns) lie within 0.3 ns of plan and the latest sink at 3.458 ns, so every requirement on the tree is met, but
the margin rule of the report is not. It stays open (README), and a lower base would need a trunk that reaches
the centre of the west half sooner than core_clk_trunk_node_0_1 does now (2.122 ns at its output at ss).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record SCHEDULE_RUN=r34`` ran from a clean clone of commit 14c526e beside
the locked limits, with ``build`` linked to an empty folder and ``build/sram`` to the measured views (40 minutes).
The measured views had been built again on this machine (``make sram-extract``, the Makefile's ``SRAM_READ``
steps with the first five side by side on five slots, then ``make sram-views``, 2 hours 16 minutes), and every
pulse-width minimum came out as run r22 gives it. The sign-off command ended SIGNOFF PASS (30 passed). Of the
project's checks the scan shift passed on all 8 chains, the four-state run saw 0 unknown outputs in 160,000 core
cycles, the SRAM hold check gave the bounds 2.730 ns at ss and 1.090 ns at ff, and ``make sram-paths`` wrote 138
figures with 9 missed. The schedule report failed on its two listed misses, so ``make signoff`` exited with an
error. The clone's final DEF equals the main checkout's byte for byte. The miss stands in ``signoff/pending`` under
the key ``schedule``, which was written after the release runs; the release commit has that file empty.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 228 s
   PASS  mutants      2 of 2 items passed, 984 s
   PASS  drc          3 of 3 items passed, 1606 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_transform_cycles=5182 synth_cells=39578 die_area_um2=6.1536e+06 core_area_um2=6.0207e+06 cell_area_um2=6.1072e+05 wire_length_um=2.4986e+06 power_mw=108.75 period_ns=12.8 setup_slack_ns=0.35009 hold_slack_ns=0.06191 timed_endpoints=58201 exceptions=16 excepted_endpoints=160 max_delays_ns=12.8
   SIGNOFF PASS angora_trd: 30 passed; not applicable: frozen, levels, faults, record
   FAIL  schedule

The mutants check kept survivors 7 (a transform counter bit that no transform reaches) and 93 (decide_metric's
load condition), as in release 1.4. The equivalence check noted that 606 of 39,152 compare points, the
correlator's partner squares among them, rest on 20,000 random cycles rather than a proof. ``signoff run signoff/angora_trd.toml --release -j 8`` then ran on the
same build with its own output folder and ended SIGNOFF PASS (31 passed, the record check among them, 28
minutes). CI passed from a clean clone of commit 14c526e with an empty HOME (10 passed, 634 s).

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r33 (release 1.4)
     - r34 (release 1.5)
   * - Sign-off setup at ss / hold at ff (ns)
     - +0.961 / +0.087
     - +0.350 / +0.062
   * - core_clk base / insertion / skew at ss (ns)
     - 2.841 / 3.265 / 0.547
     - 3.104 / 3.458 / 0.559
   * - Clock-pin slew at tt (ns)
     - 0.134
     - 0.144 (schedule report), 0.139 (sign-off)
   * - Hold cells
     - 471 (0.41%)
     - 437 (0.38%)
   * - Synthesized cells (sign-off) / registers
     - 38,823 / 12,876
     - 39,578 / 12,873
   * - Power at tt (mW)
     - 108.4
     - 108.7
   * - Static IR drop, worst rail
     - 0.58%
     - 0.57%

The worst setup path at ss moved from the correlator's power lane (+0.789 ns in the flow in r33) to its sums,
``u_cp_sync.line_count`` to ``u_cp_sync.delta_re`` (+0.235 ns in the flow, +0.350 ns at sign-off), with no RTL
change on that path; the placement that the smaller netlist gave is the cause.

Not checked
-----------

- The clean-signal and echo rates of rows S26, S27 and S29 come from model runs outside the project (the clean
  sweep of 400 runs and the handoff laps at low thresholds) and from the review's own model.
- The trials b6, b8 and d were judged on the schedule report alone; sign-off did not run on them.
