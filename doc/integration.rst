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

The constraints stand alone: every clock arrival that a port budget counts from is written out as a number. They
carry the 5% OCV and no SRAM derate, which is in the derated SRAM Liberty views (SRAM timing, below), and they read
back with the flow's slack at each corner when those views are read with them.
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
there or over the met5 straps. With 5 mW for each SRAM, the static drop inside the block was 0.58% of the supply
in run r36, against the requirement's 3% per rail. The chip grid's own drop adds to it.

Clocks
------

Port budgets count from the mean clock arrival at the block's registers, so the chip tree should balance each
clock to the block's mean arrival below. Arrivals are from the pin to the registers' clock pins, the midpoint of
early and late, in the final layout of run r36 (release 1.7), each corner on its own extraction (the kit's maximum
rules at ss and minimum rules at ff).

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean at ss (ns)
     - Earliest to latest at ss (ns)
     - Mean at ff (ns)
     - Earliest to latest at ff (ns)
   * - core_clk
     - 2.912
     - 2.576 to 3.262
     - 1.098
     - 0.993 to 1.237
   * - adc_clk
     - 2.630
     - 2.610 to 2.641
     - 0.984
     - 0.978 to 0.993
   * - sat_clk
     - 2.091
     - 2.087 to 2.095
     - 0.772
     - 0.768 to 0.775

core_clk's latest sink arrives 3.262 ns after the pin at ss, under the 3.5 ns target, but its unscheduled sinks
spread over 0.669 ns, over the 0.6 ns target (:doc:`schedule`), which the chip's own tree does not change. The three clocks are asynchronous to each other,
and no path between them is timed.

Resets and test
---------------

Resets, their order and what a reset of one domain alone does are specified in :doc:`interface`. Each reset may
be asserted at any time and is released through the block's own synchronizer.

In test, test_mode selects scan_clk for every flop, deselects the SRAMs and holds the resets inactive. It must
change only with all clocks stopped. In shift (test_mode = 1, scan_en = 1) eight chains run from scan_in[i] to
scan_out[i] at 25 MHz, with 1,620 flops in chains 0 to 2 and 1,619 in chains 3 to 7, 12,955 in all. Twelve lockup latches
(sky130_fd_sc_hd__dlxtn) join the chain segments where a chain changes clock tree. The SRAMs are outside scan, and
their outputs are registered by scan flops. The shift mode's constraints give every scan port 16 of the 40 ns.

SRAM timing
-----------

Release 1.7 (commit c7a0a07, tag v1.7) is timed, like release 1.6 (commit 37fb143, tag v1.6), the last signed-off
release, on the kit's typical SRAM view with its delay and transition
tables scaled by 2.136 at ss_100C_1v60 and 0.671 at ff_n40C_1v95, the kit's standard-cell delay ratios. With the
constraints' 5% OCV an SRAM delay is taken as 2.243 (late) and 2.029 (early) times typical at ss, and 0.637 (early)
and 0.705 (late) times typical at ff. Those figures are estimates. The derated views are not among the hand-off
files, so an integrator who times the block from the hand-off netlist, parasitics and constraints with the kit's
typical view times every SRAM read at typical speed. ``make views SRAM_INPUT_CHECKS=derated`` writes them from the
kit's view (``scripts/sram_derated.py``) to ``build/flow/views/<corner>/``. The flow repairs setup and hold
into the macros against the stricter of that view's input checks and the measured ones, and the views in
``views/`` are release 1.7's (run r36).

The views measured from the macro's extracted layout (runs r22 and r23) show that the kit's typical view is far
too fast. At a clk1 slew of 0.06 ns and dout1 loads of 2 to 25 fF:

