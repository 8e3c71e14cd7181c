r23: setup and hold of the SRAM inputs, and the measured Liberty views
======================================================================

Every input of sky130_sram_2kbyte_1rw1r_32x512_8 is captured inside the macro by an OpenRAM master-slave flop
(sky130_fd_bd_sram__openram_dff). The address, data and mask flops sit in arrays along the macro's edge and are
clocked by clk_buf, the output of the port's clock driver in the control logic. csb0, web0 and csb1 go to the
same flop inside the control logic, followed by two inverters. Setup and hold at the macro's pins are therefore
the flop's own figures shifted by the delay of the clock driver, which the kit's Liberty (TT_1p8V_25C) does not
show: it gives 0.103 ns setup and -0.056 ns hold on every input, flat in both slews. This run measured setup,
hold and pin capacitance of every input at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 from the extracted layout,
and adds the Liberty writer that turns these figures and the read characterization of port 1 into one view per
corner.

Method
------

``scripts/sram_char_inputs.py`` reads the extraction of ``make sram-extract`` (Magic, hierarchical, capacitance
with couplings, no resistance; the bit-cell array is an empty cell in it, which does not matter here). It flattens
the macro's top level without the bank: both control logic blocks, the four flop arrays, the route cells and all
top-level wiring, as extracted. The capacitors are taken from a flat netlisting of the same .ext files
(``ext2spice hierarchy off`` on copies, no new extraction), because the hierarchical netlist, summed over its
levels, comes out 13% lighter on the clock nets (see below). The bank is replaced by its input load: the bank's
wiring stays in the flat capacitors of its input nets, and every transistor of the bank whose gate is on one of
its inputs becomes a lumped gate load, one transistor per size with the summed multiplier, drain, source and body
on its rail. The replica bit lines are tied high and the dout pins grounded, because no read takes place in these
decks. The substrate net of the top level (VSUBS), which has no device of its own, is grounded with every other
net that the deck does not keep.

The deck then keeps only what the measurement needs. Starting from the outputs of the tested flops and the two
clk_buf nets, every transistor whose channel touches a kept net is kept, and the nets on its other terminals are
kept in turn. This keeps the tested flops, the two clock drivers back to the clk0 and clk1 pins, and the csb and web
flops with their output inverters. Every other transistor whose gate sits on a kept net (the untested flops'
clock inputs, the gated-clock and enable logic on clk_buf, the fanout of the flop outputs) becomes a lumped gate
load of its size. Capacitors to a removed net go to ground. Parallel fingers of one transistor are merged into one
device with a multiplier, which takes the clock drivers' last stages from 41 and 42 fingers to one device each.

.. list-table::
   :header-rows: 1

   * - Deck
     - Count
   * - transistors of the top level without the bank, bank loads included
     - 4682
   * - transistors kept (tested flops, clock drivers)
     - 532
   * - devices written after merging fingers
     - 278
   * - lumped gate loads
     - 40
   * - capacitors (merged per node pair)
     - 1124

Both clock pins are driven by one source, as in the block, whose SRAM wrapper ties clk0 and clk1 to one clock. One run
tests every chosen pin at every pair of clock and data slew (0.02, 0.06, 0.12 ns each, 10-90%). Each of the
nine slew pairs takes eight clock edges 4 ns apart: a refresh edge that loads 0, a setup test with the data rising,
a refresh that loads 1, a setup test with the data falling, then the same for hold with the data changing after
the edge. The refresh edges see the data long before and after them, so a failed test never decides the state of
the next one. Each pin's data waveform carries its own offsets, so the pins of all buses are searched in the same
runs.

A test passes when the flop's output (the array's output net, or the second inverter after the csb or web flop)
crosses half the supply towards the new value within 1.10 times its clock-to-output of the reference run, does not
cross back before the next edge, and lies within 10% of the supply of the new value just before the next edge. The
reference run puts the data 1.56 ns before and 1.0 ns after the clock buffer's output edge. A short first run at
the middle slews measures the clock pin to clk_buf delay (its largest value is the centre of the search), and every
bound is then bisected over a 2.56 ns bracket in eight runs to 0.01 ns. The figure written is the smallest
passing offset, so it is pessimistic by at most 0.01 ns. A bound that never passed inside the bracket, or never
failed, stops the script with exit 1.

