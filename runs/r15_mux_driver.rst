r15: a buffer beside the core_clk mux
=====================================

Run r14 missed core_clk insertion at ss by 0.035 ns (3.535 ns). Its clock path, read from the final layout with
the flow's extraction at ss (late values, 5% OCV), showed where the time went before the trunk:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.004    0.047    0.021    0.021 ^ core_clk (in)
        4    0.172    0.769    0.865    0.887 ^ u_core_clk_mux.u_mux/X (sky130_fd_sc_hd__mux2_4)
        2    0.478    0.564    0.715    1.606 v core_clk_trunk_root/Y (sky130_fd_sc_hd__clkinv_16)

The clock mux, a mux2_4 that the RTL holds at the pin, drove the inputs of the trunk's root and the three gate
feeds, four clkinv_16 at 38 fF each. It took 0.87 ns and passed 0.77 ns of slew to the root, which then took
0.72 ns into the riser. The tree script now puts one clkbuf_16 (7.5 fF input) beside the mux and moves every
load of the mux's net to it (commit 5cfb52e). Nothing else in the tree changed.

The first build ran ``make schedule`` at 8 threads in a clone whose build started from r14's clean build, so that
only the tree stage and those after it ran again. The same path in its final layout:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.004    0.047    0.022    0.022 ^ core_clk (in)
        1    0.012    0.107    0.322    0.344 ^ u_core_clk_mux.u_mux/X (sky130_fd_sc_hd__mux2_4)
        4    0.172    0.280    0.426    0.770 ^ core_clk_mux_drive/X (sky130_fd_sc_hd__clkbuf_16)
        2    0.485    0.521    0.500    1.276 v core_clk_trunk_root/Y (sky130_fd_sc_hd__clkinv_16)

The root's output arrives 0.33 ns earlier, and every sink with it.

.. list-table::
   :header-rows: 1

   * - Figure (schedule report, flow extraction)
     - r14
     - r15
   * - core_clk insertion at ss (ns)
     - 3.535
     - 3.188
   * - Base: mean of the unscheduled registers at ss (ns)
     - 3.173
     - 2.857
   * - core_clk skew outside the groups (ns)
     - 0.545
     - 0.530
   * - Clock-pin slew at tt (ns)
     - 0.137
     - 0.131
   * - Late-offset cap, 3.5 ns less base less 0.3 ns (ns)
     - 0.03
     - 0.343
   * - Setup at ss / hold at ff (ns)
     - +0.245 / +0.096
     - +0.432 / +0.097
   * - Hold cells that remain
     - 188
     - 163

Its schedule report passed with no misses. The hand-off views of this build were committed (commit 7fb1c51), and
``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of that commit (51 minutes at 8 threads). The
layout reproduced the first build: its sign-off run found the committed views equal to the rebuilt ones, and
its schedule report gave the same figures. The sign-off command ended::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        42 of 42 items passed, 268 s
   PASS  clocks       16 of 16 items passed, 499 s
   PASS  lvs          10 of 10 items passed, 1141 s
   PASS  drc          3 of 3 items passed, 2212 s
   SIGNOFF PASS angora_trd: 30 passed; not applicable: frozen, levels, faults, record

with every other check passed as well, setup +0.356 ns and hold +0.092 ns in its own extraction, and 106.8 mW.
The schedule report, the scan shift through all eight chains, the four-state run and the SRAM hold check passed.
The clone's runs/signoff.csv was not kept: with the cap at 0.343 ns the schedule was derived again (run r16), so
this layout was not released.
