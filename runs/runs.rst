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
   * - r08
     - sign-off from a clean clone (fa7aebb)
     - +0.325
     - 0
     - +0.125 (ff), +0.457 (ss, shift)
     - not recorded
     - 4 (npc.2), 39 antenna nets
     - 527,163
     - 40,227
     - :doc:`r08_release_runs`
   * - r09
     - sign-off from a clean clone (9c29a34)
     - +0.307
     - 0
     - +0.122 (ff), +0.458 (ss, shift)
     - not recorded
     - 4 (npc.2)
     - 527,341
     - 40,332
     - :doc:`r08_release_runs`
   * - r10
     - sign-off from a clean clone (174fe14), then --record
     - +0.372
     - 0
     - +0.115 (ff), +0.381 (ss, shift)
     - not recorded
     - 0
     - 526,270
     - 40,135
     - :doc:`r08_release_runs`

   * - r11
     - SRAM read hold from the transistor netlist (ngspice)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r11_dout1_hold`
   * - r12
     - the project's checks on broken inputs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r12_negative_checks`
   * - r13
     - scripted clock tree, final (kept build, commit 393d9cb)
     - +0.245
     - 0
     - +0.096 (ff), +0.509 (ss)
     - 0
     - 0 (router)
     - 531,038
     - 39,958
     - :doc:`r13_clock_tree`
   * - r14
     - sign-off from a clean clone (bef1e92), then --record and --release
     - +0.409
     - 0
     - +0.093 (ff), +0.486 (ss, shift)
     - 0
     - 0
     - 531,038
     - 40,165
     - :doc:`r14_release`
   * - r15
     - sign-off from a clean clone (7fb1c51), --record: the buffer beside the core_clk mux
     - +0.356
     - 0
     - +0.092 (ff), +0.483 (ss, shift)
     - 0
     - 0
     - 530,950
     - 40,174
     - :doc:`r15_mux_driver`
   * - r16
     - clock tree to final layout, two schedule trials (flow extraction, second trial)
     - +0.106
     - 0
     - +0.100 (ff)
     - 0
     - 0
     - 531,412
     - -
     - :doc:`r16_schedule`
   * - r17
     - sign-off from a clean clone (a0f3b48), --record: failed port skew
     - +0.251
     - 0
     - +0.092 (ff), +0.468 (ss, shift)
     - 0
     - 0
     - 531,412
     - 40,175
     - :doc:`r17_release_attempt`
   * - r18
     - sign-off from a clean clone (fa22fc2), --record and --release: release 1.0
     - +0.320
     - 0
     - +0.092 (ff), +0.473 (ss, shift)
     - 0
     - 0
     - 531,505
     - 40,202
     - :doc:`r18_release`
   * - r19
     - sign-off on r18's build with two bench cases extended (7c36e92)
     - +0.320
     - 0
     - +0.092 (ff)
     - 0
     - 0
     - 531,505
     - 40,202
     - :doc:`r19_mutant_stimulus`
   * - r20
     - antenna check with the flow's SRAM LEF on r18's build (failed, 6 nets), then the antenna stage on a copy
       of it
     - +0.320
     - 0
     - +0.092 (ff)
     - 0
     - 0
     - 531,540
     - 40,210
     - :doc:`r20_sram_antennas`
   * - r21
     - sign-off from a clean clone (533da86), --record and --release: release 1.1
     - +0.320
     - 0
     - +0.092 (ff), +0.473 (ss, shift)
     - 0
     - 0
     - 531,540
     - 40,210
     - :doc:`r21_release`
   * - r22
     - characterization of the SRAM's read from its extracted layout (transistor level, ss, tt and ff)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r22_sram_characterization`
   * - r23
     - setup, hold and capacitance of the SRAM's inputs from its extracted layout, and the Liberty writer
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r23_sram_inputs`
   * - r24
     - early sram_clk trunk, whole flow on the stand-in SRAM views at four threads, sign-off timing only
     - +0.216
     - 0
     - +0.088 (ff)
     - 0
     - not run
     - not recorded
     - not recorded
     - :doc:`r24_early_sram_trunk`
   * - r25
     - r21's layout timed by sign-off with the measured SRAM views
     - -6.791
     - -1428
     - -0.130 (ff)
     - 0
     - 0
     - 531,540
     - 40,210
     - :doc:`r25_measured_views`
   * - r26
     - whole flow and sign-off with the measured SRAM views (route's setup bound set to -8 ns)
     - -6.114
     - -1285
     - +0.073 (ff)
     - not recorded
     - 0
     - not recorded
     - 40,466
     - :doc:`r26_measured_flow`
   * - r27
     - r26 repeated on a new machine with its reports read: failing endpoints, SRAM paths, slew pins
     - -6.114
     - -1285
     - +0.073 (ff)
     - 31 (adjusted capacity, all edges with free tracks)
     - 0
     - 529,752
     - 40,466
     - :doc:`r27_measured_flow_repeat`
   * - r28
     - signed off with the measured views and the setup repair after the tree sizing any cell: only the reads miss
     - -5.752
     - -1260
     - +0.082 (ff)
     - 22 (adjusted capacity, all edges with free tracks)
     - 0
     - 540,174
     - 40,531
     - :doc:`r28_late_repair`
   * - r29
     - flow to the hand-off views on the derated basis with the measured input checks (r29a); early sram_clk trial (r29b)
     - +0.633
     - 0
     - +0.090 (ff)
     - not recorded
     - not run
     - not recorded
     - not recorded
     - :doc:`r29_derated_basis`
   * - r30
     - read captures beside their SRAM, four arrangements on the derated views at 4 threads; one row with tbuf_rd at the base taken (D)
     - +0.899
     - 0
     - +0.098 (ff)
     - 59 (adjusted capacity, none short of tracks)
     - 0
     - 537,955
     - not recorded
     - :doc:`r30_capture_placement`
   * - r31
     - release 1.2: make signoff with --record and the --release run from a clean clone of 1502d4b, SIGNOFF PASS; measured views built again
     - +0.846
     - 0
     - +0.090 (ff)
     - 88 (adjusted capacity, none short of tracks)
     - 0
     - 539,117
     - 40,575
     - :doc:`r31_release`
   * - r32
     - release 1.3: every corner on its own extraction from routing on, the sync's new rules and the drop counter's synchronizer; make signoff with --record and the --release run from a clean clone of 4952613, SIGNOFF PASS, four schedule misses listed
     - +0.709
     - 0
     - +0.084 (ff)
     - 1,555 (adjusted capacity, none short of tracks)
     - 0
     - 544,232
     - 41,494
     - :doc:`r32_release`
   * - r33
     - release 1.4: the correlator's peak choice and operand limit, the satellite index's load, the split trunk root, the routed clock balance and slew repair, the frozen outline; make signoff with --record and the --release run from a clean clone of cc04370, SIGNOFF PASS, no schedule miss
     - +0.961
     - 0
     - +0.087 (ff)
     - not recorded
     - 0
     - 609,344
     - 44,109
     - :doc:`r33_release`
   * - r34
     - release 1.5: every tracked edge peak a miss, f counted through an entry, scan_en's tree in the routed slew repair, clkinv_16 leaves at macro clock pins; make signoff with --record and the --release run from a clean clone of 14c526e, SIGNOFF PASS, two schedule misses listed
     - +0.350
     - 0
     - +0.062 (ff)
     - not recorded
     - 0
     - 610,724
     - 44,976
     - :doc:`r34_release`
   * - r35
     - release 1.6: a tracked peak more than (W + 4) E below the last passed peak's M misses, detours routed again in the ECO stage with a slew repair after them; make signoff with --record and the --release run from a clean clone of 37fb143, SIGNOFF PASS, no schedule miss
     - +0.296
     - 0
     - +0.046 (ff)
     - not recorded
     - 0
     - 617,639
     - 44,838
     - :doc:`r35_release`
   * - r36
     - release 1.7: the detector's timing check and reference rule, a trunk node with more than six taps and tap copies split; make signoff from a clean clone of c7a0a07 stopped in sign-off's DRC after 27 checks passed, the schedule report's skew outside the groups 0.669 ns (missed)
     - +0.399
     - 0
     - +0.092 (ff)
     - not recorded
     - 0
     - 611,995
     - 44,716
     - :doc:`r36_release`

runs/signoff.csv holds the figures of r35 as ``signoff run --record`` wrote them; it is generated by that command.

:doc:`r12_negative_checks` records the project's own checks run on broken copies of a placed build.
