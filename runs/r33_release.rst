r33: the correlator's peak choice, the routed clock balance, and release 1.4
===========================================================================

Release 1.4 changes the block in four places. The correlator keeps the position of the largest M = ``|S|`` - P,
where P is the mean power of its two windows, in place of the largest metric, so that a clean signal locks on the
symbol's end and its tracked peaks stay there (review row S20). The correlator's operands are held within 4,095
after their rounding, since the interpolator's overshoot wrapped the product of a full-scale sample with itself
(row S21). The satellite index's load waits for a register that no reset clears (row S19). In the flow each half
of the core_clk trunk has its own root inverter, the route stage balances the clock branches and the late offsets
on its extracted wires in two rounds and then repairs slews on them, ahead of its last hold repair, and the
floorplan keeps the outline of RTL freeze.

The RTL adds a 16-bit power lane to the correlator's 128-deep delay line (2,048 flops on the same eight gates),
the partner sample's squares and a third moving sum. Sign-off counts 38,823 synthesized cells against release 1.3's
35,814.

Trials
------

Every trial ran the flow at 8 threads in the main checkout, on the measured input checks, each corner on its own
extraction from routing on.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup at ss, flow (ns)
     - core_clk insertion / skew at ss (ns)
     - Result
   * - a
     - the new correlator on release 1.3's flow
     - +0.563
     - 3.394 / 0.682
     - base 2.965 ns; the skew misses, from the eight gate branches of the delay line, now 769 sinks each
   * - b
     - a root inverter for each half of the trunk, and one routed balance round that only adds cells
     - +0.24
     - not reported
     - the gate branches, which the tree stage now left free, set the target, and trunk branches with balance
       cells landed 0.1 to 0.3 ns late, which a round without removal cannot mend
   * - c
     - two routed rounds that also remove cells
     - +0.292
     - 3.553 / 0.533
     - farrow_coef's delay cells put it 0.590 ns late against its plan of 0.2 ns, and its registers set the
       insertion; a round that removed a branch's clkbuf_2 and added it again swung the branch by 0.38 ns
   * - e1
     - late offsets' delay cells resized or removed on the routed wires, a cell removed only where its branch
       lands nearer the target, weaker branch cells as finer steps
     - +0.438
     - 3.362 / 0.535
     - a branch that lost its cell and stayed late became the second round's target, which raised it by 0.145 ns
   * - e2
     - every round keeps the first round's target
     - +0.304
     - 3.183 / 0.565
     - no miss in the schedule report; make signoff from a clean clone of cd70898 then failed sign-off's
       die-area goal (6.289 mm2 against at most 6.157 mm2), since the floorplan had sized the die from the
       larger cell area, and passed its 29 other checks (sign-off setup at ss +0.599 ns, hold +0.089 ns)
   * - f
     - the floorplan keeps the 448 rows of RTL freeze (47.1% at the floorplan)
     - +0.789
     - 3.265 / 0.546
     - no miss in the schedule report; make signoff from a clean clone of 28d2d57 then failed sign-off's
       electrical check on one pin, antbuf4018/A at 1.522 ns of slew at ss against 1.5 ns, and passed its 29
       other checks. The net runs 330 um from a buf_8 in the centre channel to an antenna repeater beside
       u_tbuf_b0's addr0[7], and the route stage's slew repair, on global-route estimates with a 35% margin,
       had left it
   * - g
     - a slew repair with a 10% margin on the extracted wires, ahead of the route stage's last hold repair
     - +0.789
     - 3.265 / 0.547
     - this is release 1.4

Two more runs stopped in the route stage and are not listed: one in its second round, where the cells of the
first had been marked dont_touch (the mark is not set now), and one at a clock cell whose input the rising edge
reaches as a fall, which the arrival reader now takes. Trial e1's figures come from its clock sinks, since its
schedule report was not run.

In trial e2 the first round's target was 2.877 ns, the latest gate branch of the delay line, and after the second
round the branch means lay between 2.802 and 3.061 ns. The two that stayed late were a trunk branch whose clkbuf_2
is its fastest delay cell, which removed would have left it 0.2 ns early, and u_detector's gate, the strongest
gate, with no delay cell left. In trial f the worst setup path at ss is the correlator's power lane,
``u_cp_sync.power`` to ``u_cp_sync.delta_power[15]`` (+0.789 ns in the flow), ahead of the interpolator's Horner
products (+0.813 ns) and the soft-bit stream's ready path (+0.889 ns).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record SCHEDULE_RUN=r33`` ran from a clean clone of commit cc04370
beside the locked limits, with ``build`` linked to an empty folder and ``build/sram`` to the measured views (38
minutes). The sign-off command ended SIGNOFF PASS (30 passed), and every project check passed: the schedule
report lists no miss, the scan shift passed on all 8 chains, the four-state run saw 0 unknown outputs in 160,000
core cycles, the SRAM hold check gave the bounds 2.730 ns at ss and 1.090 ns at ff, and ``make sram-paths``
wrote 138 figures with 9 missed. The clone's final DEF equals the main checkout's byte for byte.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 261 s
   PASS  mutants      2 of 2 items passed, 846 s
   PASS  drc          3 of 3 items passed, 1558 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: synth_cells=38823 die_area_um2=6.1536e+06 cell_area_um2=6.0934e+05 power_mw=108.4 setup_slack_ns=0.96148 hold_slack_ns=0.086813
   SIGNOFF PASS angora_trd: 30 passed; not applicable: frozen, levels, faults, record

The mutants check kept survivors 7 (a transform counter bit that no transform reaches) and 93 (decide_metric's
load condition). ``signoff run signoff/angora_trd.toml --release -j 8`` then ran on the same build with its own
output folder and ended SIGNOFF PASS (31 passed, the record check among them).

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r32 (release 1.3)
     - r33 (release 1.4)
   * - Sign-off setup at ss / hold at ff (ns)
     - +0.709 / +0.084
     - +0.961 / +0.087
   * - core_clk insertion / skew at ss (ns)
     - 3.531 / 0.702
     - 3.265 / 0.547
   * - Base insertion and late-offset headroom (ns)
     - 3.118 and 0.082
     - 2.841 and 0.359
   * - Hold cells
     - 513 (0.56%)
     - 471 (0.41%)
   * - Placed cells / synthesized cells
     - 41,494 / 35,814
     - 44,109 / 38,823
   * - Power at tt (mW)
     - 107.3
     - 108.4

Not checked
-----------

- The clean-signal rates of row S20 come from model runs outside the project, all without carrier offset.
