r07: clock tree, shift balance and port buffers
===============================================

After r06 the delay line of the correlator was split over eight clock gates, and three rounds of back-end changes
followed, each judged at the tree and global-route stages before routing.

The first round found why the tree was deep. The core_clk pin stood under u_tbuf_b0, so the tree builder led the
clock round the macro on two clkbuf_16 over 1,976 um (1.41 ns at the mux output), and each gated branch got its own
three levels, which the builder then matched with chains of single-fanout buffers on the other branches. A leaf
slew aim of 0.20 ns (0.24 before) brought typical clock-pin slew to 0.137 ns and insertion down by about 0.4 ns,
since the builder no longer kept skew in hand. Port buffers were added, and shift scenes joined the hold repair.
That round ended at global route with setup at -1.18 ns: a slew buffer added by the route-stage repair drove
0.34 pF with 2.6 ns of slew into u_tbuf_ctrl.rd_addr[0][4].

The second round moved core_clk into the south column gap nearest its sinks, moved the configuration pins next to
their unit (x 1,250 to 1,750 um, which took the cfg_* nets off the antenna list), held the adc_clk domain in a region
at the east side of the west region (the placer had put the FIFO under the south macros at x 3,135 um, and adc_clk
insertion had reached 3.3 ns), capped repaired wires at 500 um, ran antenna repair on global routes before the
repair rounds, and placed each scan_clk delay chain at its own clock mux.

.. list-table::
   :header-rows: 1

   * - Stage (r07)
     - Setup WNS / TNS at ss (ns)
     - Hold ff
     - Hold ff, shift
     - Hold ss, shift
   * - placement
     - -0.563 / -4.23
     -
     -
     -
   * - clock tree
     - -1.514 / -42.6
     - +0.101
     - +0.105
     - +0.382
   * - global route, after repair
     - +0.259 / 0
     - +0.115
     - +0.115
     - +0.492
   * - final
     - +0.234 / 0
     - +0.125
     - +0.125
     - +0.488

.. list-table::
   :header-rows: 1

   * - Clock (final)
     - Insertion at ss (ns)
     - Skew (ns)
     - Clock-pin slew at tt (ns)
   * - core_clk
     - 3.970 (limit 3.5)
     - 0.451
     - 0.146
   * - adc_clk
     - 2.022
     - 0.091
     - 0.130
   * - sat_clk
     - 1.393
     - 0.019
     - 0.115

In shift the mean scan_clk arrivals were 4.957 ns (adc), 5.107 (core) and 4.973 (sat). Hold cells: 582, 0.72% of
the standard-cell area. Sign-off of this layout (slack, clocks, electrical, routing, antenna) passed all but the
antenna check, which found 39 nets on met4, each with one diode, at ratios up to 3,438 against 2,952. The router's
own checker counts the diode's pin as gate area (800.7 where sign-off reads 2,989.9 on net1019), so neither its
check nor its repair saw them. core_clk insertion misses the specification's 3.5 ns: the eight delay-line gates each
drive 513 flops spread over about 1.6 x 0.5 mm round the north macros, so the builder reaches a gate at about 2 ns
and its subtree adds about 2 ns. Holding the core_clk mux in the channel, keeping gates from being copied, and
regions for the front end or the whole correlator were tried at the tree stage and made it later (3.75 to 4.23 ns).
