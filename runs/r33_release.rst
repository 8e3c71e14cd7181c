r33: the correlator's peak choice, the routed clock balance, and release 1.4
===========================================================================

Release 1.4 changes the block in four places. The correlator keeps the position of the largest M = ``|S|`` - P,
where P is the mean power of its two windows, in place of the largest metric, so that a clean signal locks on the
symbol's end and its tracked peaks stay there (review row S20). The correlator's operands are held within 4,095
after their rounding, since the interpolator's overshoot wrapped the product of a full-scale sample with itself
(row S21). The satellite index's load waits for a register that no reset clears (row S19). In the flow each half
of the core_clk trunk has its own root inverter, and the route stage balances the clock branches and the late
offsets on its extracted wires, in two rounds ahead of its last hold repair.

The RTL adds a 16-bit power lane to the correlator's 128-deep delay line (2,048 flops on the same eight gates),
the partner sample's squares and a third moving sum. Synthesis gives 38,825 cells against release 1.3's 35,814.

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
     - no miss in the schedule report; this is release 1.4

Two more runs stopped in the route stage and are not listed: one in its second round, where the cells of the
first had been marked dont_touch (the mark is not set now), and one at a clock cell whose input the rising edge
reaches as a fall, which the arrival reader now takes. Trial e1's figures come from its clock sinks, since its
schedule report was not run.

The first round's target in trial e2 is 2.877 ns, the latest gate branch of the delay line. After the second round
the branch means lie between 2.802 and 3.061 ns. The two that stay late are core_clk_trunk_node_0_1_1 (+0.184 ns,
whose clkbuf_2 is its fastest delay cell and would leave it 0.2 ns early if removed) and u_detector's gate
(+0.145 ns, with no delay cell left and the strongest gate). The worst setup path at ss is in the interpolator,
``u_farrow.step_mu[1]`` to ``u_farrow.g_rail[1].product[25]`` (+0.304 ns in the flow), an unscheduled path of
the Horner multiply.

Sign-off
--------

SIGNOFF_SECTION

Against release 1.3
-------------------

COMPARISON_SECTION

Not checked
-----------

- The clean-signal rates of row S20 come from model runs outside the project, all without carrier offset.
