r25: release 1.1's layout timed with the measured SRAM views
============================================================

Release 1.1's routed layout (run r21's build, unchanged) was timed by sign-off with the SRAM views of this
characterization in place of the derated typical view:

.. code-block:: text

   signoff run signoff/angora_trd.toml --only timing -j 2 -D views=<folder of the three views> --out <own folder>

The views were written by ``scripts/sram_liberty.py`` from the inputs of run r23 and from the reads of run r22 as
they stood at 18:15. They are provisional in three ways, each of which makes them kinder than the finished views:

- At ss the read comes from runs with the low phase stretched to 12.8 ns (clk1 slews 0.06 and 0.12 ns; the 0.02 ns
  row took the 0.06 ns figures), since it had not resolved in 6.4 ns.
- The minimum pulse widths were not measured yet. clk1's low phase at ss took 6.45 ns, a lower bound (6.4 ns
  failed), and every other pulse width kept the kit's 0.978 ns.
- A dout1 of 0 is left by the precharge in the high phase, before clk1 falls, so the falling-read table took the
  rising read's figures, and each table was made non-decreasing in slew and load where the runs' spread broke it
  (delays by their largest neighbour, the earliest change by its smallest).

``flow/sram_paths.tcl`` (``make sram-paths``) gave each SRAM path's worst slack on the same layout with the flow's
parasitics, once with release 1.1's views and constraints and once with these.

Results
-------

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 489 s
           fail slew/func/ss_100C_1v60: 809 pins over; worst u_tbuf_a0.u_macro/dout1[20] 4.144 ns (at most 0.5), ...
           fail slew/func/tt_025C_1v80: 512 pins over; worst u_aln0.u_macro/dout1[12] 1.407 ns (at most 0.5), ...
           fail slew/func/ff_n40C_1v95: 512 pins over; worst u_tbuf_a0.u_macro/dout1[20] 1.163 ns (at most 0.5), ...
   FAIL  slack        35 of 42 items passed, 490 s
           fail setup/func/ss_100C_1v60: -6.7906 ns (at least 0), u_tbuf_b0.u_macro/dout1[29] to u_tbuf_b0.rd_data_q[29]$_DFF_P_/D; 256 of 23722 endpoints miss, by 1428 ns in all
           fail pulse_width/func/ss_100C_1v60: -0.155 ns (at least 0), u_ref1.u_macro/clk1; 8 of 10635 endpoints miss, by 1.11 ns in all
           fail setup/func/tt_025C_1v80: -1.2643 ns (at least 0), u_tbuf_b0.u_macro/dout1[29] to u_tbuf_b0.rd_data_q[29]$_DFF_P_/D; 256 of 23722 endpoints miss, by 122.7 ns in all
           fail hold/func/ff_n40C_1v95: -0.12951 ns (at least 0), u_tbuf_ctrl.wr_addr[3][4]$_DFF_P_/Q to u_tbuf_b1.u_macro/addr0[4]; 19 of 23690 endpoints miss, by 0.9342 ns in all

The shift mode misses the same hold and slew items. Worst slack of each kind of SRAM path over the eight macros
(``make sram-paths``, the flow's parasitics):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at ss, r21 views (ns)
     - Setup at ss, measured (ns)
     - Hold at ff, r21 views (ns)
     - Hold at ff, measured (ns)
   * - dout1 to rd_data_q (read)
     - +2.704
     - -6.756
     - +6.457
     - +1.743
   * - addr0 (write address)
     - +8.766
     - +9.193
     - +0.161
     - -0.109
   * - din0 (write data)
     - +7.841
     - +8.136
     - +0.265
     - +0.022
   * - csb0
     - +9.506
     - +9.942
     - +0.320
     - +0.122
   * - addr1 (read address)
     - +10.019
     - +10.221
     - +0.166
     - -0.040
   * - csb1
     - +10.134
     - +10.504
     - +0.223
     - +0.032

Every read misses at ss, all 256 dout1 bits of the eight macros, and at tt too. The read's own time, 8.9 to 10.1
ns after clk1 falls at ss, is longer than the 6.4 ns between the falling edge and the capture; a late capture or an
early SRAM clock moves the capture by about 1 ns at most (run r24), and the macro's low phase would still end
before the read resolves. The hold into the macros at ff breaks on 19 write and read addresses, since the measured
hold is about +0.28 ns where the kit gave -0.056 ns; the early SRAM trunk of r24 would give about 0.27 ns there,
and hold repair the rest. dout1's measured transition (falling, as the precharge pulls it down, 2.5 to 4.5 ns
at ss) breaks the views' default limit of 0.5 ns. With the read hold now in the view, the capture holds at ff by
1.74 ns.

What it decided
---------------

Release 1.1's layout does not time with the measured views, and the misses at ss are the macro's read itself, not
the schedule. Release 1.1 stays signed off on the derated typical view. Release 1.2 needs the read over two
cycles, which the requirements' four transform macros and 5,200-cycle transform leave no room for (plan, SRAM
clock). Not checked: the remaining sign-off groups on these views, and the finished views (with
measured pulse widths), which can only move the misses further.
