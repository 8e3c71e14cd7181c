r11: dout1 hold after the rising edge of clk1
=============================================

Port 1 of sky130_sram_2kbyte_1rw1r_32x512_8 reads in the low phase of clk1, and dout1 is the output inverter of
the sense amplifier, with no latch behind it. When clk1 rises, s_en1 falls, the amplifier's PMOS pass gates reopen
onto the column-mux outputs and the self-timed precharge pulls the bit lines up. A stored 1 then decays to 0 in the
high phase of every cycle, while a stored 0 stays until the next read. The macro's Liberty gives dout1 only from
the falling edge, so the time that dout1 keeps the old word after clk1 rises was measured here at transistor level.
It bounds how late the rd_data_q capture flops (sdfxtp_1) may be clocked against the macro's clk1.

Method
------

``scripts/sram_read_hold.py`` writes one deck a corner into the build folder, includes the kit's netlist of the
macro and the combined sky130A models (sections tt, ss and ff), runs ngspice and measures the waveforms. Port 1 is
built from the kit's own subcircuits: control_logic_r (clock buffer, csb flop, gated clocks, replica delay chain,
s_en and precharge drivers), the row and column address flops, the column predecoder, the whole row decoder with
all 128 word-line drivers (port_address_0) and the whole port 1 data path (port_data_0: 129 precharge cells, 128
column-mux pairs and 32 sense amplifiers). Bits 0 and 1 have their four columns each, with the two read rows as
real cells, the other 126 rows as two multiplied cells (half storing 0, half 1) and both dummy rows. The port 1
replica column has real cells on the read rows and a multiplied cell for the rest. The read rows and the replica
word line carry the other 121 cells of their row as multiplied cells. clk1 has the worst r10 slew at the macro pin
(0.050, 0.085 and 0.040 ns at tt, ss and ff), the period is core_clk's 12.8 ns, and csb1 is held low.

Reads alternate between words that are all 1 and all 0: (row 5, column 0) = 1, (122, 0) = 0, (5, 0), (122, 1) = 0
and (5, 2) = 1. The first two changes keep the column, the last two switch it. dout1[0] is loaded with 3.09 fF
and dout1[1] with 18.79 fF, the lightest and heaviest dout1 nets of r10 (1.34 and 17.04 fF of wire) plus the D
pin of sdfxtp_1. The hold is taken from clk1 crossing 50% to dout1 first leaving its old rail by 10% of VDD. The
script checks that dout1 holds the expected word at each rising edge and exits 1 on a missing netlist, a failed
or timed-out simulation, a wrong word or a waveform it cannot measure. The figures below came from these runs
(the first took 7 minutes on 2 threads and exited 0, the second 0, the last two 1, as described below)::

    python3 scripts/sram_read_hold.py --build build/sram_read_hold --variants bare --threads 2
    python3 scripts/sram_read_hold.py --build build/sram_read_hold_wired --variants wired --corners tt,ff
    python3 scripts/sram_read_hold.py --build build/sram_read_hold_wired_ss --variants wired --corners ss --threads 1
    python3 scripts/sram_read_hold.py --build build/sram_read_hold_wired_ss_long --variants wired --corners ss \
        --period 25.6 --threads 1

The kit's netlist is a schematic netlist. It has no wiring and no drain junctions (area and perimeter are zero), so
every node is lighter than on silicon. Two decks were run:

- bare: the kit's netlist and the device load of the array, nothing else. Every missing capacitance slows s_en1,
  the precharge or the bit lines after clk1 rises, so this deck gives the shortest hold and is used for the bound.
- wired: bare plus estimated wiring, 1.32 / 1.00 fF a cell on bl1 / br1 and 1.69 fF a cell on wl1, from a Magic
  extraction of the kit's bit cell (couplings counted to ground, 0.15 fF of junction a cell added by estimate),
  0.17 fF/um over the macro's width on s_en1, p_en_bar1, the column selects, wl_en1 and clk_buf1, and 5.1 fF inside
  the macro on dout1.

Left out in both decks: port 0 (idle, csb0 high, its word lines grounded, although clk0 shares the core clock), the
bit lines of the other 30 bits (tied to VDD), wire resistance, supply drop and local mismatch.

Results
-------

Hold in ns from the bare deck, smallest of the two loads (the light load is the smaller everywhere):

.. list-table::
   :header-rows: 1

   * - Corner
     - 1 to 0, same column
     - 1 to 0, column switch
     - 0 to 1, same column
     - 0 to 1, column switch
     - Read, clk1 falling to dout1 rising
   * - tt_025C_1v80
     - 1.929
     - 3.125
     - 8.183
     - 8.192
     - 2.12 to 2.69
   * - ss_100C_1v60
     - 3.262
     - 4.770
     - 9.193
     - 9.206
     - 3.14 to 3.89
   * - ff_n40C_1v95
     - 1.328
     - 2.361
     - 7.727
     - 7.733
     - 1.76 to 2.10