Pin capacitance is the charge drawn by a 0.1 ns ramp of the pin from 0 to the supply and back, over the swing,
with every other pin held low. The larger of the rising and falling charge is written.

Choice of bits
--------------

Each bus is simulated on two bits. The extraction gives each pin's top-level wire length (half the perimeter of
its node in the .ext file) and resistance (squares times sheet resistance per layer), and each flop's distance from
its clock driver (Manhattan distance of the placements). The bit with the longest data wire against its clock
(wire length minus clock distance, largest) is the worst setup case, and the bit with the smallest figure, far
from the driver on a short wire, is taken as the second one. The pins reach their flops on short stubs, so the
spread comes mostly from the clock side.

.. list-table::
   :header-rows: 1

   * - Pin
     - Role
     - Top-level wire (um)
     - Wire to substrate (fF)
     - Wire resistance (ohm)
     - Flop to clock driver (um)
   * - addr0[0]
     - worst setup
     - 17.8
     - 0.43
     - 2.6
     - 75.8
   * - addr0[8]
     - second
     - 70.8
     - 1.31
     - 9.1
     - 181.1
   * - din0[0]
     - worst setup
     - 17.8
     - 0.22
     - 2.6
     - 110.9
   * - din0[31]
     - second
     - 17.8
     - 0.38
     - 2.7
     - 291.9
   * - wmask0[0]
     - worst setup
     - 17.8
     - 0.21
     - 2.6
     - 87.5
   * - wmask0[3]
     - second
     - 17.8
     - 0.21
     - 2.7
     - 105.0
   * - csb0
     - only pin
     - 16.4
     - 0.33
     - 2.4
     - in the control logic
   * - web0
     - only pin
     - 16.4
     - 0.52
     - 2.4
     - in the control logic
   * - addr1[0]
     - worst setup
     - 18.5
     - 0.5
     - 2.7
     - 59.4
   * - addr1[8]
     - second
     - 57.2
     - 1.0
     - 7.5
     - 379.2
   * - csb1
     - only pin
     - 15.7
     - 0.62
     - 2.3
     - in the control logic

Commands
--------

The figures below come from the first command, which took 39 minutes on three cores (one corner each,
with the read characterization running on the same machine). The second gave the same tables from the
hierarchical netlist's capacitors (36 minutes), and the others are the checks of the next section::

    python3 scripts/sram_char_inputs.py --flat-capacitance --grid full --jobs 3
    python3 scripts/sram_char_inputs.py --grid full --jobs 3
    python3 scripts/sram_char_inputs.py --corners tt_025C_1v80 --probe-only \
        --work /tmp/sram_probe --out /tmp/sram_probe_out
    python3 scripts/sram_char_inputs.py --corners tt_025C_1v80 --probe-only --keep-all \
        --work /tmp/sram_keepall --out /tmp/sram_keepall_out
    python3 scripts/sram_char_inputs.py --stub /tmp/sram_stub --corners tt_025C_1v80 --probe-only \
        --work /tmp/sram_stub_probe --out /tmp/sram_stub_probe_out
    python3 scripts/sram_char_inputs.py --flat-capacitance --corners tt_025C_1v80 --probe-only \
        --work /tmp/sram_flatprobe --out /tmp/sram_flatprobe_out

The script writes ``build/sram/char/CORNER/inputs.json``: the setup and hold tables of each bus (the worse of
its two bits, rows by clock slew, columns by data slew), the pin capacitances, and for reference each bit's own
tables, the clock-to-output of the reference run and the deck's size. The decks and waveforms stay in the work
folder (``/tmp/sram_char_inputs`` by default). Progress goes to ``build/sram/char/STATUS_inputs.txt``.

Results
-------

