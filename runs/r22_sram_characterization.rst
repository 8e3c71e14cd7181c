r22: the SRAM's read, measured from its extracted layout
========================================================

The kit's only Liberty view of sky130_sram_2kbyte_1rw1r_32x512_8 is typical and flat (clk1 falling to dout1 in
0.38 to 0.53 ns), and run r11 had already found the macro's schematic netlist about five times slower. This run
times port 1's read, dout1's earliest change after clk1 rises and the clocks' minimum pulse widths at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 from the kit's layout of the macro, and writes them to
``build/sram/char/CORNER/read.json`` for the Liberty views of run r23.

Extraction
----------

``make sram-extract`` copies the kit's mag folder into the build folder and runs ``scripts/sram_extract.tcl`` in
Magic: capacitance with couplings (cthresh 0), no resistance. A first run of the whole macro in one piece had not
got past the 128 x 128 array after 40 minutes, writing its cell-to-cell couplings at about 4.7 minutes for every
two rows (about 2.5 hours for the array alone), and Magic then flattens the whole array into every level above it
again. A second run with a sparse copy of the array (1,504 of its cells) finished the array in 4 minutes but spent
the next 15 minutes on the replica-array level for the same reason. Both were stopped. The extraction that the
deck uses makes the replicated array (its ``replica_bitcell_array``) an empty cell and extracts its parts alone:
the bit cell, both replica columns, the dummy rows and the cap rows and columns. It takes 3.5 minutes. Sign-off's
own flat extraction of the whole macro (``signoff extract`` on ``signoff/sram_models.toml``) had not finished
after 60 minutes, when it stopped itself.

The script's hierarchical netlist (``ext2spice hierarchy on``) cannot be simulated as written. Once flattened, 649
nets have a negative total capacitance, because a parent's negative coupling corrections outweigh what its
children carry (p_en_bar1 -12 fF; s_en1, p_en_bar0, s_en0 and w_en0 are among them), and the substrate (VSUBS) is
a floating net of its own in the top level. Every transient on it stopped at 3 fs with "timestep too small". A flat
netlisting of the same .ext files (``ext2spice hierarchy off``, cthresh 0) has no negative capacitor and gives
p_en_bar1 188 fF. It also carries more on nets with no correction at all (dout1[0] 3.43 against 2.68 fF, clk1 3.03
against 2.67 fF), so the hierarchical output loses capacitance besides. The deck therefore netlists the .ext files
flat itself, in ``build/sram/char/flatnet``, and ties the substrate to vssd1; it reads the hierarchical netlist only
for which of the macro's nets led into the empty array, and takes every device and capacitor from the flat one.

Deck
----

``scripts/sram_char_read.py`` (with ``scripts/sram_deck.py``) assembles the array from the extracted parts and
joins it to the macro's nets that led into the empty array. Those nets are found through the kit's schematic
netlist of the bank (which periphery pin meets which array pin) and the extracted bank's pin order. The cap cells
at the ends of the word lines number them from the dummy row below the array, one above the array's own
numbering. The bit cells are real extracted cells on the two rows that are read (1 and 126, all 128 columns), and
two multiplied instances of the same extracted cell on each column for its other 126 rows (m = 63 each), storing
0 and 1, with their word lines grounded. Every bit line therefore carries its 128 cells' devices and in-cell wiring, and each read word line 128
real cells. Port 1's replica column and the dummy rows are the extracted ones, so the replica timing and the sense
enable are the layout's. Every periphery block of both ports and all bank-level and top-level wiring are as
extracted. The assembled netlist is flattened again with short node names (23,982 transistors, 77,200 capacitors),
because ngspice spends most of its set-up on long hierarchical names.

