r05: synthesis with a wire margin
=================================

The FIFO's head candidates (the entry at the read pointer and the one after it) are now kept nets, so the late read
enable only picks one of two values that are ready, and synthesis builds the core clock with 1.5 ns more setup
margin at high effort, since its estimate has no wires and the die is 5 mm long.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Synthesized cells
     - 36,529
     - 35,068
   * - Placed cells (logic, buffers, ties)
     - 36,500
     - 36,640
   * - core_clk WNS (ns)
     - -1.570
     - +0.434
   * - core_clk TNS (ns)
     - -16.87
     - 0
   * - Hold at ss, ideal clocks (ns)
     - not recorded
     - +0.243
   * - Standard-cell area (um2)
     - not recorded
     - 502,145

Placement now meets the specification's bar at ss with scan flops, clock gates, 5% OCV and the specification's
uncertainty, before the clock tree, and the placed cell count is within 1% of the planned 37,000. Hold is timed
here only at ss with ideal clocks; the fast corner comes with the clock tree.
