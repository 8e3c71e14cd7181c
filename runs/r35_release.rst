r35: the floor of M on tracked peaks, detours routed again, and release 1.6
===========================================================================

Release 1.6 changes the block in one place. A tracked peak now also misses when its M lies more than (W + 4) E
below the M of the last peak that passed, the lock's or a tracked one (design review, row S32). On release 1.5 a
handoff that skips samples put the sums of the lap across the jump astride it, so M was flat over the window and
its largest value lay on an edge only now and then: the lap passed, its symbol left locked with about 700 wrong
bits, and the loops learned from it. cp_sync keeps the last passed peak's M (25 flops), the selection value of
the decided peak (25) and a 7-step shift-and-add for (W + 4) E beside the threshold's (31), and synthesis gives
12,954 registers against 12,873.

Tests that fail on release 1.5
------------------------------

The bench on release 1.5's cp_sync.sv, with the present testbench and cases (a copy outside the repository),
fails two runs and passes the other ten:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.5
     - This release
   * - markers (clean_b16_w8, a skip of 29 samples 20 samples after symbol 43 ends)
     - The lap across the jump peaks at f = 9, inside the window, and passes. Symbol 44 leaves locked with 720
       wrong bits, FREQUENCY goes to 0xfffb57 and DRIFT to 0x0046e. 1,217 checks fail
     - The lap across the jump misses on the floor, the next three on the low edge. Symbols 44 to 46 low, lock
       at position 1,138 after sample 58,099, FREQUENCY 0x000001 and DRIFT 0 held through the jump, 822 reads of
       both equal to the model's. Passes
   * - backpressure (clean_b29_w3 at W = 5, a skip of 35 samples 20 samples after symbol 43 ends)
     - The lap across the jump peaks 3 samples above B - 1 and passes. Symbol 44 leaves locked with 732 wrong
       bits, FREQUENCY goes to 0x000424 and DRIFT to 0x00377. 876 checks fail
     - Symbols 44 to 46 low, lock lost 4 laps after the jump and found again after sample 58,261. FREQUENCY and
       DRIFT 0 through the jump, 930 reads equal to the model's. Passes

tests/test_model.py fails 15 tests with the bit-exact model's release 1.5 rule: those of the two clean cases (their
tracking, the slip, the held loops and the committed files), the 16 handoffs of W + 12 to W + 50 samples at W = 8
and W = 5, and the handoffs of 300 samples at LOCK_THRESHOLD 16. A floor of a fixed 16 E fails its equal-power
echoes of 33 samples at W = 36 and 62 at W = 63. All twelve runs pass on this
RTL in 34 s.

Layout trials
-------------

Every trial ran the flow at 8 threads on the measured input checks from synthesis (a) or from the ECO stage (b to
d), each corner on its own extraction from routing on.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Sign-off setup / hold (ns)
     - Result
   * - a
     - the new RTL on release 1.5's flow
     - +0.290 / +0.046
     - sign-off's electrical check failed on seven loads of net4472 (1.62 ns of slew at ss against 1.5 ns).
       The router had taken the net round a crowded column-gap mouth, down the gap, along the south die edge to
       the next gap and back: 2,320 um of wire and 0.38 pF for pins 259 um apart. The route stage's slew repair
       could only resize the driver to a clkbuf_8. The schedule report listed no miss (base 2.934 ns)
   * - b
     - the ECO stage destroys the wires of signal nets longer than three times their pins' half-perimeter plus
       500 um and routes them again
     - +0.296 / +0.046
     - 19 nets of 1,960 to 2,760 um came back at 171 to 534 um (net4472 at 343 um), but the router moved a
       neighbour, a five-pin cfg_port net, to 114 fF on an or3_1 (limit 105 fF, 1.60 ns of slew)
   * - c
     - b with a slew and load repair on the new wires, as in the route stage
     - not run
     - the legalizer stopped (DPL-0038), since the fill was still in place
   * - d
     - c with the fill removed before the repair and placed again after it
     - +0.296 / +0.046
     - electrical 19 of 19, slack 42 of 42, clocks 16 of 16; the repair resized the or3_1. This is release 1.6