.. list-table::
   :header-rows: 1

   * - Input
     - Value
   * - clk1 and clk0
     - one waveform, 12.8 ns at 50% (at ss the low phase is 12.8 ns, see Results), clk1 slews 0.02, 0.06 and
       0.12 ns (10-90%)
   * - Port 1 reads
     - (row 1, column 0) = 1, (126, 0) = 0, (1, 0), (126, 1) = 0, (1, 2) = 1, as in run r11, once for each slew
   * - Port 0
     - idle (csb0 high, web0 low, wmask0 1111) except in the clk0 pulse-width runs
   * - Addresses and selects
     - change 1.0 ns after clk1 rises, in 0.04 ns
   * - dout1 loads
     - 0.010 pF on dout1[0] and dout1[31], 0.025 and 0.002 pF on their neighbours, the three repeating over the word
   * - Start
     - forced (uic), stored words set by initial conditions, first read a warm-up
   * - Solver
     - ngspice 45, one thread, gear order 2, KLU, time step at most 50 ps, time-out 5,400 or 9,000 s a run

All 32 bits read real cells, so each figure is the worst bit carrying that load. dout1[0] is the bit farthest from
port 1's control logic (its sense amplifier at x = 143 um, the control logic at 600 to 670 um) and dout1[31] the
nearest (530 um). The read is taken from clk1 falling (50%) to dout1 (50%), the transition from 10 to 90%, and the
earliest change from clk1 rising (50%) to dout1 first leaving its old rail by 10% of the supply, smallest over the
patterns and bits. The script checks the word at every rising edge and exits 1 on a wrong word, a failed or
timed-out simulation or a waveform it cannot measure, and writes read.json only when every figure of the corner
exists (``--collect`` writes it from finished runs).

ngspice takes 15 to 20 minutes and 6.7 GB of memory to set up each deck, then about 23 s per simulated ns. The
three slews of a corner therefore run in one deck (195 ns), memory allowed six decks at once, and most pulse-width
sweeps ran one round.

Reduced or left out
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - In the deck
     - Worth
   * - Bit cells off the read rows
     - two multiplied extracted cells a column
     - at most 5 ps on any read or earliest change (real cells on all 128 rows of dout1[0]'s and dout1[31]'s
       columns, tt, 0.06 ns)
   * - Wiring across cell boundaries
     - each cell's own wiring only
     - the deck's bit lines carry 11% (bl) and 16% (br) too much wiring, some 16 fF on a line, so its reads are
       slightly slow
   * - Replicated array's own metal (port strips, metal3)
     - left out
     - not estimated
   * - Wire resistance, supply drop, local mismatch
     - none
     - not simulated; each makes the read slower

The cell's own extraction puts 1.164 fF on bl1, 0.851 fF on br1 and 1.685 fF on wl1. A flat extraction of a 6 x 6
piece of the kit's array (``build/sram/char/boundary``) gives 1.035, 0.732 and 1.606 fF a cell on the same lines:
in the array, the fringe that a lone cell sees at its edges is covered by the next cell. The array's own strips
lie on the cells' lines and add nothing of their own. The junction area a cell is the same in both (0.050 um2 on
bl1).

Results
-------

Slowest bit at each load, from the runs' ``measured.json`` and the read.json written from them. tt and ff ran at
the block's 12.8 ns and 50% duty. At ss a read of 1 had not resolved when clk1 rose after the 6.4 ns low phase
(dout1[0] at 0.019 V, ``ss_100C_1v60/clk1_high_light_round1``), so the macro does not read at 12.8 ns and 50% duty
at ss, and that corner was measured with a 12.8 ns low phase (6.4 ns high, ``--low 12.8``).

.. list-table:: At clk1 slew 0.06 ns and 0.010 pF
   :header-rows: 1

   * - Corner
     - Read, dout1 rising (ns)
     - Read, dout1 falling (ns)
     - Transition rising / falling (ns)
     - Earliest change (ns)
     - Kit view (ns), derated as release 1.1 timed it
   * - ss_100C_1v60
     - 9.919
     - 3.948
     - 1.780 / 3.184
     - 4.648
     - 0.430 x 2.243 = 0.964
   * - tt_025C_1v80
     - 5.840
     - 0.111
     - 1.386 / 0.870
     - 2.834
     - 0.430
   * - ff_n40C_1v95
     - 4.114
     - -1.715
     - 1.155 / 0.484
     - 2.022
     - 0.430 x 0.637 = 0.274

