r02: placement mode and density
===============================

r01 placed with timing-driven global placement at a density of 0.60 and added about 15,000 buffers and inverters,
most of them on paths that met. Three placements were run side by side from the grid database of r01, with the r01
constraints, to separate the effect of timing-driven placement from that of density. Each ran repair_design and
legalization but no setup repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Timing driven
     - Instances
     - Buffers added
     - WNS (ns)
     - TNS (ns)
   * - r02a
     - 0.60
     - no
     - 92,545
     - 6,265
     - -2.38
     - -237.4
   * - r02b
     - 0.75
     - yes
     - 101,249
     - 15,297
     - -1.83
     - -1.83
   * - r02c
     - 0.75
     - no
     - 91,882
     - 5,576
     - -2.84
     - -108.8

The worst paths of r02a and r02c were the configuration port's input decode of r01, and r02b's was the lockup
path; both were mended in the RTL and the stitching before r03. Timing-driven placement reached its slack only by
rebuffering, so the flow places for wire length at 0.75, which keeps the logic next to the macros, and repairs
setup once after legalization.