.. list-table::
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
   * - dout1's earliest change after clk1 rising (ns)
     - 4.55 to 4.80
     - 2.79 to 2.90
     - 2.00 to 2.06
     - none
   * - dout1's transition, rising / falling (ns)
     - 1.76 to 1.80 / 2.49 to 4.48
     - 1.38 to 1.41 / 0.65 to 1.27
     - 1.16 / 0.38 to 0.67
     - 0.002 to 0.016
   * - Setup over all inputs and slews (ns)
     - -0.49 to -0.31
     - -0.35 to -0.19
     - -0.28 to -0.14
     - 0.103
   * - Hold over all inputs and slews (ns)
     - 0.33 to 0.53
     - 0.20 to 0.38
     - 0.16 to 0.30
     - -0.056
   * - clk0 / clk1 pin to the macro's internal clock (ns)
     - 0.57 / 0.50
     - 0.39 / 0.34
     - 0.31 / 0.26
     - none
   * - Shortest clk1 low / high phase (ns)
     - 10.30 / 4.8
     - 6.15 / 6.4
     - 4.35 / 2.0
     - 0.978 / 0.978
   * - Shortest clk0 low / high phase (ns)
     - 4.8 / 6.4
     - 2.9 / 1.4
     - 2.4 / 1.4
     - 0.978 / 0.978

Setup into the macro is negative and hold positive at every corner, since the macro's clock driver delays its
flops' clock. The flow therefore repairs hold and setup into the macros against the measured checks wherever they
are stricter than the derated view's, while sign-off reads the derated view alone. Pin capacitance is 7.4 to
14.7 fF on the inputs against the kit's 6.89 fF (addr1 the largest), and 4.9 to 7.0 fF on the clocks (run r23).

The read at ss
~~~~~~~~~~~~~~

At ss the macro needs clk1 low for 10.30 ns and high for 4.8 ns, 15.1 ns in all, where core_clk gives 6.4 and
6.4 ns. One read per macro per core cycle is therefore not possible at ss, whatever the duty cycle or skew
schedule, and at half the read rate the four transform macros cannot carry the transform in 5,200 cycles. At tt
and ff the phases fit the 50% clock. A chip that needs this block at the slow corner needs one of these changes
to the requirements first (derived in :doc:`plan`, SRAM clock):

.. list-table::
   :header-rows: 1

   * - Option
     - Cost
   * - Half-rate reads with twice the transform macros
     - Twelve SRAMs in place of eight, about 1.14 mm2 more macro area and a core of about 8.5 mm2 against
       6.0 mm2 at 46% utilization, and an RTL change to the buffers after the freeze
   * - A core clock of at most about 66 MHz at ss
     - A 15.1 ns cycle with clk1 low for 68% of it, or 20.6 ns (48.5 MHz) at 50% duty, with no margin in either
       figure, in place of 78.125 MHz
   * - A faster macro
     - A macro other than the requirements' 512x32 SRAM, not yet characterized, with new views, floorplan and
       wrapper

Misses on the measured views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sram-paths`` timed release 1.6's final layout with the measured views at each corner in both modes, each
corner on its own extraction, on the build of its sign-off run (run r35, ``build/flow/final/sram_paths.tsv``). It
did not run on release 1.7's layout (run r36), so the figures below are release 1.6's.
Run r25 timed release 1.1's layout
with provisional measured views, and run r28 built a layout on the measured views themselves; neither is a release
of this line.

.. list-table:: Measured views, func mode (shift mode gives the same slews and meets every timing check)
   :header-rows: 1

   * - Check
     - Release 1.6 (r35)
     - r25, release 1.1's layout
     - r28
   * - Read setup at ss
     - -5.553 ns, 256 bits
     - -6.791 ns, 256 bits
     - -5.712 ns, 256 bits
   * - Read setup at tt
     - -0.703 ns, 252 bits
     - -1.264 ns, 256 bits
     - -0.731 ns, 248 bits
   * - Read setup at ff
     - +1.400 ns, met
     - not reported
     - not reported
   * - Read hold against dout1's earliest change at ss / tt / ff
     - +4.434 / +2.637 / +1.795 ns, met
     - not reported
     - not reported
   * - Setup into the macros at ss (address, data, selects)
     - +8.454 ns or more, met
     - met
     - met
   * - Hold into the macros at ff / tt / ss
     - +0.095 / +0.229 / +0.592 ns, met
     - -0.130 ns at ff, 19 address pins
     - +0.098 ns at ff, met
   * - clk1 low pulse at ss / tt / ff, against 10.30 / 6.15 / 4.35 ns
     - 6.215 ns, missed by 4.086 ns on all 8 macros / 6.277 ns, met by 0.127 ns / met
     - -0.155 ns at ss (against 6.45 ns)
     - -4.092 ns at ss
   * - clk1 high pulse at ss / tt / ff, against 4.8 / 6.4 / 2.0 ns
     - met by 1.677 / 0.035 / 4.393 ns
     - not reported
     - not reported
   * - clk0 high and low pulses
     - met at every corner; high at ss by 0.078 ns against 6.4 ns
     - not reported
     - not reported
   * - dout1's transition at ss against 1.5 ns
     - 256 pins, worst 3.522 ns, and the cell inputs on their wires (the captures and the antenna diodes), worst
       2.642 ns
     - 809 pins, worst 4.144 ns
     - 769 pins, worst 3.005 ns
   * - dout1's transition at tt / ff
     - 1.407 / 1.161 ns, met
     - not reported
     - met

