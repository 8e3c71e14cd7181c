r22: the SRAM's read, measured from its extracted layout
========================================================

The kit's only Liberty view of sky130_sram_2kbyte_1rw1r_32x512_8 is typical and flat (clk1 falling to dout1 in
0.38 to 0.53 ns), and run r11 had already found the macro's schematic netlist about five times slower. This run
times port 1's read at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 from the kit's layout of the macro, for the
Liberty views of run r23.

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

The hierarchical netlisting of these files left 649 nets with a negative total capacitance once flattened
(p_en_bar1 -12 fF), because a parent's coupling corrections outweigh what its children carry, and the first
decks failed at the forced start. A flat netlisting of the same .ext files (``ext2spice hierarchy off``) has no
negative capacitor (p_en_bar1 188 fF), and the decks use it. The substrate node is tied to vssd1.

Deck
----

``scripts/sram_char_read.py`` (with ``scripts/sram_deck.py``) assembles the array inside the extracted bank: the
bank's nets that led into the empty array are found from the hierarchical netlist, and the array is built from
the extracted parts, with real bit cells on the two rows that are read (1 and 126) and two multiplied bit cells
for the rest of each column, storing 0 and 1, so that every bit line carries its 128 cells' devices and in-cell
wiring. Port 1's replica column and the dummy rows are the extracted ones, so the replica timing and the sense
enable are the layout's. Every periphery block of both ports and all bank-level and top-level wiring are as
extracted. dout1[0] is the bit farthest from port 1's control logic and dout1[31] the nearest. The dout1 loads
are 2, 10 and 25 fF, spread over the bits so that both ends of the macro carry each load. Reads alternate words of
all 0 and all 1, with and without a column change, as in run r11. ngspice (single-threaded, gear, KLU) takes
about 17 minutes to set up each deck and 6.4 GB of memory, then 15 to 25 s per simulated ns, so the three clk1
slews of a corner run in one deck.

Left out, with what it is worth where known: wire resistance; the array-level strips and the couplings across
cell boundaries (each cell's own bit-line and word-line wiring is in its extraction); the replicated array's own
metal; local mismatch; supply drop. Every one of these makes the real read slower, not faster.

Results
-------

Slowest simulated bit; read to dout1 at 50%; the earliest change is dout1 leaving its old rail by 10% of the
supply after clk1 rises. Figures from the runs' ``measured.json`` (ff and tt from the 6.4 ns low-phase grid runs;
ss from runs with the low phase stretched to 12.8 ns, clk1 slews 0.06 and 0.12 ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk1 falling to dout1 rising (ns)
     - Earliest change (ns)
     - dout1 10-90% transition, rising / falling (ns)
     - Kit view (ns), and derated as release 1.1 timed it
   * - ss_100C_1v60
     - 8.93 to 10.06
     - 4.55
     - 1.80 / 2.5 to 4.5
     - 0.38 to 0.53, x 2.243: 0.86 to 1.19
   * - tt_025C_1v80
     - 5.23 to 5.93
     - 2.78
     - 1.41 / 0.65 to 1.27
     - 0.38 to 0.53
   * - ff_n40C_1v95
     - 4.08 to 4.17
     - 2.00
     - 1.16 / 0.38 to 0.67
     - 0.38 to 0.53, x 0.637: 0.24 to 0.34

A stored 0 needs no read: dout1 falls during the precharge in the high phase, before clk1 falls, and only a 1
is driven in the low phase. At ss, with the block's 6.4 ns low phase, a read of 1 had not resolved when clk1
rose (dout1[0] at 0.019 V), so the macro does not read at 12.8 ns and 50% duty at ss. At tt, dout1 reaches 90%
6.12 ns after clk1 falls on the slowest bit, 0.3 ns before clk1 rises.

Pulse widths, from sweeps of one phase with the other at its nominal length: clk1's low phase at tt read a 1 with
6.4 ns and failed with 4.8 ns (dout1 at 0.898 V), and a second round to 50 ps was still running. At ss every
clk1 high-phase trial failed, since its low phase was the nominal 6.4 ns. The clk0 sweeps and the ff sweeps were
still running when this was written.

Against run r11's bare schematic deck at tt on the same read and load (``scripts/sram_read_hold.py --variants
bare --corners tt_025C_1v80``, run again here): 2.12 ns there, 5.24 to 5.93 ns extracted. The schematic netlist
has no wiring and no drain junctions, so its bit lines, sense enable, precharge and dout1 carry only gate loads;
the extraction adds the bit lines' wiring and junctions on all 130 cells of each column and the periphery's
routes, and the read, which is a discharge of the bit line through one cell, slows in proportion.

Not checked
-----------

The full grid with real cells on every read column, the pulse widths at ss and ff, and the script's refusal of a
broken netlist (a copy with the sense amplifier's output stage broken was started and had not finished). The
figures rest on the reductions above.