Setup and hold at the middle slews (0.06 ns on the clock and on the data), worse bit of each bus, data rising /
data falling:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup ss_100C_1v60 (ns)
     - Setup tt_025C_1v80 (ns)
     - Setup ff_n40C_1v95 (ns)
     - Hold ss_100C_1v60 (ns)
     - Hold tt_025C_1v80 (ns)
     - Hold ff_n40C_1v95 (ns)
   * - addr0
     - -0.45 / -0.39
     - -0.32 / -0.25
     - -0.26 / -0.19
     - 0.50 / 0.40
     - 0.35 / 0.27
     - 0.28 / 0.21
   * - din0
     - -0.45 / -0.39
     - -0.31 / -0.25
     - -0.25 / -0.19
     - 0.50 / 0.40
     - 0.35 / 0.27
     - 0.28 / 0.21
   * - wmask0
     - -0.45 / -0.39
     - -0.31 / -0.25
     - -0.25 / -0.19
     - 0.50 / 0.40
     - 0.35 / 0.27
     - 0.28 / 0.21
   * - csb0
     - -0.46 / -0.39
     - -0.32 / -0.25
     - -0.26 / -0.19
     - 0.50 / 0.40
     - 0.35 / 0.27
     - 0.28 / 0.21
   * - web0
     - -0.46 / -0.39
     - -0.32 / -0.25
     - -0.26 / -0.20
     - 0.50 / 0.40
     - 0.35 / 0.27
     - 0.28 / 0.21
   * - addr1
     - -0.34 / -0.34
     - -0.24 / -0.22
     - -0.19 / -0.16
     - 0.41 / 0.36
     - 0.28 / 0.23
     - 0.23 / 0.18
   * - csb1
     - -0.35 / -0.34
     - -0.24 / -0.22
     - -0.20 / -0.16
     - 0.41 / 0.35
     - 0.28 / 0.23
     - 0.23 / 0.18
   * - kit, every pin
     - 0.103
     - 0.103
     - 0.103
     - -0.056
     - -0.056
     - -0.056

Setup is negative and hold positive at every corner, because the data reaches the flop at once while the clock
first passes the clock driver: clk0 to clk_buf takes 0.57, 0.39 and 0.31 ns at ss, tt and ff, clk1 to its
clk_buf 0.50, 0.34 and 0.26 ns (port 0's driver carries 273 fF of clock net against port 1's 96 fF). Seen from
clk_buf, the flop itself needs about 0.08 ns of setup and -0.04 ns of hold at tt. The kit's Liberty is therefore
0.3 to 0.6 ns pessimistic on setup and 0.2 to 0.6 ns optimistic on hold. The hold error matters: a path into the
macro that meets the kit's -0.056 ns hold can still change the address or data while the flop captures it.

Over the slew grid each figure moves by up to 0.07 ns. Setup falls and hold rises with the clock slew (the
driver's input crosses its threshold later than the pin's 50% point), and setup rises and hold falls with the data
slew. The ranges over all pins and slews are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Hold (ns)
   * - ss_100C_1v60
     - -0.49 to -0.31
     - 0.33 to 0.53
   * - tt_025C_1v80
     - -0.35 to -0.19
     - 0.20 to 0.38
   * - ff_n40C_1v95
     - -0.28 to -0.14
     - 0.16 to 0.30

The two bits of each bus agree to 0.01 ns at every corner and slew, because nothing in the deck delays one flop's
clock against another's (see below). Pin capacitance, charge over swing:

.. list-table::
   :header-rows: 1

   * - Pin
     - ss_100C_1v60 (fF)
     - tt_025C_1v80 (fF)
     - ff_n40C_1v95 (fF)
   * - addr0
     - 11.78
     - 11.85
     - 11.90
   * - din0
     - 7.98
     - 8.05
     - 8.10
   * - wmask0
     - 7.72
     - 7.78
     - 7.83
   * - csb0
     - 8.12
     - 8.18
     - 8.23
   * - web0
     - 7.88
     - 7.94
     - 7.99
   * - addr1
     - 14.54
     - 14.60
     - 14.66
   * - csb1
     - 7.37
     - 7.43
     - 7.48
   * - clk0
     - 6.91
     - 6.97
     - 7.02
   * - clk1
     - 4.86
     - 4.91
     - 4.97
   * - kit, every pin
     - 6.89
     - 6.89
     - 6.89

The address pins carry the longest top-level wires and their couplings (addr0[8] 71 um, addr1[8] 57 um), the
other pins little more than the flop's input.

What the reductions are worth
-----------------------------

Each reduction was checked with a first run at tt and the middle slews, which gives the clock pin to clk_buf
delay and every tested flop's clock-to-output with long setup and hold. The first three rows of the table use the
hierarchical netlist's capacitors.

.. list-table::
   :header-rows: 1

   * - Deck at tt
     - clk_buf0 / clk_buf1 (ns)
     - Clock-to-output (ns)
   * - reduced
     - 0.370 / 0.315
     - 0.458 to 0.702
   * - every transistor of the top level kept (4006 devices after merging)
     - 0.366 / 0.314
     - 0.458 to 0.698
   * - bank without its blocks, gates from the kit's schematic netlist
     - 0.370 / 0.315
     - 0.433 to 0.702
   * - reduced, capacitors from the flat netlisting (as used)
     - 0.392 / 0.336
     - 0.485 to 0.738

