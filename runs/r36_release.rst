r36: the detector's timing check and reference rule, and release 1.7
=====================================================================

Release 1.7 changes the block in the detector. After a repeater handoff that skips W + 1 to about 2W + 4 samples
within a few samples of a symbol's end, the lap across the jump could pass cp_sync's tests, since to the sums of
one lap the jump looks like an equal-power echo within W, which no floor of M can tell apart (design review, row
S33). The symbol detected in that lap lay d samples away from its reference, left locked with about 700 of 1,608
decisions wrong, and the loops learned from it. Such a symbol turns its pilot pairs by 288 angle units per sample
of timing, so the detector now flags a symbol whose timing error lies more than 1,296 (4.5 samples) from zero,
and a symbol leaves locked, and the loops learn from it, only when cp_sync is locked, its timing error is within
that limit and its reference, the symbol before it, met both as well (row S38, from the review of the check).
sym_end, and with it the aligner's commit, now comes with the pilot errors. cp_sync is unchanged.

Tests that fail on release 1.6
------------------------------

- Bench run markers: clean_b16_w8 carries a second handoff, 13 samples shorter from the last sample of symbol 53,
  whose lap passes. On release 1.6's RTL (a copy outside the repository with the present testbench and cases)
  the run fails 842 checks: symbol 54 leaves locked with 715 wrong bits, and FREQUENCY and DRIFT move to
  0x0007b9 and 0xffdf0. On this release symbol 54 leaves unlocked and the loops hold until the new lock.
- tests/test_model.py: 16 clean handoffs of W + 1 to 2W + 4 samples either way, 4 samples before to 2 samples
  after a symbol's end, with the four placements of row S33's cases among them (9 fail on release 1.6's
  bit-exact model), and 10 clean jumps of 5 to 10 samples within a window of W = 12, at a symbol's end or 300
  and 600 samples into the next symbol (all 10 fail on release 1.6, and the 5 inside a transform window fail with
  the timing check alone).

Outside the project, in the bit-exact model: 600 random handoffs of that kind at the reset configuration and W =
5 to 12 left no wrong symbol locked and held the loops (release 1.6: 77 of the first 300 failed), 108 jumps of 5
to W - 1 samples within the window at W = 8 and 12 left none (release 1.6: 102 failed), 200 clean runs of 46
symbols at W = 8 and 5, half at carrier offsets up to 1,900 Hz, never missed, and over 20 runs of 30 symbols at
each of 3, 5 and 8 dB and W = 5 and 8 the check held no symbol (largest timing error 1,067 at 3 dB).

The review of the check by a reader of the requirements and the plan alone, with a floating-point model of its
own, gave rows S38 to S42: the reference rule (mended here), a jump of 5 or 6 samples in noise, coherent mode's
reference lag and an echo of W - 1 samples (stated, open), and three places in the plan's text (corrected).

Layout trials
-------------

Every trial ran the flow at 8 threads from synthesis. Trials a to c read the SRAM view's own input checks (the
measured views were not built yet on this machine), trial d and the release the measured input checks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Schedule report
     - Result
   * - a
     - the timing check alone on release 1.6's flow (4 threads)
     - base 3.312 ns, latest sink 3.595 ns, skew 0.606 ns, no room for the late offsets
     - the tree stage's target came out at 3.158 ns and the routed one at 3.314 ns, set by the tap over the centre
       of the channel, whose trunk node drove twelve taps and tap copies over 1,800 um of wire (0.7 ns at ss)
   * - b
     - the final RTL on the same flow (8 threads)
     - the same figures to the picosecond
     - the tree depends on the trunk, not on the small change of the netlist
   * - c
     - b with a trunk node that drives more than six taps and tap copies split, its copies fed from its input
     - base 2.899 ns, latest sink 3.243 ns, skew 0.514 ns, no miss
     - the tree stage's target fell to 3.025 ns and the routed one to 2.872 ns
   * - d
     - c on the measured input checks
     - base 2.909 ns, latest sink 3.262 ns, skew 0.669 ns
     - six detector flops on two small leaves landed at 2.58 to 2.63 ns, against 3.25 ns for the gated
       detector branch; sign-off's slack, electrical and clocks checks passed (setup +0.399 ns, hold +0.092 ns)

