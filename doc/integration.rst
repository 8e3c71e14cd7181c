Integration notes
=================

ANGORA-TRD is delivered as a hard block. ``make handoff`` builds its views in ``build/flow/handoff`` from the
final database of a clean build, and ``views/`` holds the committed copies of the LEF and Liberty views, which
sign-off holds to the layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout, merged with the SRAMs
     - ``angora_trd.gds``
   * - Gate-level netlist, without and with supply pins
     - ``angora_trd.v``, ``angora_trd_pg.v``
   * - Parasitics at ss, tt and ff (max, nominal and min extraction rules)
     - ``angora_trd_<corner>.spef``
   * - Constraints of the functional mode at ss, tt and ff, and of the shift mode at ss and ff
     - ``angora_trd_func_<corner>.sdc``, ``angora_trd_shift_<corner>.sdc``
   * - Abstract
     - ``angora_trd.lef`` (also ``views/``)
   * - Timing models, one session a corner
     - ``angora_trd_<corner>.lib`` (also ``views/``)
   * - Skew schedule
     - :doc:`schedule`

The constraints stand alone: every clock arrival that a port budget counts from is written out as a number, and
each file of release 1.1 carries its corner's SRAM derate. They read back with the flow's slack at each corner.
The timing models are written without the port driving cells, so the fast model carries fast clock-to-output
delays.

Outline and pins
----------------

The die is 4,961.28 x 1,240.32 um. Signal pins are on met2 on the north and south edges and on met3 on the west
and east edges, and the block routes signals on met1 to met4. The front end is on the west edge (y = 480 to
760 um), the satellite demodulator on the north edge at its east end, the soft-bit stream on the south edge at its
east end, the configuration pair on the south edge from x = 1,250 to 1,750 um, and core_clk with the test pins
on the south edge near x = 2,490 um.

Supplies are VPWR and VGND. Their pins in the abstract are the block's straps: met4 straps running north-south
and met5 straps running east-west over the whole block. Sign-off fed the grid at the strap ends on the block
edges (met5 on the west and east edges, met4 on the north and south edges), and the chip grid should join them
there or over the met5 straps. With 5 mW for each SRAM, the static drop inside the block was 0.59% of the supply
in run r21, against the requirement's 3% per rail. The chip grid's own drop adds to it.

Clocks
------

Port budgets count from the mean clock arrival at the block's registers, so the chip tree should balance each
clock to the block's mean arrival below. Arrivals are from the pin, the midpoint of early and late, in the final
layout of run r21.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean at ss (ns)
     - Earliest to latest at ss (ns)
     - Mean at ff (ns)
     - Earliest to latest at ff (ns)
   * - core_clk
     - 2.869
     - 2.669 to 3.466
     - 1.169
     - 1.078 to 1.442
   * - adc_clk
     - 2.514
     - 2.497 to 2.530
     - 1.008
     - 0.994 to 1.026
   * - sat_clk
     - 2.073
     - 2.068 to 2.075
     - 0.801
     - 0.797 to 0.806

core_clk's latest sinks are the transform buffers' read captures, which the skew schedule clocks 0.3 ns late
(:doc:`schedule`). The three clocks are asynchronous to each other, and no path between them is timed.

Resets and test
---------------

Resets, their order and what a reset of one domain alone does are specified in :doc:`interface`. Each reset may
be asserted at any time and is released through the block's own synchronizer.

In test, test_mode selects scan_clk for every flop, deselects the SRAMs and holds the resets inactive. It must
change only with all clocks stopped. In shift (test_mode = 1, scan_en = 1) eight chains run from scan_in[i] to
scan_out[i] at 25 MHz, with 1,326 flops each (1,325 in chain 7), 10,607 in all. Twelve lockup latches
(sky130_fd_sc_hd__dlxtn) join the chain segments where a chain changes clock tree. The SRAMs are outside scan, and
their outputs are registered by scan flops. The shift mode's constraints give every scan port 16 of the 40 ns.

SRAM timing
-----------

The views in ``views/`` on the main line are those of run r28, the block built with the measured SRAM views,
which is not signed off; sign-off holds them to what the main line builds. Release 1.1's views, at tag v1.1, are
timed on the SRAMs' typical view scaled by 2.243 (late) and 0.900 (early) at ss_100C_1v60 and by 0.637 (early)
and 1.100 (late) at ff_n40C_1v95, from the kit's standard-cell delay ratios; those figures are estimates, and a
chip integrates release 1.1 from that tag. Views measured from the macro's extracted layout (see :doc:`plan`, SRAM
timing views, and runs r22 and r23) show that the kit's typical view is far too fast: at tt the read takes
several times the view's 0.4 to 0.5 ns, setup into the macro is negative and hold positive (the macro's own clock
driver delays its internal clock by 0.26 to 0.57 ns), and at ss a read does not resolve inside the 6.4 ns low
phase of a 50% clock at 78.125 MHz.

.. list-table:: The measured views against the kit's typical view (plan, SRAM timing views; run r22)
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Kit, tt
   * - clk1 falling to dout1 rising (ns)
     - 9.22 to 10.05
     - 5.40 to 5.92
     - 4.09 to 4.16
     - 0.38 to 0.53
   * - Shortest clk1 low / high phase (ns)
     - 10.30 / 4.8
     - 6.15 / 6.4
     - 4.35 / 2.0
     - 0.978 / 0.978

Timed with the measured views, release 1.1's layout misses setup at ss by 6.79 ns and at tt by 1.26 ns on the
256 read bits, and hold at ff by 0.13 ns on 19 SRAM address pins (run r25). Built with them, the block meets hold
at every corner and misses setup at ss by 5.75 ns and at tt by 0.73 ns on the read bits alone, with clk1's pulse
width and period at ss and the macros' output slew at ss (run r28; every other path meets timing). Neither is released. No clocking inside the block closes the read at ss, since the macro needs a clk1
low phase of 10.30 ns in a 12.8 ns cycle with a high phase of at least 4.8 ns (plan, SRAM clock); a chip that
needs this block at the slow corner needs the requirements changed first (more transform macros, a lower clock,
or a slow corner that the SRAM reads need not meet).

Not checked
-----------

- The measured SRAM views leave out wire resistance, the array's cell-to-cell couplings, local mismatch and
  supply drop (runs r22 and r23), and sign-off's own judgement of them against the macro's layout did not finish
  (signoff/pending). Their pulse widths come from one coarse sweep each (record r22).
- Crosstalk and signal integrity, which sign-off does not judge.
- Flat timing with the chip: the timing models stand in for the block.
- IR drop with the chip's own grid and bumps, and dynamic drop.
- The antenna rule at the SRAMs' input pins with their real gate area. The kit's LEF gives none, and the block
  is checked with an assumed 0.06 um2 on each input pin (see :doc:`plan`, SRAM antenna view). The abstract's
  pins carry the antenna figures that the writer gives them, and nets that the chip routes to the block's pins
  are judged at the top.