The review of the rule by a reader of the requirements and the plan alone, with a floating-point model of its
own, gave rows S33 to S37: slips just out of the window placed near a symbol's end, handoffs within the window and
later laps after short slips in noise still pass now and then (open, no change), the floor costs a lap on level
steps, echoes that appear at once and fast fading (stated in the plan), and three sentences of the plan's first
text were wrong (corrected).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record SCHEDULE_RUN=r35`` ran from a clean clone of commit 37fb143 beside
the locked limits, with ``build`` linked to an empty folder and ``build/sram`` to the measured views of run r34's
machine, which this machine kept (43 minutes). The sign-off command ended SIGNOFF PASS (30 passed). Of the
project's checks the scan shift passed on all 8 chains, the four-state run saw 0 unknown outputs in 160,000 core
cycles, the SRAM hold check gave the bounds 2.730 ns at ss and 1.090 ns at ff, the schedule report listed no miss
(base insertion 2.932 ns), and ``make sram-paths`` wrote 138 figures with 9 missed. ``make signoff`` exited 0, and
``signoff/pending`` is empty. The clone's final DEF equals the main checkout's byte for byte.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 289 s
   PASS  slack        42 of 42 items passed, 292 s
   PASS  mutants      2 of 2 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 1637 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_transform_cycles=5182 synth_cells=40039 die_area_um2=6.1536e+06 core_area_um2=6.0207e+06 cell_area_um2=6.1764e+05 wire_length_um=2.4693e+06 power_mw=108.95 period_ns=12.8 setup_slack_ns=0.29585 hold_slack_ns=0.045531 timed_endpoints=58618 exceptions=16 excepted_endpoints=168 max_delays_ns=12.8
   SIGNOFF PASS angora_trd: 30 passed; not applicable: frozen, levels, faults, record
   make signoff exit 0 in 2605 s at 37fb1433ad94f992aadb3a603fd3b9afe5336753

The mutants check kept survivors 7 (a transform counter bit that no transform reaches) and 93 (decide_metric's
load condition), as in release 1.5. The equivalence check noted that 625 of 39,395 compare points, the
correlator's partner squares among them, rest on 20,000 random cycles rather than a proof.
``signoff run signoff/angora_trd.toml --release -j 8`` then ran on the same build with its own output folder and
ended SIGNOFF PASS (31 passed, the record check among them, 27 minutes). CI passed from a clean clone of commit
37fb143 with an empty HOME (10 passed, 675 s), run beside the release run.

Against release 1.5
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r34 (release 1.5)
     - r35 (release 1.6)
   * - Sign-off setup at ss / hold at ff (ns)
     - +0.350 / +0.062
     - +0.296 / +0.046
   * - core_clk base / insertion / skew at ss (ns)
     - 3.104 / 3.458 / 0.559
     - 2.932 / 3.335 / 0.460
   * - Clock-pin slew at tt (ns)
     - 0.144 (schedule report), 0.139 (sign-off)
     - 0.141 (schedule report), 0.137 (sign-off)
   * - Schedule report
     - two misses of the late-offset margin rule
     - no miss
   * - Hold cells
     - 437 (0.38%)
     - 505 (0.43%)
   * - Synthesized cells (sign-off) / registers
     - 39,578 / 12,873
     - 40,039 / 12,954
   * - Power at tt (mW)
     - 108.7
     - 108.9
   * - Static IR drop, worst rail
     - 0.57%
     - 0.58%

The tree stage's balance target came out at 3.027 ns in its estimate (3.258 ns in r34) and the routed rounds' at
2.947 ns, so the base is 2.932 ns against 3.104 ns, with no change to the tree's scripts. The new netlist's
placement is the only change ahead of the tree, so the schedule report's margin rule is met by this layout rather
than by a fix, and a later placement can miss it again.

Not checked
-----------

- The handoff, echo, noise and threshold figures of rows S26 and S32 to S37 come from model runs outside the
  project (the bit-exact model, 600 handoffs, 200 clean runs, echoes at W = 5 to 61, noise at 3 to 11 dB and 64
  low-threshold handoffs) and from the review's own floating-point model.
- No bench run carries an equal-power echo; the echo tests of the floor run on the bit-exact model alone.
- Trial c stopped before routing and was not judged.