- Reduction to the tested flops and the clock drivers: the clock buffers come out 1.5 to 3.9 ps late and the
  outputs at most 6.8 ps slow against the full top level, well inside the 0.01 ns step. The full deck took 437 s
  for this one run against 48 s.
- The bank's input load: a stub extraction of the bank without its blocks (kept in ``/tmp/sram_stub``, made with
  ``--stub``) misses only the column predecoder's wiring, which slows the two column-address flops by 25 ps.
  Every other output moved by 5 ps or less, and neither setup nor hold depends on the output load beyond the
  10% criterion.
- Hierarchical or flat capacitors: Magic's hierarchical netlist carries negative coupling corrections in the
  parent cells. Summed over the levels they leave 241 fF on clk_buf0 and 85 fF on clk_buf1, against 273 and 96 fF
  in the flat netlisting of the same .ext files, and the flop outputs lose up to 15 fF. With the flat figures the
  clock buffers are 21 ps slower at tt (35 ps at ss), and over the grid hold grows by 0.01 to 0.04 ns and setup
  falls by 0.01 to 0.05 ns, most at ss. The flat netlisting is used because it gives the larger clock load, which
  is the pessimistic side for hold.
- Wire resistance is not extracted, so every flop on one clk_buf sees its clock at the same time, and the two bits
  of a bus agree to 0.01 ns. From the extraction, port 0's clock runs about 292 um from its driver to the far end
  of the data flops (din0[31]), on metal 2 of about 0.8 ohm/um, or some 240 ohm. With 273 fF spread along it, the
  far flops see their clock roughly 0.03 ns after the near ones (distributed RC, RC/2). Their hold can be about
  0.03 ns larger and their setup 0.03 ns smaller than the tables give. Port 1's clock (324 um, 96 fF) gives about
  0.013 ns. The pins reach their flops over 16 to 71 um of wire of under 10 ohm, which is negligible.
- Each figure is the smallest passing offset of the bisection, so it errs by at most 0.01 ns on the safe side.

Liberty views
-------------

``scripts/sram_liberty.py`` reads ``build/sram/char/CORNER/read.json`` (port 1's read, its earliest change after
clk1 rises and the pulse widths, from the read characterization) and ``inputs.json``, and writes
``build/sram/lib/CORNER/sky130_sram_2kbyte_1rw1r_32x512_8.lib``. The view keeps the kit's structure and names: one
library per corner with its operating conditions, nominal voltage and temperature and VCCD1 at the corner's
supply, the same cell, buses, pins, area, power pins and memory groups. In it:

.. list-table::
   :header-rows: 1

   * - Pin
     - Content
     - Source
   * - dout1
     - falling_edge arc from clk1: cell_rise, cell_fall and both transitions, clk1 slew by load
     - read.json
   * - dout1
     - rising_edge arc from clk1 whose delays are the earliest change of dout1 after clk1 rises, with the read's
       transitions, and a comment that says so
     - read.json
   * - dout0
     - the kit's tables scaled point by point by the measured dout1 read over the kit's dout1, noted in a comment
       as not measured (port 0 is only written in this block)
     - kit, read.json
   * - every input
     - setup_rising and hold_rising, clock slew by data slew
     - inputs.json
   * - clk0, clk1
     - min_pulse_width (high, low) and minimum_period (their sum)
     - read.json
   * - every pin
     - capacitance
     - inputs.json
   * - cell
     - leakage and internal power, the kit's typical figures, noted in a comment as not measured
     - kit

