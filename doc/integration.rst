Integration notes
=================

ANGORA-TRD is delivered as a hard block with its GDS, a gate-level netlist, extracted parasitics, the constraints
of both modes, a LEF abstract and Liberty timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
(``make handoff`` writes them to ``build/flow/handoff``). Each Liberty view is written in a session with its corner
alone, so the fast view carries fast clock-to-output delays.

Outline and pins
----------------

The die is 4,961.28 x 1,240.32 um. Signal pins are on met2 (north and south edges) and met3 (west and east edges),
and the block routes signals on met1 to met4. Supplies are VPWR and VGND, with met4 and met5 straps that reach the
block edges; the chip grid should join the met5 straps at the west and east edges and the met4 straps at the north
and south edges, which are the feed points assumed at sign-off. Pin sides follow the neighbours: the front end on
the west edge, the satellite demodulator on the north edge at its east end, the combiner on the south edge at its
east end, the configuration pair on the south edge in the west part, and core_clk with the test pins on the south
edge near the middle.

Clocks and resets
-----------------

core_clk (78.125 MHz), adc_clk (32.768 MHz) and sat_clk (40 MHz) are asynchronous to each other. Port budgets in
:doc:`interface` count from the mean clock arrival at the block's registers, so the chip must deliver each clock to
the pin with the skew it budgets for the neighbour's registers. Each reset is asynchronous, active low, and may be
asserted and released at any time; the block synchronizes the release. A reset of one domain alone is safe at any
time, as :doc:`interface` describes.

Test
----

test_mode selects scan_clk for every flop, deselects the SRAMs and holds the resets inactive. It must change only
with all clocks stopped. In shift (test_mode = 1, scan_en = 1), eight chains run from scan_in[i] to scan_out[i]
at 25 MHz; their lengths are in the chain report of the placement stage. Lockup latches join the chain segments of
different clock trees. The SRAMs are not tested by scan.

Power
-----

The sign-off workload (the bench's sustained run) gave about 104 mW at tt_025C_1v80, of which about 75 mW is the
SRAMs' own figure (5 mW each by the specification plus their Liberty energies); static IR drop inside the block was
0.60% of the supply against its 3% share. The chip grid's own drop adds to the block's.

Estimates
---------

The SRAMs have a typical timing view only. Their delays are scaled at ss and ff by the kit's standard-cell ratio
(see :doc:`plan`), so every path through an SRAM is an estimate, as are the SRAMs' power and their share of the IR
drop. The SRAM's read data is not relied on to hold after the next rising edge of its clock.
