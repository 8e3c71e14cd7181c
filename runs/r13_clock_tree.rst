r13: the scripted core_clk tree
===============================

In r10 core_clk reached its latest sinks 3.971 ns after the pin at ss, against the specification's 3.5 ns. The
tree builder had moved the clock mux into the channel and copied it, so that the mux output arrived 0.35 ns
later than with the mux at the pin, and the correlator's delay line was spread along the strips above and below the macro rows
(4,096 flops over 1,600 x 500 um for each of its eight gates), so that the gated branches ended near 4 ns and the
builder padded every other branch to them. Three structures were tried, each judged at the tree stage before
routing. The trial builds started from the placement of the frozen netlist with the delay line in its region.

Tree builder below a trunk of buffers
-------------------------------------

The mux was held at the pin, and a trunk of clkbuf_16 with a repeater every 450 um ran from it up the column gap
and along the channel to eight taps, with the builder below each tap and each gate. Each clkbuf_16 took 0.29 to
0.45 ns at ss, so the taps were reached at 3.4 to 3.6 ns, and the sinks' mean arrivals per branch were 4.2 to
5.1 ns. The builder's own subtrees below a tap took 1.0 to 1.4 ns (up to five levels for 768 sinks).

.. code-block:: text

   trunk core_clk_trunk_node_0_0          sky130_fd_sc_hd__clkbuf_16   3.200
   trunk core_clk_trunk_node_0_0_0        sky130_fd_sc_hd__clkbuf_16   3.505
   branch core_clk_trunk_node_0_0_0: 916 sinks, mean 4.412 ns, 1.156 ns before the latest

Inverter trunk with register clusters
-------------------------------------

At ss a clkinv_16 takes 0.13 to 0.23 ns into 50 to 200 fF where a clkbuf_16 takes 0.30 to 0.46 ns, and 900 um
of met3 adds only about 0.2 pF, so the trunk became inverters without repeaters: one at the mux driving the riser
and the first level, then three levels to eight taps. Below each tap the registers were split into leaves of at
most 24 within 250 um and middle cells of at most eight leaves, each cell at the centroid of its loads. The first
version hung the gates two levels above the taps and let each gate drive its middle cells. A gate is slow into a
load (sdlclkp_4 takes 0.96 ns into 0.2 pF), so the detector's branch reached 4.3 to 4.5 ns. Each group of nearby
gates then got a feed of its own (an inverter at the mux and one at the group), and each gate a clkbuf_16
driver. Two faults of the first version were found in the paths: a macro clock pin was placed at the macro's
centre, which put its leaf 430 um away on the north edge, and a tap with more than 1,000 sinks drove eight or
more middle cells. Pins are now placed where they are, and a driver with more than four middle cells gets copies.

Balance
-------

Every branch (tap, tap copy, gate) is brought to the latest branch with delay cells at its input. Placement
estimates put the routed arrivals off by up to 0.4 ns, so three further balances were tried. On global routes
(delay cells resized or removed, and a weaker tap inverter or gate for steps smaller than a delay cell) the
estimates read the line gates' branches 0.5 ns early where the extracted wires put them latest, and a clean build
of that flow gave 3.841 ns and 0.694 ns of skew. An ECO on the extracted wires that also resized feed inverters,
added delay cells and legalized them with every other cell held gave 3.683 ns, since its moves changed the
wires it had measured. The balance that was kept is an ECO stage on the extracted wires that only changes each
delay cell's master among cells of one width (clkdlybuf4s15 to s50, clkdlybuf4s25_2, dlygate4sd3_1), so that
nothing moves and only those cells' nets are routed again. In the kept build it changed one cell (the
transform gate's clkdlybuf4s50 to s25).

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion at ss (ns)
     - Base mean (ns)
     - Skew outside groups (ns)
     - Setup ss / hold ff (ns)
   * - Tree builder (r10)
     - 3.971
     - 3.837
     - 0.431
     - +0.372 / +0.115
   * - Inverter trunk and clusters, balanced at the tree stage (trial)
     - 3.656
     - 3.226
     - 0.664
     - +0.185 / +0.085
   * - Also balanced on global routes (clean build)
     - 3.841
     - 3.494
     - 0.694
     - +0.065 / +0.100
   * - Also balanced and legalized on extracted wires (trial)
     - 3.683
     - 3.343
     - 0.565
     - +0.047 / +0.062
   * - Balanced at the tree stage and by delay-cell masters on the routed wires (kept, commit 393d9cb)
     - 3.535
     - 3.173
     - 0.545
     - +0.245 / +0.096

The kept build was repeated from the same placement in a second build folder and gave the same figures to the
picosecond. Middle cells limited to 600 um gave 3.780 ns, and leaves of 20 sinks 3.631 ns.

Where the time goes
-------------------

A sink of a tap branch: the mux output at 0.47 ns, the root inverter and the first level (the
riser and the arms, about 2,000 um of met3 and met4) 1.23 ns later, two more trunk levels 0.8 ns, and the middle
and leaf cells 0.6 to 0.7 ns. The riser and the arms were already on met3 and met4. Within one branch the sinks
spread by about 0.3 ns, and the latest lie in clusters along the macros' edges. The insertion target is missed
by 0.035 ns on the latest sink, in the detector's branch. It stays listed in signoff/pending with these three
attempts.