No pin carries a max_transition (the kit's 0.04 ns limit on the address and mask pins is left out, as the flow's
copy of the kit's view already does). The first line names the generator and the two JSON files. The writer
checks every file before it writes anything: a missing file or key, malformed JSON, a corner or supply that does
not match, a delay table with a negative entry, a delay that falls with load or is not monotonic in slew, or a
non-positive pulse width or capacitance stops it with exit 1. Each view is written to a temporary file, read by
OpenSTA (``read_liberty``, where any warning fails it) and by Yosys (``read_liberty -lib``), and moved into place
only when all corners pass.

The read characterization had not written its ``read.json`` files when this record was closed, so no view was
written to ``build/sram/lib``, and the writer says so on the build folder::

    $ python3 scripts/sram_liberty.py
    sram_liberty: build/sram/char/ss_100C_1v60/read.json is missing
    exit 1

The writer was developed and checked on made-up ``read.json`` files in ``/tmp`` (plausible tables of the right
shape, not measurements). With them and the measured ``inputs.json`` of all three corners it wrote three views,
each read by OpenSTA (129 library pins) and by Yosys with no warning::

    $ python3 scripts/sram_liberty.py --char /tmp/sram_madeup4 --out /tmp/sram_madeup4_lib
    ss_100C_1v60: OpenSTA read 129 pins with no warning, Yosys read it with no warning
    tt_025C_1v80: OpenSTA read 129 pins with no warning, Yosys read it with no warning
    ff_n40C_1v95: OpenSTA read 129 pins with no warning, Yosys read it with no warning

In a small netlist with the macro on one 12.8 ns clock, OpenSTA took the hold check of din0 from the
hold_rising table, the setup check from setup_rising, the late dout1 arrival from the falling-edge arc (half a
period plus the read) and the early one from the rising-edge arc, and it reported the pulse width and period
checks of the clock pins.

Failing inputs
--------------

A copy of the extracted netlist in which the flop's two input transistors (X3 and X14 of
sky130_fd_bd_sram__openram_dff) have their gates on ground, so that no flop can load a 1, stops at the first run::

    $ python3 scripts/sram_char_inputs.py --netlist /tmp/sram_bad_netlist/stuck_d.spice \
          --corners tt_025C_1v80 --work /tmp/sram_bad_work --out /tmp/sram_bad_out
    16:04 tt_025C_1v80: clock pin to clk_buf 0.315 to 0.370 ns (first run 41 s)
    16:04 tt_025C_1v80: failed, addr0[0]: refresh edge at 10.0 ns left 0.000 V
    sram_char_inputs: addr0[0]: refresh edge at 10.0 ns left 0.000 V
    exit 1

While the extraction was running again (its netlist not yet written) the script refused to start, and so it does
for any missing netlist::

    $ python3 scripts/sram_char_inputs.py --corners tt_025C_1v80
    sram_char_inputs: build/sram/extract/mag/sky130_sram_2kbyte_1rw1r_32x512_8.spice is missing
    exit 1
    $ python3 scripts/sram_char_inputs.py --netlist build/sram/missing.spice
    sram_char_inputs: build/sram/missing.spice is missing
    exit 1

The Liberty writer was tried on copies of made-up inputs in ``/tmp`` with one fault each. Nothing was written in
any of the three cases::

    $ python3 scripts/sram_liberty.py --char /tmp/sram_bad --out /tmp/sram_bad_lib
    sram_liberty: /tmp/sram_bad/ss_100C_1v60/read.json: read_rise_ns: delay falls with load in row [4.112, 4.368, 3.612]
    exit 1
    $ python3 scripts/sram_liberty.py --char /tmp/sram_bad --out /tmp/sram_bad_lib
    sram_liberty: /tmp/sram_bad/ff_n40C_1v95/inputs.json: hold_ns: key csb1 is missing
    exit 1
    $ python3 scripts/sram_liberty.py --char /tmp/sram_bad --out /tmp/sram_bad_lib --corners tt_025C_1v80
    sram_liberty: /tmp/sram_bad/tt_025C_1v80/read.json is not valid JSON (Expecting property name enclosed in double quotes: line 2 column 1 (char 28))
    exit 1

Not checked
-----------

- Local mismatch (no Monte Carlo), supply drop and wire resistance were not simulated; the clock wire's share is
  estimated above.
- The bank does not run in these decks. The switching of its word lines, sense enables and bit lines during the
  capture, and its coupling into the flops and clock nets, are missing.
- Two bits of each bus were simulated. The others are taken as equal, which holds in a deck without wire
  resistance but not on silicon (see the clock estimate above).
- The untested pins were held low during every run and during the capacitance ramps, so coupling between
  neighbouring pins switching together is not in the figures.
- The criterion is the flop's own output (10% push-out, right value, no return). Whether the bank decodes a word
  correctly from a flop output that arrives 10% late was not checked.
- Port 0's read (dout0) is scaled from port 1's, not simulated. Leakage and internal power are the kit's typical
  figures at every corner.