The 1-to-0 change with the column kept is the binding case at every corner. At tt the probes show the sequence:
s_en1 falls 1.0 ns after clk1, the column-mux NMOS passes the rising bit line only up to about 1 V, so the
amplifier's dint_bar node charges slowly through the pass gate and dout1 leaves 1.8 V about 0.9 ns later. A stored
0 is not disturbed until the next read, so the 0-to-1 figures are the read itself. Switching the column made the
1-to-0 hold longer, not shorter, in this netlist.

The wired deck lengthens every figure. With the light load it gives 2.702 ns (1 to 0, same column) and a read of
4.30 to 4.87 ns at tt, and 1.887 ns and 3.53 to 3.57 ns at ff. At ss its read does not finish within the 6.4 ns
low phase: dout1[0] is still at 0.68 V of 1.60 V when clk1 next rises, and the script stops there. With the
period stretched to 25.6 ns (``--period 25.6``) the read took 7.04 to 7.81 ns and the 1-to-0 hold was 4.346 ns.
The last read of that run outlasted the script's 6 ns allowance after the falling edge, which also stopped it, so
these two figures were taken from its first three edges with the script's own measurement functions.

Check against the Liberty
-------------------------

The macro's Liberty (TT_1p8V_25C) gives clk1 falling to dout1 as 0.383 ns plus a load term, flat in input slew.
The same read at tt in the bare deck takes five times as long:

.. list-table::
   :header-rows: 1

   * - dout1 load
     - Liberty cell_rise (ns)
     - Bare deck (ns)
     - Wired deck (ns)
   * - 3.09 fF (bare), 8.19 fF (wired)
     - 0.391 / 0.419
     - 2.129
     - 4.364
   * - 18.79 fF (bare), 23.89 fF (wired)
     - 0.479 / 0.508
     - 2.690
     - 4.867

The Liberty tables are flat in slew and their output transition (0.002 to 0.016 ns) is far below the simulated
0.16 to 1.9 ns, so they look like an estimate rather than a simulation of this netlist. The hold measurement does
not rest on them, but the read timing does. Sign-off scales this Liberty by the late derate of 2.243 at ss, which
gives 0.88 to 1.19 ns for the read, against 3.14 to 3.89 ns in the bare deck and more than the 6.4 ns low phase in
the wired deck. The read's slack at ss is therefore overstated by 2.3 to 2.7 ns, and with the estimated wiring
the read misses the next rising edge at ss. This run does not settle that question, and it stays open.

Bound on a late read-capture clock
----------------------------------

A capture group may land after sram_clk by at most the hold minus the capture flop's hold minus a margin. The
flop's hold is sdfxtp_1's hold_rising on D at the worst r10 clock-pin slew of the capture flops (0.15, 0.22 and
0.12 ns) and the table's fastest D edge, which gives its largest value. The margin is a fifth of the hold and at
least 0.1 ns, because the hold rests on one weakly driven node (dint_bar behind a PMOS pass gate and an NMOS column
switch) whose local variation was not simulated.

.. list-table::
   :header-rows: 1

   * - Corner
     - dout1 hold (ns)
     - sdfxtp_1 hold (ns)
     - Margin (ns)
     - Bound (ns)
   * - tt_025C_1v80
     - 1.929
     - -0.052
     - 0.386
     - 1.596
   * - ss_100C_1v60
     - 3.262
     - -0.129
     - 0.652
     - 2.738
   * - ff_n40C_1v95
     - 1.328
     - -0.036
     - 0.266
     - 1.098

As built in r10, tbuf_rd is 0.121 ns and ref_rd 0.047 ns after sram_clk, well inside the bound at both corners.

Failing inputs
--------------

A missing netlist stops the script before any simulation::

    $ python3 scripts/sram_read_hold.py --netlist build/missing.spice --corners tt --variants bare
    sram_read_hold: build/missing.spice is missing
    exit 1

A copy of the kit's netlist in the build folder with the gate of the sense amplifier's output PMOS tied to VDD
(X1007), so that dout1 never rises, ran to the end and was refused::

    $ python3 scripts/sram_read_hold.py --build build/sram_read_hold_stuck \
          --netlist build/bad/stuck_dout.spice --corners tt --variants bare --threads 1
    sram_read_hold: tt bare: dout1[0] is -0.052031686237824115 V at clk1 rising edge 1, expected the old word's 1
    exit 1

Not checked
-----------

Local mismatch (no Monte Carlo), port 0 activity on the shared clock, supply drop and wire resistance were not
simulated. The wired deck's capacitances are estimates from one extracted bit cell and the macro's outline, not
an extraction of the macro. The first measured 1-to-0 edge follows one warm-up cycle from a forced start (uic),
because the deck found no operating point at ss. An earlier version of the deck (same-column reads only, started
from an operating point) gave 1.91 to 2.04 ns at tt on repeated edges, so the figures carry about 0.1 ns of
spread.