Over the whole grid the rising read spans 9.21 to 10.06 ns at ss, 5.40 to 5.93 ns at tt and 4.08 to 4.17 ns at
ff, less than 0.03 ns of it from the clk1 slew; the earliest change spans 4.54 to 4.82, 2.78 to 2.90 and 2.00 to
2.06 ns. The kit's view gives 0.385 to 0.515 ns at the same loads, a tenth to a fifteenth of these. dout1 rises in
1.4 ns at tt whatever its load, because the sense amplifier's internal node, not the output inverter, sets the
edge.

A stored 0 needs no drive: after clk1 rises the precharge pulls the sense amplifier's inputs up and dout1 falls.
With the column kept, that fall is over before clk1 falls (3.3 ns before at tt), so the falling read is negative.
With a column switch it is slower and reaches 50% 0.1 to 0.4 ns after clk1 falls at tt and 3.4 to 4.8 ns after
at ss; at ff it is before clk1 falls in both cases. read.json carries the worst case as measured, negative at ff;
a writer that cannot take a negative delay has to treat it (run r25 used the rising figures). The earliest change
is the same-column 1 to 0 case at every corner; with a column switch dout1 holds a 1 for 6.0 ns at tt.

At tt, dout1 reaches 90% of VDD 6.12 ns after clk1 falls on the slowest bit, so the block's 6.4 ns low phase
leaves about 0.3 ns.

Pulse widths
------------

Each pulse-width run holds one phase at its nominal length and tries the other at several widths, one cycle (or
two) for each width, after a warm-up and a nominal read. A width fails if a word read at a rising edge is wrong,
if a 1 does not stand until the earliest change after that edge (clk1 low), or if a real cell of the read rows
holds the wrong value after a write (clk0). clk0 runs write a word into real cells with port 0 and read it back with
port 1 in the next cycle, at the nominal clk1. A deck's set-up and run time allowed one round of widths for most
sweeps, so several brackets are wider than 50 ps.

.. list-table:: Shortest phases (ns), smallest passing width and the failing width below it
   :header-rows: 1

   * - Corner
     - clk1 low
     - clk1 high
     - clk0 low
     - clk0 high
   * - ss_100C_1v60 (clk1 low nominal 12.8)
     - 10.3 (10.30 from the reads)
     - 4.8 (4.0 fails)
     - 4.8 (3.4 fails)
     - 6.4 (2.0 fails)
   * - tt_025C_1v80
     - 6.15 (6.10 fails)
     - 6.4 (2.0 fails)
     - 2.9 (2.4 fails)
     - 1.4 (1.0 fails)
   * - ff_n40C_1v95
     - 4.35 (4.34 from the reads)
     - 2.0 (1.4 fails)
     - 2.4 (1.7 fails)
     - 1.4 (1.0 fails)
   * - Kit view, every clock and phase
     - 0.978
     - 0.978
     - 0.978
     - 0.978

clk1's low phase is the time a read of 1 needs. From the grid's reads of 1 after 0, dout1 reaches 90% of VDD on
the slowest bit 6.12 ns after clk1 falls at tt, 10.30 ns at ss and 4.34 ns at ff, and read.json takes these rounded
up to 50 ps (``--clk1-low-from-reads``). A sweep at tt of reads of 1 after 0 gives the same: 6.15 ns
passes and 6.10 ns fails, and read.json takes the sweep there. A first sweep at tt and ss repeated reads of 1
after 1, where dout1 starts higher, and passed down to 6.05 ns at tt (6.00 ns failed) and 10.15 ns at ss, below
the grid's figure; it is kept in ``clk1_low_light_repeat1``.


clk1's high phase must outlast the earliest change: when clk1 falls before the precharge has pulled the sense
amplifier's internal node back up, s_en1 latches the old 1 again and a 0 after it reads as 1. At ss 4.8 ns passes
and 4.0 ns fails (earliest change 4.5 ns), at ff 2.0 ns passes and 1.4 ns fails (2.0 ns); at tt only 6.4 ns
passing and 2.0 ns failing were tried.

