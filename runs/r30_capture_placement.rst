r30: read captures beside their SRAM
====================================

Record r29 found the worst read at tt passing three repair buffers on dout1's wire, which cost 1.27 ns there,
because the capture register stood far from its pin. This run placed each SRAM's 32 capture registers
(``rd_data_q``) beside its dout1 pins (``flow/capture_place.tcl``, after the second global placement) and judged
four arrangements against the flow as it was.

Each is a clean clone with its own build, ``make gds schedule SRAM_INPUT_CHECKS=derated THREADS=4``: the measured
SRAM views were being built again on this machine, so the flow read the derated views alone. The worst read at tt
is timed with the derated tt view, which is the kit's typical view unscaled, on the final layout with its
extracted parasitics (an ad hoc report of the read captures' setup at tt, not a project target).

- A: commit 5f60c18, the flow of record r29 (captures placed with the logic, tbuf_rd planned 0.3 ns late).
- B1: each capture at its own pin's x in one row 12 um beyond the macro edge, tbuf_rd 0.3 ns late (an
  uncommitted first form of the step).
- B2: two rows centred on the pins, tbuf_rd 0.3 ns late (uncommitted).
- C: two rows, tbuf_rd at the base (commit e6f6768).
- D: one row centred on the pins in their order, tbuf_rd at the base (commit a2097e6).

Results
-------

.. list-table:: Final layout on the derated views; schedule figures from ``make schedule``
   :header-rows: 1

   * - Figure
     - A
     - B1
     - B2
     - C
     - D
   * - Setup at ss (ns)
     - +0.674
     - +0.536
     - +0.661
     - +1.088
     - +0.899
   * - Hold at ff (ns)
     - +0.092
     - +0.095
     - +0.107
     - +0.108
     - +0.098
   * - Base, mean of the unscheduled registers at ss (ns)
     - 2.819
     - 2.931
     - 2.911
     - 2.914
     - 2.863
   * - core_clk insertion, latest sink (ns; limit 3.5)
     - 3.473
     - 3.548
     - 3.518
     - 3.239
     - 3.264
   * - Schedule report
     - meets every target
     - 2 misses
     - 2 misses
     - meets every target
     - meets every target
   * - Read wires with a repair buffer (of 256)
     - 149
     - not counted
     - 111
     - 113
     - 0
   * - Worst read capture setup at tt, derated view (ns)
     - +4.494
     - +5.267
     - +5.065
     - +5.017
     - +5.179
   * - Routed branch balance target (ns)
     - 3.039
     - 3.095
     - 3.133
     - 3.104
     - 3.056

B1 and B2 miss the same two targets: core_clk insertion (3.548 and 3.518 ns at ``u_tbuf_a0.rd_data_q``) and the
plan's late-offset cap, 3.5 ns less the base less 0.3 ns, which the higher base took below tbuf_rd's 0.3 ns
(0.269 and 0.289 ns). The capture rows join the tree's latest branch (``core_clk_trunk_node_0_1_0``, which holds
u_tbuf_a0), whose mean the tree's balance stage makes the target of every other branch; on the routed wires that
target rose from 3.039 to 3.095 and 3.133 ns, and the base with it. On that branch the late offset's clock buffer
(clkbuf_8, about 0.35 ns at ss) took the captures over the insertion limit. Without the offset (C, D) every
target is met, and the captures stay within their hold bound (tbuf_rd 0.121 ns before to 0.130 ns after its SRAM
at ss in D, against at most 2.73 ns).

In B2 and C the rows are centred on the pins, so the outer bits run up to about 113 um of wire, which exceeds
dout1's 27.6 fF limit, and repair buffers them. In D, one row in the pins' order, no wire is longer than about
50 um and none has a buffer. On the tt view D's worst read is 0.685 ns better than A's. Without the late offset
the transform buffers' captures give up about 0.3 ns of lateness; the placement gains more than that.

The router's last global route overflowed by 59 tracks on 59 gcell edges in D, none short of tracks, against
1,109 tracks on 864 edges in A, 60 of them short (adjusted capacity; ``route.log``), and detailed routing ended
with no violation in both. D's standard cells take 537,954.7 um2 (196 hold cells), against 536,751.0 um2 in A.

Measured views
--------------

Once the measured views were built again (record r31), ``make sram-paths SRAM_INPUT_CHECKS=derated THREADS=2``
timed the final layouts of A and D with them. Both flows had repaired on the derated views alone.

.. list-table:: ``make sram-paths``, func mode
   :header-rows: 1

   * - Figure
     - A
     - D
   * - Read setup at ss (ns, bits missing)
     - -6.750 (256)
     - -5.336 (256)
   * - Read setup at tt (ns, bits missing)
     - -1.373 (251)
     - -0.592 (249)
   * - Read setup at ff (ns)
     - +0.977
     - +1.495
   * - Hold into the macros at ff (ns, pins missing)
     - -0.066 (addr0, 9 pins; addr1, 2 pins)
     - -0.061 (addr0, 11 pins; addr1, 7 pins)
   * - dout1's transition at ss against 1.5 ns (ns)
     - 4.120
     - 3.563
   * - clk1 low pulse at ss / tt against 10.30 / 6.15 ns (slack, ns)
     - -3.997 / +0.185
     - -3.996 / +0.185

The placement gains 0.78 ns on the tt read and 1.41 ns on the ss read. Repaired on the derated view alone, both
layouts miss the measured hold into the macros at ff, by 0.06 to 0.07 ns on address pins, which is why the flow
of the release repairs against the measured input checks where they are stricter (``SRAM_INPUT_CHECKS=measured``).

What it decided
---------------

The captures stand in one row at their pins, and tbuf_rd has no late offset (commit a2097e6). That is the
layout of release 1.2. Its figures on the measured views come from the release run (record r31). On D, ``signoff run
signoff/angora_trd.toml --only drc,lvs -j 1`` passed DRC (3 of 3 items) and LVS (10 of 10), with the SRAMs as
the kit's black boxes. Not run here: the rest of the sign-off command on any of these layouts (a first whole run
on C was stopped during its decks, since with the SRAM characterization running the machine ran out of memory and
its routing check was ended by the kernel) and any layout at 8 threads.
