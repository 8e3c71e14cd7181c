r12: the project's checks on broken inputs
==========================================

Each of the project's own checks was run on a copy of its input broken on purpose, in the same way that the
Makefile runs it. The placed build came from ``make place`` at 2 threads on the frozen RTL, and every broken copy
was made from it. ``make negative`` (scripts/negative_checks.sh) repeats the whole set. It runs each check once on
the good input, which must pass, and once on each broken copy, which must fail with the expected line. It took
43 s at 2 threads and reads only the placed build (placed and floorplan DEF, placed netlist, chain report, the
placement log and reports, the SRAM LEF view) and rtl/cfg_port.sv. It is part ``negative`` of ``make ci``
(limit 300 s), after the scan shift.

The schedule report, the hand-off constraints check and the capture-bound check were broken on their own
inputs in the same way, on an earlier routed build (the flow of commit cd8b53f); their lines are in the last
section.

Results
-------

Exit status is that of the script. A check that make runs makes make exit with 2. The table shows the run after
the fixes below.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Lines printed
     - Exit
   * - Floorplan and scan (``make check``)
     - u_aln1's macro moved up by one row (2.72 um)
     - ``FAIL u_aln1.u_macro: top edge 1169.62 um is 0.8 um above a multiple of 6.9 um``,
       ``FAIL north row macros share one y``, and two halo faults
     - 1
   * - Floorplan and scan
     - u_aln1's macro turned from FS to N
     - ``FAIL u_aln1.u_macro: orientation N in the north row (planned FS)``
     - 1
   * - Floorplan and scan
     - adc_i[0] mirrored onto the east edge
     - ``FAIL adc_ports: 27 pins on the west edge, anywhere (wrong: adc_i[0])``
     - 1
   * - Floorplan and scan
     - every scan flop swapped for its plain flop (sdfxtp to dfxtp, sedfxtp to edfxtp)
     - ``FAIL scan chains: the netlist holds no scan flop``
     - 1
   * - Floorplan and scan
     - SCD of the middle flop of chain 3 moved onto the net that feeds the middle flop of chain 5
     - ``FAIL chain 3: scan_in[3] reaches scan_out[3] through 663 flops``, the same for chain 5,
       ``FAIL chains hold all 10607 scan flops (9281 traced)``
     - 1
   * - Scan shift (``make scan-shift``)
     - the same crossing in the placed netlist
     - ``chain 3: 1326 flops, 1343 bits checked, 677 mismatches``,
       ``FAIL chain 3: 677 mismatches in 1343 bits``, the other seven chains clean
     - 1
   * - Four-state run (``make fourstate``)
     - a copy of rtl/cfg_port.sv without the reset of busy_q (sts_tvalid)
     - ``cycle 5: unknown control output: ... sts_tvalid x ...`` and on,
       ``6047 core cycles, 317 samples, 0 soft-bit beats, 6046 unknown outputs``
     - 1
   * - Cell count
     - an empty netlist
     - ``cell_count: no cell instances found in .../empty.v``
     - 1
   * - Cell count
     - one nand2_1 renamed sky130_fd_sc_hd__nand2_7
     - ``cell_count: 1 masters in .../unknown_master.v are in no LEF file: sky130_fd_sc_hd__nand2_7 (1)``
     - 1
   * - Cell count
     - one nand2_1 renamed spare_nand2
     - ``cell_count: 1 masters in .../foreign_master.v are in no LEF file: spare_nand2 (1)``
     - 1
   * - Flow log
     - ``There are 3 unconstrained endpoints.`` added to check_setup.rpt
     - ``FAIL 3 unconstrained endpoints``
     - 1
   * - Flow log
     - a timer warning that a port is not found added to place.log
     - ``FAIL constraint matches nothing: [WARNING STA-0366] port 'adc_data[0]' not found.``
     - 1
   * - Flow log
     - ``[ERROR GRT-0118] Routing congestion too high. ...`` added to place.log
     - ``FAIL error in the log: [ERROR GRT-0118] Routing congestion too high. ...``
     - 1