The write sweeps are not monotonic: at tt a 0.7 ns clk0 high phase wrote correctly where 1.0 ns did not, and at
ss the same. A short high phase leaves the row decoder moving when the word line opens, so which cell fails depends
on the addresses before and after. The figures are the smallest width above every failure.

Against run r11's bare deck at tt
---------------------------------

``scripts/sram_read_hold.py --build build/sram/char/r11_bare --variants bare --corners tt --threads 1`` repeated
run r11's figures exactly. The extracted deck ran the same reads at r11's clk1 slew (0.050 ns from 20 to 80%) and
loads (3.09 fF on dout1[0], 18.79 fF on dout1[1]) with ``--r11``:

.. list-table::
   :header-rows: 1

   * - tt_025C_1v80, dout1[0] / dout1[1]
     - r11, bare schematic deck (ns)
     - This deck, kit schematic netlist (ns)
     - This deck, extracted (ns)
   * - Read, 0 to 1, column kept
     - 2.120 / 2.682
     - 2.105 (2 fF) / 2.940 (25 fF)
     - 5.288 / 5.873
   * - Read, 0 to 1, column switch
     - 2.129 / 2.690
     - 2.147 / 2.959
     - 5.440 / 5.889
   * - Earliest change, 1 to 0, column kept
     - 1.929 / 2.027
     - 1.216 / 1.281
     - 2.801 / 2.876
   * - Earliest change, 1 to 0, column switch
     - 3.125 / 3.228
     - 2.599 / 2.751
     - 6.002 / 6.124

The middle column is this deck's structure on the kit's schematic netlist (the whole macro, both ports, all 32 bits
reading real cells; ``build/sram/char/dryrun3``, clk1 slew 0.06 ns, 2 and 25 fF on the nearest loads). It reads as
fast as r11's deck, and its earliest change is 0.6 ns shorter, so the deck's structure does not explain the slower
read. The extraction does: the schematic netlist has gate loads only (no wiring, no drain junctions), and the
extracted macro adds

.. list-table::
   :header-rows: 1

   * - Net
     - Wiring (fF)
     - Drain junctions (um2)
   * - A port 1 bit line (128 cells and the periphery)
     - 151
     - 7.6
   * - A port 1 word line (128 cells and its driver)
     - 217
     - 4.2
   * - s_en1 (32 sense amplifiers)
     - 142
     - 14.0
   * - p_en_bar1 (129 precharge cells)
     - 188
     - 18.7
   * - wl_en1
     - 134
     - 18.7
   * - dout1[0], inside the macro
     - 3.4
     - 0.55

r11's wired estimate had put 68 fF on s_en1, 69 fF on p_en_bar1 and 44 fF on wl_en1; the extraction has two to
three times that on the control nets, and about the estimate on the bit and word lines. The read waits for the word
line to rise, a cell to pull its bit line apart and the replica path to fire s_en1, each now driving its wiring
as well as its gates, so the read slows from 2.1 to 5.3 ns. The earliest change is the time for the precharge to
pull dint_bar up through the amplifier's pass gate once s_en1 falls, and it grows with the bit line's and s_en1's
wiring in the same way.

Failing input
-------------

A missing netlist stops the script before any deck is written::

    $ python3 scripts/sram_char_read.py --netlist build/missing.spice --corners tt_025C_1v80 --slews 0.06 --pulses ""
    sram_char_read: build/missing.spice is missing
    exit 1

