r24: an early sram_clk trunk, tried on the stand-in SRAM views
===============================================================

The plan caps a late offset at 3.5 ns less the base insertion less 0.3 ns (design review S5), which left tbuf_rd
and ref_rd at most about 0.34 ns after the base in release 1.1. More time for the reads has to come from an
early sram_clk. ``flow/clock_trunk.tcl`` now builds one when the schedule plans sram_clk below zero: the macros'
clock pins leave the taps for a trunk of their own along the channel, a clkbuf_16 beside the mux and two levels
of clkinv_16, whose four leaves drive the pins of the two macros beside them with no cell between. The SRAM
trunk is no branch of the balance step, so nothing pads it back to the base.

The trial ran the whole flow with sram_clk planned at -0.8 ns and the other groups as in release 1.1, on the
stand-in SRAM views (``SRAM_VIEWS=standin``, the kit's view scaled like release 1.1's derates), at four threads
(``make gds SRAM_VIEWS=standin THREADS=4``), and then ``signoff run signoff/angora_trd.toml --only timing`` on
it with its own output folder. Four threads place differently from the release runs' eight, so the tree is not
r21's.

.. code-block:: text

   core_clk tree: 16 SRAM clock pins on 4 taps of their own
   PASS  slack        42 of 42 items passed, 306 s
   FAIL  clocks       15 of 16 items passed, 435 s
           fail port_skew/func/ss_100C_1v60/core_clk: 0.548 ns (at most 0.5), u_cfg_port.beat_data_q[6]$_DFFE_PP_/CLK at 3.675, mean 3.127; 4 of 301 port registers over
   PASS  sdc          25 of 25 items passed, 435 s

Results
-------

Mean clock arrivals at ss, midway between early and late, from the final stage's clock_sinks.tsv:

.. list-table::
   :header-rows: 1

   * - Group
     - r21, release 1.1 (ns)
     - r24 (ns)
   * - Base (unscheduled core_clk registers), mean
     - 2.862
     - 2.998
   * - sram_clk, mean (offset)
     - 2.849 (-0.013)
     - 2.338 (-0.660)
   * - tbuf_rd, latest sink
     - 3.466
     - 3.772
   * - Base, latest sink
     - 3.186
     - 3.458

The SRAM trunk lands 0.66 ns before the base at ss (0.27 ns at ff). On the stand-in views the transform's read
into tbuf_rd gained 1.23 ns of setup slack (2.704 ns in r21, 3.936 ns here), and the worst setup and hold of the
design were +0.216 ns (ss) and +0.088 ns (ff). The base, however, landed 0.14 ns later than r21's, and two
targets broke: u_tbuf_a0's read captures reached 3.77 ns, over the 3.5 ns insertion limit, and four port
registers stood more than 0.5 ns from the mean in sign-off's port-skew check.

What it decided
---------------

The SRAM trunk gives about 0.66 ns of early offset at ss, which with the 0.3 ns late cap makes about 1 ns
between a macro's clock and its read capture. That is the most the schedule can give a read, and it moves only
the capture against the macro: it cannot lengthen the macro's own low phase, in which the read must resolve
(run r22). The trunk stays in the flow for the schedule, off while sram_clk is planned at zero. The insertion and
port-skew misses were not pursued further, because the measured read at ss (r22) needs a change that no
offset gives. Not checked: the trial at eight threads, and the trunk on the measured views.