Trial d is the release layout: commit bf7d08a's flow, unchanged, on the measured input checks. A step in the ECO
stage that swapped the early leaves for smaller inverters of their kind was tried on it and dropped, since a
smaller inverter into two flops lands them no later (the middle cell above speeds up as much), and the release
carries no change after trial d.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record SCHEDULE_RUN=r36`` ran from a clean clone of commit c7a0a07 beside
the locked limits, with ``build`` linked to an empty folder and ``build/sram`` to the measured views that this
session built again (``make sram-extract`` and the read steps of ``make sram-views``, with one more slot for the ss
pulse runs) . The flow took about 17 minutes, and the sign-off command then passed 27 checks with
none failed, in the order below, until the session stopped it in DRC after about 40 minutes of its run, with the
deck at line 556 of 912. It gave no verdict, and the project's checks after it (schedule, scan shift, four-state
run, SRAM hold and ``make sram-paths``) did not run. The clone's final DEF and hand-off views equal the main
checkout's byte for byte, so the main checkout's schedule report (doc/schedule.rst) and its sign-off run of the
slack, electrical and clocks checks (setup +0.399 ns at ss, hold +0.092 ns at ff, all passed) are of the same
layout.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        18 of 18 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  electrical   19 of 19 items passed, 350 s
   PASS  slack        42 of 42 items passed, 373 s
   PASS  clocks       16 of 16 items passed, 545 s
   PASS  ir           2 of 2 items passed, 1500 s
   PASS  lvs          10 of 10 items passed, 1745 s
   PASS  mutants      2 of 2 items passed, 1812 s

The mutants check kept survivors 7 and 93, as in release 1.6, and 105 (the pilot-pair steps in the detector's
empty pipeline, which no reachable symbol makes matter), and set aside 98. The static IR drop was 0.58% on the worst
rail. Release 1.7 is not signed off: the schedule report's skew outside the groups is 0.669 ns against 0.6 ns, and
sign-off's verdict, DRC and the project's checks on this build are missing. runs/signoff.csv still holds r35's
figures, since the --record run did not reach its end. CI passed from clean clones of c7a0a07 (1,481 s) and
bf7d08a (1,404 s) with an empty HOME, each beside another run.

Against release 1.6
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r35 (release 1.6)
     - r36 (release 1.7)
   * - Sign-off setup at ss / hold at ff (ns)
     - +0.296 / +0.046
     - +0.399 / +0.092 (the main checkout's slack check)
   * - core_clk base / insertion / skew at ss (ns)
     - 2.932 / 3.335 / 0.460
     - 2.909 / 3.262 / 0.669
   * - Schedule report
     - no miss
     - the skew outside the groups, 0.669 ns against 0.6 ns
   * - Hold cells
     - 505 (0.43%)
     - 299 (0.30%)
   * - Synthesized cells (sign-off) / registers
     - 40,039 / 12,954
     - not read / 12,955
   * - Power at tt (mW)
     - 108.9
     - not read
   * - Static IR drop, worst rail
     - 0.58%
     - 0.58%

Not checked
-----------

- The handoff, echo, noise and threshold figures of rows S33, S34 and S38 to S42 come from model runs outside the
  project (the bit-exact model's 600 handoffs near a symbol's end, 108 jumps within the window, 200 clean runs and
  noise runs at 3 to 10 dB) and from the review's own floating-point model.
- No bench run carries a jump within the window or noise with a jump; those rest on the model tests.
- Sign-off's DRC, verdict and --release run, and the project's checks after the sign-off command, did not run to
  the end on this build (above).
- Trials a to c read the SRAM view's own input checks; only trial d ran on the measured ones.