A copy of the flat netlists (``build/sram/char/bad/flatnet``) with the gate of dout1[0]'s output PMOS
(``X4454``, in ``sense_amp_7`` of port 1's sense-amplifier array) tied to vccd1, so that dout1[0] cannot rise, ran
to the end and was refused (the run took 36 minutes; the second command measures its waveforms again)::

    $ python3 scripts/sram_char_read.py --flat build/sram/char/bad/flatnet --build build/sram/char/bad \
          --corners tt_025C_1v80 --slews 0.06 --pulses "" --light --jobs 6
    sram_char_read: tt_025C_1v80 reads: tt_025C_1v80 reads: dout1[0] is -0.0150563934375 V at clk1 rising edge 1, expected 1
    $ python3 scripts/sram_char_read.py ... --measure-only; echo "exit $?"
    sram_char_read: tt_025C_1v80 reads: dout1[0] is -0.0150563934375 V at clk1 rising edge 1, expected 1
    exit 1

The first message named the corner twice; the script now names it once.

Commands
--------

All from the repository's root, sharing at most six ngspice runs through the lock files in
``build/sram/char/slots``::

    python3 scripts/sram_char_read.py --light --pulses "" --jobs 6                      # grid, tt and ff
    python3 scripts/sram_char_read.py --light --corners ss_100C_1v60 --low 12.8 --split --pulses "" \
        --jobs 6 --timeout 9000                                                          # grid, ss
    python3 scripts/sram_char_read.py --corners tt_025C_1v80 --slews 0.06 --pulses "" --jobs 6  # all-real columns
    python3 scripts/sram_char_read.py --r11 --light --corners tt_025C_1v80 --jobs 6      # r11's slew and loads
    python3 scripts/sram_char_read.py --light --corners CORNER [--low 12.8] --slews "" --pulses KIND --rounds 1 \
        --widths KIND=W1,W2,... --jobs 6 --timeout 9000                                   # pulse widths
    python3 scripts/sram_char_read.py --light --corners ss_100C_1v60,ff_n40C_1v95 --clk1-low-from-reads
    python3 scripts/sram_char_read.py --collect                                           # writes read.json
    python3 scripts/sram_read_hold.py --build build/sram/char/r11_bare --variants bare --corners tt --threads 1

The tt and ff grid runs outlived their parent process, which was stopped so that its 90-minute time-out would not
end them at 195 ns; their logs were checked for solver errors, and they were then marked done and measured with
``--measure-only``. ``make sram-views`` runs the grid and the pulse widths in the same order, with these first
widths, one round each and a 9,000 s time-out for every grid run (Makefile, ``SRAM_READ``).

Repeat on a new machine
-----------------------

The machine that ran these runs was shut down with its build folder, and the views were built again on a new
machine of the same kind from commit 977e181: ``make sram-extract`` (under five minutes), then the Makefile's seven
``SRAM_READ`` steps with the first five started side by side and sharing five slots, then
``make sram-views`` for the inputs of run r23 and the Liberty writer. The reads took 3 hours 18 minutes against
about five hours one step after another. Every figure of the table above (rising and falling read, both
transitions and the earliest change at each corner) came out equal to the third decimal, the grid's spans are
those given above, and every pulse-width sweep gave the same minimum and the same failing width below it
(clk1 low 10.3 / 6.15 / 4.35 ns, clk1 high 4.8 / 6.4 / 2.0 ns, clk0 low 4.8 / 2.9 / 2.4 ns and clk0 high
6.4 / 1.4 / 1.4 ns at ss / tt / ff). The Liberty writer read the three views back with OpenSTA and Yosys
without a warning.

Not checked
-----------

Wire resistance, supply drop and local mismatch were not simulated, and each would slow the read further. The
cross-boundary wiring is an estimate from a 6 x 6 piece of the array, and the replicated array's own metal was not
estimated. The grid ran with real cells on the read rows only; real cells on every row of dout1[0]'s and
dout1[31]'s columns were tried at tt and 0.06 ns only. ss was measured with a 12.8 ns low phase, because at the
block's 6.4 ns the read does not finish. The pulse widths had one round of widths each (two for clk0's low phase
at tt and clk1's high phase at ss), so their brackets are the table's; clk1's high phase at tt lies anywhere
between 2.0 and 6.4 ns, and clk1's low phase at ss and ff comes from the reads alone.
Port 0's read (dout0) was not measured. The extraction script still writes the hierarchical netlist that cannot
be simulated.