The four good inputs and the cell count of the good netlist passed. The run ended with
``5 good inputs passed, 13 bad inputs caught`` and ``18 passed, 0 failed``.

Weaknesses found and fixed
--------------------------

The cell count read only masters whose names begin with ``sky130_``. A master that no LEF defines was counted as
logic, and a master of any other name was dropped without a word. Both netlists passed with exit 0. The script now
reads every instance and fails on a master that none of the LEF files given with ``--lef`` defines, and the stages
pass the cell LEF and the SRAM view. The stages also wrote the count through ``tee``, which returned 0 whatever the
script returned, so even an empty netlist passed the synthesis and placement stages. The count now goes to its file
and the stage fails with the script. Scan flops with an enable (sedfxtp) were not counted as registers, so the
placed count read 8,538 registers and now reads 10,619 (10,607 scan flops and 12 lockup latches).

The flow log check passed an ``[ERROR]`` line unless it named an unmatched constraint or an illegal placement. Any
such line is now a fault.

``make check`` ran the floorplan check without ``--require-scan``. A placed DEF with no scan flop printed
``NOT CHECKED scan chains: the netlist holds no scan flop yet`` and passed with 0 faults. The target now requires
the chains.

.. list-table::
   :header-rows: 1

   * - Broken input
     - Before
     - After
   * - Empty netlist, as the stages ran the count
     - exit 0
     - stage fails
   * - Master in no LEF (nand2_7)
     - exit 0, counted as logic (35,549)
     - exit 1
   * - Master of another name (spare_nand2)
     - exit 0, not counted (35,548 logic cells)
     - exit 1
   * - Error line in place.log
     - exit 0, ``flow checks: 0 faults``
     - exit 1
   * - No scan flop in the placed DEF
     - exit 0, ``floorplan checks: 0 faults``
     - exit 1

Routed checks
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Lines printed
     - Exit
   * - Schedule report (``make schedule``)
     - nco_lut's arrivals at ss moved 0.5 ns later in a copy of the build
     - ``core_clk insertion 3.852 ns at u_nco_mixer.lut_sin_mag[6]$_DFF_P_/CLK, over 3.5 ns`` and
       ``nco_lut achieved 0.564 ns, 0.564 ns from its plan of 0.0 ns``
     - 1
   * - Schedule report
     - nco_lut planned at 0.5 ns in a copy of the settings
     - ``nco_lut was built with an offset of 0.0 ns, the settings plan 0.5 ns`` and
       ``nco_lut achieved 0.064 ns, 0.436 ns from its plan of 0.5 ns``
     - 1
   * - Schedule report
     - offsets.tsv removed
     - ``skew_schedule: .../schedule/offsets.tsv is missing``
     - 2
   * - Hand-off constraints read back (``make handoff``)
     - the global derate removed from a copy of the ss constraints
     - ``setup slack 1.0233 ns, the flow's 0.3848 ns``
     - 1
   * - Hand-off constraints read back
     - the SRAM derate removed
     - ``SRAM read setup slack 3.6195 ns, the flow's 3.1493 ns``
     - 1
   * - Capture bound (``make sram-hold``)
     - a schedule setting of 1.50 ns at ff
     - ``sram_read_hold: ff: the schedule allows 1.500 ns, the measured bound is 1.098 ns``
     - 1

The SRAM deck's own failing inputs (a missing netlist, a sense amplifier that never drives dout1 high) are in
run r11.

Not checked
-----------

The outline, utilization and layer checks of the floorplan check, the drop estimate, supply and macro counts of
the flow log check, and the other control outputs of the four-state run were not broken on purpose. The
four-state run's ``+skip_core_reset`` and the scan shift's ``--break-link`` were not used, since the broken copies
above stand in for them. A stage whose cell count fails still leaves its netlist or database behind, so the next
``make`` does not run that stage again until its inputs change. The routed flow was not run.