Every path outside the reads meets setup and hold at every corner with the measured views. At ss the read cannot
close in the 6.4 ns low phase (above). At tt the worst read misses by 0.703 ns, so a capture clock about 0.7 ns
later would meet it, but a late offset on the transform buffers' captures took them over the 3.5 ns insertion limit (run r30) and
an early SRAM clock broke the skew, clock-pin slew and pulse-width targets (run r29). The read captures stand
beside their SRAM's dout1 pins with no buffer on the wire, which gained 0.78 ns at tt against the same flow with
the captures placed among the logic (run r30). dout1's falling transition at ss is the macro's own, behind its
sense amplifier, and grows with the load, so the captures' wires of up to about 50 um put it above r28's, whose
repair buffers beside the pins shielded the load. The clk1 high pulse at tt meets its measured minimum by 0.031 ns
only, and that minimum comes from a coarse sweep between 2.0 and 6.4 ns (Not checked).

Not checked
-----------

- The derated SRAM view, on which the block is signed off, is a typical-only estimate whose read is a tenth to a
  fifteenth of the macro's own, so every sign-off figure that rests on SRAM timing is an estimate.
- The measured views leave out the replicated array's own metal, and wire resistance, local mismatch and supply
  drop, each of which makes the read slower, and the wiring across cell boundaries is an estimate (runs r22 and
  r23). Their pulse widths come from one coarse sweep each, so clk1's high phase at tt lies anywhere between 2.0
  and 6.4 ns, and clk1's low phase at ss and ff comes from the reads alone. Port 0's read (dout0) and the macro's
  power were not measured. The input decks ran without the bank switching, on two bits of each bus, with the
  other pins held low.
- Sign-off's judgement of the measured views against the macro's layout (``make sram-models``) has not run to the
  end in three runs. Its liberty check passed (19 of 19) and its flat extraction of the whole macro finished in
  82 minutes in the third run, but its logic decks need about two days, and its arcs were still to come when
  that run ended. Its Verilog bench printed an unknown level on every output, since the bench model's array
  starts unknown, and whether the check counts that as a miss was not seen. Its reference check found no kit
  view of the macro, although the kit ships a typical one, and the project's own comparison with that view is in
  run r22.
- The early sram_clk trunk was tried on the stand-in views (run r24) and once on the measured views at four
  threads (run r29b), where it broke three clock targets. A schedule that combines it with captures beside the
  pins, and late captures on branches with room under the insertion limit, was not tried.
- How much of r28's gain on the read (0.36 ns against r27) comes from sizing the capture flops and how much from
  the repair buffers on dout1's wires was not traced.
- Crosstalk and signal integrity, which sign-off does not judge.
- Flat timing with the chip: the timing models stand in for the block.
- IR drop with the chip's own grid and bumps, and dynamic drop.
- The antenna rule at the SRAMs' input pins with their real gate area. The kit's LEF gives none, and the block
  is checked with an assumed 0.06 um2 on each input pin (see :doc:`plan`, SRAM antenna view). The abstract's
  pins carry the antenna figures that the writer gives them, and nets that the chip routes to the block's pins
  are judged at the top.
