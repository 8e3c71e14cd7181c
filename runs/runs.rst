Runs
====

One row for each run that decided something. Slacks are at ss_100C_1v60 with 5% OCV, ideal clocks and placement
parasitics unless the stage says otherwise. Area is the standard-cell area (buffers included, taps excluded).
Cells are placed cells without taps and fill. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - r01
     - placement
     - -1.833
     - -4.42
     - not recorded
     - -
     - -
     - not recorded
     - 52,800
     - :doc:`r01_first_placement`
   * - r02a
     - placement (density 0.60, wire-length driven)
     - -2.38
     - -237.4
     - not recorded
     - -
     - -
     - 649,400
     - 43,000
     - :doc:`r02_placement_mode`
   * - r02b
     - placement (density 0.75, timing driven)
     - -1.83
     - -1.83
     - not recorded
     - -
     - -
     - 690,800
     - 51,700
     - :doc:`r02_placement_mode`
   * - r02c
     - placement (density 0.75, wire-length driven)
     - -2.84
     - -108.8
     - not recorded
     - -
     - -
     - 643,500
     - 42,400
     - :doc:`r02_placement_mode`
   * - r03
     - placement (full setup repair)
     - +0.443
     - 0
     - not recorded
     - -
     - -
     - not recorded
     - 48,300
     - :doc:`r03_repair_and_slew`
   * - r04
     - placement (slew limit 1.5 ns, few-cell repair)
     - -1.570
     - -16.87
     - not recorded
     - -
     - -
     - not recorded
     - 36,500
     - :doc:`r03_repair_and_slew`
   * - r05
     - placement
     - +0.434
     - 0
     - +0.243
     - -
     - -
     - 502,145
     - 36,640
     - :doc:`r05_synthesis_margin`
   * - r06
     - routed, sign-off s1
     - +0.483
     - 0
     - -1.542 (shift), +0.113 (func, ff)
     - 70 edges over the reduced capacity
     - 0
     - 514,522
     - 37,876
     - :doc:`r06_first_routed`
   * - r07
     - routed (sign-off of timing, clocks, ports, antennas)
     - +0.234
     - 0
     - +0.125 (ff), +0.488 (ss, shift)
     - not recorded
     - 0 (39 antenna nets)
     - not recorded
     - not recorded
     - :doc:`r07_clock_and_ports`
