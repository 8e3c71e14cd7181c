Design review
=============

The plan was reviewed against the requirements before design work began, and again by a second reading of the
plan and requirements. Rows S9 to S18 come from a review of a clock chopper for the macros' clk1, which the plan
specified and has since dropped (plan, SRAM clock), by a reader of the requirements and the plan who had no part in
the change. Rows S19 and S20 are faults found in release 1.2 and, for S20, still in release 1.3: the ADC drop
counter across a core reset, and the acquisition and tracking rules on a clean signal, with the rules that replace
them. Rows S21 to S26 come from a review of the new peak choice of row S20, again by a reader of the requirements
and the plan who had no part in the change. Rows S27 and S28 are faults found in release 1.4, the tracking rule
through a handoff and the count f at an entry, and rows S29 to S31 come from the same kind of review of their
fixes. Row S32 is a fault found in release 1.5, the lap across a handoff that skips samples, and rows S33 to S37
come from the same kind of review of its fix, with the reviewer's own floating-point model of the plan. Rows S33
and S34 were then mended by the detector's timing check, and rows S38 to S42 come from the same kind of review
of that check. Each row gives a failing case
that the review showed, its severity, the fix now in the specification (or the reason for none), the test or run
that covers it, and where that stands. A row is closed only when its test or run exists in the project and passes,
or, for rows S10 to S17, because the chopper that they review is not built (S9).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Test or run
     - Status
   * - R1
     - serious
     - In tracking the correlator read the previous buffer's port 1 for every f below 1,024. The butterfly reads
       both banks of that buffer from f = 36 on, so about 270 reads collided, and a transform that waited took about
       5,470 cycles. With W = B + 1 a window sum also took a product from an overwritten word.
     - The correlator reads the previous buffer only while f < B + W and pushes zero products until f = 1,024.
       W is at most B - 1. Port 1 has one user in any cycle.
     - RTL assertion of one user per port 1 and cycle (tbuf_ctrl), checked in every bench run; bench run workload
       at W = B - 1 = 15 reports transform_cycles against 5,200.
     - closed: the assertion holds in all twelve runs; workload at W = 15 reports 5,182 cycles
   * - R2
     - serious
     - After reset the first 1,024 correlator reads returned never-written words (unknown in four-state
       simulation) and the moving sum stayed unknown. After a handoff the fill buffer still held the last
       transform's output, and the search found a false peak.
     - On entry to acquisition the product line and sum are cleared, and products are zero until the fill buffer
       has been written 1,024 times since entry. The search starts when the sum holds 128 real products.
     - Four-state run from reset (no unknown on the control outputs); bench run handoff with a 300-sample jump
       that must relock and release correct symbols.
     - closed: four-state run and handoff pass
   * - R3
     - serious
     - Acquisition writes circularly, so the first window's sample 0 sits at an arbitrary index r. Transforming it
       rotated carrier k by 2 pi k r / 1,024, which the pilots reported as a timing error of up to 28 samples.
     - The first window after lock is not transformed. It is the next lap's delay, read at (f + r) mod 1,024, and
       the next window is written from f = 0.
     - Bench runs acq_r0, acq_r1_p1900 and overflow_ready (case acq_r513_m1900), each checked against the
       transmitted bits and the bit-exact model's soft bits from the first released symbol.
     - closed: all three runs pass from the first released symbol, every soft bit equal to the model's
   * - R4
     - serious
     - The first symbol after lock was detected against a reference never written (unknown values reached the
       pilot errors and the PI integrators) or written by the old repeater.
     - The first transformed symbol after acquisition, or after a mode change, only loads the reference. Its soft
       bits, index and pilot errors are dropped.
     - RTL assertion that no loop integrator is unknown (four-state run); bench run handoff checks that no symbol
       leaves with a wrong index or the locked flag before the reference-loading symbol.
     - closed: the four-state run reaches lock with no unknown integrator; handoff passes
   * - R5
     - serious
     - The packer writes a word about every 9 cycles and the stream sends one a cycle. A marker that arrived after
       word 20 let the stream overtake the packer, and later beats carried old soft bits under the new index.
     - A symbol is committed at its 201st word, and the stream reads committed words only.
     - Bench run markers (marker during packing); RTL assertion in the aligner that no uncommitted word is read.
     - closed: markers passes with the assertion active
   * - R6
     - serious
     - A lost marker left its symbol waiting for ever, the buffer filled, and every later symbol was dropped.
     - A symbol leaves late when a later index arrives first, or with the overflow flag when the packer needs its
       words. Under backpressure the new symbol is dropped whole and counted.
     - Bench runs markers (stopped, skipping), backpressure and overflow_ready (six waiting symbols with sb_tready
       high).
     - closed: in overflow_ready the sixth waiting symbol releases the oldest with the overflow flag 288 samples after its last sample, and the held symbols then leave on their markers
   * - R7
     - serious
     - Resetting the satellite side alone with a toggle at 1 made the core take a marker with index 0, and a core
       reset alone replayed the last marker.
     - Four-phase request and acknowledge, index under a valid bit that the satellite reset and the acknowledge
       clear. The core takes a request only on the rising edge of the synchronized request, and loads its history
       flop from it when leaving reset.
     - Bench runs reset_sat and reset_core, with a marker in flight and in the first cycle after each reset.
     - closed: both runs pass
   * - R8
     - serious
     - With core_clk entering at the south centre, base insertion reached 3.0 to 3.8 ns at ss, and late offsets
       added after balancing went over 3.5 ns.
     - Clock root at the centroid of the sinks, base insertion budgeted at 2.5 to 3 ns, insertion checked at ss for
       every sink, offsets planned from the first placed timing.
     - Skew schedule report of the routed design.
     - closed: timed on the kit's maximum extraction at ss, core_clk insertion is 3.265 ns on the latest sink, the
       base 2.841 ns and the skew outside the groups 0.547 ns (run r33), with a root inverter for each half of
       the trunk and the branches balanced on the extracted wires at the route stage. Release 1.3 had missed it
       on that extraction (3.531 ns and 0.702 ns, run r32)
   * - R9
     - minor
     - The pilot phase is unambiguous only to 1,778 Hz between symbols, so an offset of 1,900 Hz left to that loop
       locked 0.89 of a carrier away.
     - At lock the angle of the correlator peak, unambiguous to 2,000 Hz, corrects the NCO.
     - Bench runs acq_r1_p1900 and overflow_ready (case acq_r513_m1900).
     - closed: both runs pass, and each holds FREQUENCY at lock and while tracking to the bit-exact model
   * - R10
     - minor
     - A delay cell driving a 32-flop leaf net gave 0.5 to 1.35 ns of clock slew.
     - Each late offset is a clock buffer that drives the group's registers on the leaf, fed by a delay cell
       only where that lands nearer the plan.
     - Sign-off's clock-slew check on the routed design.
     - closed: the three late groups use clkbuf_8 buffers alone (run r18); the worst clock-pin slew at tt is
       0.128 ns and sign-off's clock-slew check passes. A trial with clkbuf_4 gave 0.19 ns (run r16)
   * - R11
     - minor
     - Read-address pins are at the macro's east end and outer edge, so read addresses also cross the column gaps.
     - Read-address registers stand in the gap east of each macro; the gaps are counted at about 60 vertical
       signals a row against about 130 met2 tracks.
     - Global-route overflow map of the first placed design.
     - closed: every routed layout since r06 has no router violation, and r10, r14, r18 and r21 pass DRC; r06 is recorded with its global-route overflow against the reduced capacity
   * - S1
     - serious
     - Repeated acquisitions on noise each added up to 2 kHz to the held frequency, so the NCO could settle a whole
       carrier off while tracking stayed locked, and every soft bit was wrong.
     - At lock the peak angle is added to the whole held offset, integrator included, and the result is wrapped
       into plus or minus 2 kHz around NCO_START.
     - Bench runs acq_r1_p1900 and overflow_ready (the wrap at plus and minus 1,900 Hz), and acq_noise (two locks
       on noise, then the signal at +1,500 Hz).
     - closed: all three pass; in acq_noise the three locks equal the bit-exact model's and the signal lock reads 6,135 (carrier offset 6,144), where an RTL copy without the wrap read -10,250, a carrier off, in the run's earlier form
   * - S2
     - serious
     - A late read-capture clock relies on dout1 holding after the next rising edge of clk1, which the SRAM's
       Liberty does not describe (it times dout1 from the falling edge only), so sign-off would pass a capture that
       silicon may miss.
     - dout1's hold after clk1 rising was measured from the macro's transistor netlist: 1.33 ns at ff and 3.26 ns
       at ss. A capture group may land after sram_clk by at most 1.09 ns at ff and 2.73 ns at ss (the hold less the
       capture flop's hold and a fifth of the hold as margin).
     - Run r11 (``make sram-hold``), and the skew schedule report, which checks the bound at ss and ff.
     - closed: the routed layout's captures land within the bound at both corners (see :doc:`schedule`)
   * - S3
     - serious
     - One bit error in the unprotected symbol index (a notch on one signalling carrier) misrouted a symbol and
       blocked the symbols queued behind it until overflow.
     - An index flywheel counts symbols and is reloaded only when two consecutive received indices agree with each
       other and not with it.
     - Bench run markers and the aligner's own tests (a corrupted index must not change the released index).
     - closed: the acq_r0 case corrupts bit 10 of one symbol's index, and the symbol still leaves on its own marker with its own index
   * - S4
     - serious
     - Acquisition entered during detection left part of a symbol in the packer, and the next symbol completed it.
     - Entry to acquisition aborts the transform and detection, and the aligner returns its write pointer, word
       count and partly filled word to the last commit.
     - Bench runs acq_noise (ADC reset in traffic) and handoff (acquisition during traffic).
     - closed: acq_noise and handoff enter acquisition during traffic; every released symbol is compared with the model, exactly except after the ADC reset
   * - S5
     - serious
     - With a base insertion of 2.7 ns, a late offset of 1.5 ns breaks the 3.5 ns insertion limit wherever the
       group is tapped, so the largest late offset that can be planned is far below 2.5 ns.
     - Late offsets are capped at 3.5 ns minus the base insertion minus 0.3 ns; more time comes from early groups
       taken from trunk taps nearer the root.
     - Skew schedule report of the routed design.
     - closed: on the kit's maximum extraction at ss the base is 2.841 ns, so the cap is 0.359 ns, and ref_rd and
       farrow_coef, planned at 0.2 ns, stand under it (run r33; release 1.3's base of 3.118 ns left 0.082 ns).
       Port registers stay at the base, inside sign-off's port-skew limit (run r17 failed it with one late chain
       head)
   * - S6
     - minor
     - A third clock gate, on the correlator's delay line, was added after the plan. A gated branch that the tree
       does not balance with the free clock would move the sum's input stage against the line, and scan would
       need a lockup between the trees.
     - The gate's enable is the product strobe, a register on the free clock, so the line takes the same samples
       as enables would. The clock tree balances the gated branches with the free ones, scan stitching puts a lockup latch wherever a
       chain changes tree, and the bench checks the sums through every acquisition.
     - Every bench run (acquisition and tracking through the line); the clock report of the routed design for
       the branch's skew.
     - closed: the bench passes through every acquisition, and with the delay line in its region each gate's
       branch is balanced with the rest of the scripted tree (runs r13 and r18)
   * - S7
     - serious
     - The transistor netlist of the SRAM (run r11) reads dout1 3.1 to 3.9 ns after the falling edge of clk1 at ss
       without wiring, where the Liberty, derated by 2.243, gives about 0.9 to 1.2 ns. The read path's slack at ss
       is then 2.3 to 2.7 ns smaller than sign-off shows, and with estimated wiring the deck's read misses the next
       rising edge at ss.
     - Views measured from the macro's extracted layout are the analysis of record, and every release lists
       their misses, while sign-off stays on the requirements' derated typical view (plan, SRAM timing views).
       Those runs show that at ss a read does not resolve inside the macro's own 6.4 ns low phase, since the sense
       enable drops when clk1 rises and dout1 has no latch. A later capture cannot help: release 1.1 scheduled the
       captures 0.3 and 0.2 ns late, and a capture one cycle later would find dout1 gone, because a stored 1
       decays in the next high phase (run r11). A chopper that shortens the macro's high phase was specified and
       reviewed in rows S9 to S18 and is not built, because the macro needs a 10.30 ns low phase and a 4.8 ns
       high phase at ss (run r22, S9). One read per macro per cycle is not possible at ss, and at half the read
       rate the four transform macros cannot carry the transform in 5,200 cycles. The options and their costs
       are in the plan (SRAM clock).
     - Runs r22 and r23 (the measured views), r24 (an early sram_clk trunk, which moves the capture only), r25
       (release 1.1's layout timed with the measured views), r26, r27 and r28 (the block built and signed off
       with them; in r28 only the reads miss), r29 and r30 (the early trunk again, and the read captures beside
       their SRAM), r31, whose ``make signoff`` runs ``make sram-paths`` on release 1.2's final layout, and r32, which
       does the same on release 1.3's, each corner on its own extraction.
     - open: at ss the read of a stored 1 had not resolved when clk1 rose after 6.4 ns, and takes 9.2 to 10.1
       ns with a longer low phase (r22). Release 1.3 is signed off on the derated typical view; on the measured
       views its layout misses the read at ss by 5.405 ns (256 bits) and at tt by 0.623 ns (256 bits), clk1's
       low pulse at ss by 4.099 ns and dout1's transition at ss (3.681 ns against 1.5 ns), and meets every other
       path, hold into the macros included (+0.102 ns at ff), and clk1's low pulse at tt by 0.118 ns (r32). The
       read at ss waits for a decision of the chip team
   * - S8
     - serious
     - Sign-off read the kit's SRAM LEF, which states no antenna gate area, so its antenna check judged nothing at
       the macros' input pins. Read with the flow's copy of that LEF (0.06 um2 for each input pin), the layout of
       release 1.0 (run r18) breaks the met4 side-area ratio on six write-data nets, 466.53 to 3671.73 against 400.
       The router's own check counts the driver's diffusion at such a pin and passed all six.
     - Sign-off names the flow's SRAM LEF. An antenna stage after the ECO checks the routed layout as sign-off reads
       it, puts a buffer beside each macro pin over a ratio, and fails unless the layout is then clean (plan, SRAM
       antenna view).
     - Run r20: sign-off's check failing on r18's layout, the stage's trial, and the stage's own check failing on
       r18's routed DEF. Run r21: the stage found and fixed six pins, and sign-off's antenna check passed.
     - closed: sign-off's antenna check passes in run r21. The gate area is the flow's assumption, not a figure
       from the kit (integration notes, Not checked)
   * - S9
     - serious
     - With N = 4 the chopped high phase is 1.2 ns at ff and 3.04 ns at ss, shorter than the precharge reaching
       the sense amplifier after clk1 rises (1.33 and 3.26 ns, run r11). With the minimum low pulse at ss between
       6.9 and 9.5 ns (the measured tt bracket scaled by r11's ss/tt ratio), the plan's 20% margins allow N of 5
       at most and a minimum high pulse at ff of 1.25 ns at most, so no N may meet both.
     - The minimum high and low pulses are to be measured with the chopped clock itself at each corner, and N
       chosen from those runs. The change works only where L + 2.53 H stays below 10.67 ns; otherwise it does not
       close the read (plan, SRAM clock).
     - Run r22: with the low phase stretched to 12.8 ns the read at ss takes 9.2 to 10.1 ns, so L alone is about
       10 ns and no N meets the rule. Characterization with the chopped clock was not run.
     - open: the failing case holds, so the chopper is not built (plan, SRAM clock), and the read at ss stays
       open under S7
   * - S10
     - serious
     - One AND gate driving both clk0 and clk1 spans about 437 um of wire, breaks the 250 um leaf rule and adds
       about 0.35 ns at ss, outside sram_clk's 0.3 ns tolerance and above the late cap, and costs 0.10 to 0.14 ns
       of the 0.17 ns hold into the macro at ff. The generated clock's latency as planned left that delay out.
     - Only clk1 is chopped, by a chopper beside the pin on a leaf of its own. Its AND arc counts in the latency,
       and sram_clk is planned again on the SRAM trunk.
     - None, since the chopper is not built.
     - closed: not built, since S9 shows that the chopper cannot close the read at ss (plan, SRAM clock)
   * - S11
     - serious
     - A falling edge taken as a constant from Liberty into a light load leaves out OCV, the inverter, the AND
       gate's arc and the wiring: the pulse-width check would judge 1.2 ns at ff where the early value is about
       1.14 ns, and the read would be timed from 3.04 ns at ss where the late value is about 3.19 ns.
     - The shift is taken for each corner from a timing run of the routed chain, early for the high phase and
       late for the read.
     - None, since the chopper is not built.
     - closed: not built, since S9 shows that the chopper cannot close the read at ss (plan, SRAM clock)
   * - S12
     - minor
     - Replacing the SRAM derates by the chain's delay would leave CI's flow timing reads with the kit's 0.38 to
       0.53 ns.
     - CI's flow keeps the kit's view scaled by release 1.1's derates.
     - None, since the chopper is not built.
     - closed: not built, since S9 shows that the chopper cannot close the read at ss (plan, SRAM clock); CI's
       flow reads the derated view (``SRAM_VIEWS=derated``, ``SRAM_INPUT_CHECKS=derated``)
   * - S13
     - minor
     - The balance step on the routed wires changes delay cells among the clkdlybuf4 family, so it could resize the
       chain and change h.
     - The chain is kept by name, set don't-touch and left out of the balance.
     - None, since the chopper is not built.
     - closed: not built, since S9 shows that the chopper cannot close the read at ss (plan, SRAM clock)
   * - S14
     - minor
     - The shift mode times scan_clk only, so a generated clock with core_clk as master matches nothing there, and
       scan_clk would reach clk1 through both AND inputs with opposite senses.
     - The shift constraints define the chopped clock from scan_clk.
     - None, since the chopper is not built.
     - closed: not built, since S9 shows that the chopper cannot close the read at ss (plan, SRAM clock)
   * - S15
     - minor
     - Logically the chopper is clk AND NOT clk, which is 0: a netlist with clk1 tied low would still prove
       equivalent, and a netlist run without delays gives a pulse of no width.
     - The chopper is a black box on both sides of the equivalence check, a script checks its cell list, and the
       netlist runs with back-annotated delays.
     - None, since the chopper is not built.
     - closed: not built, since S9 shows that the chopper cannot close the read at ss (plan, SRAM clock)
   * - S16
     - minor
     - The RTL is frozen, so new cells in the wrapper break the freeze rule unless made as an ECO.
     - The change is an ECO: a patch in eco/ applied to a copy, a script on the routed database, and a sign-off
       configuration of its own with a [frozen] table.
     - None, since the chopper is not built.
     - closed: not built, since S9 shows that the chopper cannot close the read at ss (plan, SRAM clock)
   * - S17
     - minor
     - tbuf_rd and ref_rd were planned late for the half-period read, which the change lengthens by about 3 ns at
       ss; they would buy nothing and still cost hold.
     - The schedule is derived again once the read has its longer window.
     - None, since the chopper is not built.
     - closed: not built, since S9 shows that the chopper cannot close the read at ss (plan, SRAM clock)
   * - S18
     - minor
     - The ss read-capture bound of 2.73 ns does not follow the ff bound's method: (3.26 + 0.129) x 0.8 gives
       2.71 ns.
     - No fix: the plan's margin is a fifth of the hold itself, so the bound is 3.262 + 0.129 - 0.652 = 2.739 ns,
       rounded down to 2.73, and the ff bound is 1.328 + 0.036 - 0.266 = 1.098, rounded down to 1.09. The ff bound
       binds in any case.
     - Run r11.
     - closed: both bounds follow the stated method
   * - S19
     - serious
     - An adc_clk cycle in which the ADC input register holds a sample and the FIFO is not full, with core_rst_n
       falling within the setup and hold window of the edge that ends it. The core reset cleared write_ready,
       wr_bin and the read pointer's synchronizers at once, and they fed the enable of drop_bin and drop_gray,
       which only the ADC reset clears. Each counter flop could resolve the enable on its own, so drop_bin took
       part of an increment (0x7F to 0xFF or 0x00 in place of 0x80), drop_gray disagreed with it, and the ADC
       field of DROPS stayed wrong until an ADC reset. The same family held in release 1.3 at sat_if's index_q,
       which keeps its value through a sat_clk reset: its load read only registers that the reset clears, so
       their clearing at the reset's edge could open it while a second marker was sampled and change a pending
       index.
     - The drop decision passes a trd_sync on adc_clk that only the ADC reset clears, and the counter takes its
       enable from it, so a sample at the reset edge is counted once or not at all. Samples that meet the held
       write side are still dropped and counted. index_q's load waits for req_hold_q, which no reset clears.
     - Reset-domain crossing check (``make reset-crossings``, in CI, and in ``make negative`` on a copy whose
       counter takes the drop decision straight from the write side, as release 1.2's did, and on a copy of
       release 1.3's sat_if.sv); bench run reset_core with six core resets whose edges fall 0.3 ns from a
       sample's edges.
     - closed: the check finds 8 crossings, 7 into synchronizers and the FIFO words listed, and fails release
       1.2 on drop_bin and drop_gray. DROPS rises by 4, 3, 4, 5, 3 and 3 over the six resets, as the bench counts.
       A simulation without delays cannot show the metastable capture, so release 1.2 passes the run too. The
       check's kept registers fail release 1.3's sat_if.sv on index_q and pass this one
   * - S20
     - serious
     - On a clean signal the receiver locked late and then missed. Acquisition kept the largest metric of 1,152
       positions from wherever the search started, so a search that started 9 samples after a symbol's end kept
       that peak's falling side when the next peak was lower, and one that ended just before a peak kept its
       rising side. Tracking missed on every peak on a window edge, although the largest ``|S|`` of a clean lap
       lies several samples from the end in a quarter of laps, because each step of the sum adds or removes one
       sample's energy: over 80,000 clean laps through the correlator's integer arithmetic it lay on the end in
       35%, 2 or more samples off in 27%, 4 or more in 7.7%, and up to 23. Release 1.2 locked clean_b16_w8 9
       samples late and released 5 of 41 symbols low in clean_b29_w3 (B = 29, W = 3). With the rules of release
       1.3 (decided peaks searched 128 positions on each side, the edge rule), the lock was still the largest
       metric of one search: the present clean_b16_w8, whose deciding search has its largest metric 7 samples
       before the end, locks there on that release's cp_sync, misses once and releases a symbol with the locked
       flag low.
     - The search keeps the position of the largest M = ``|S|`` - P, where P is the mean power of the two
       windows, which is largest exactly at a symbol's end on a clean signal (plan, Correlator). A decided peak
       still has 128 searched positions on each side, a tracked peak on an edge of the window misses (row S27),
       and TRACK holds W at 5 or more and B at 6 or more (plan, Acquisition and lock).
     - Bench runs markers (clean_b16_w8) and backpressure (clean_b29_w3), each with one lock within 1 sample of
       a symbol's end, no symbol with the locked flag low, nothing lost and 40 tracked symbols, then in
       both cases a slip out of the window that must lose lock (row S27). Bench run acq_noise,
       whose signal search reaches 1,152 positions 17 samples before a peak and must follow it over its top.
       tests/test_model.py on both clean cases (every tracked peak within a sample of B - 1) and on the limits
       of TRACK.
     - closed: the runs pass. markers fails on the cp_sync of release 1.3 (lock 7 samples early, 810 checks),
       and markers, backpressure and acq_noise fail on that of release 1.2. Over the same 80,000 clean laps M
       was largest on the symbol's end in 99.96% and one sample early in the rest. In 200 clean 46-symbol runs of the
       bit-exact model at the reset configuration and 200 at W = 5, all without carrier offset, every lock fell on
       the end, and no tracked peak missed (at some offsets the lock lands up to 2 samples early, row S23).
   * - S21
     - moderate
     - Between full-scale samples the cubic interpolator overshoots by up to a quarter: rails of (-A, A, A, -A)
       with A = 16,376 at mu = 1/2 give 20,470, whose operand of 5,118 squares to 51,180 after the shift and
       wraps the 16-bit product negative. At a symbol's end that takes 65,536 out of S but not out of P. With
       the ADC at an rms of 2,048 per component a floating model of the plan put M within 8 samples of the end
       in 96.0% of symbols (worst 45), against 100% without the wrap. The plan's claim that every sample stays
       below a magnitude of 23,170 did not hold after the interpolator.
     - The correlator holds each rounded operand within 2^(MULT_W - 2) - 1 (4,095), so every product fits. The
       plan's number formats state the overshoot, which the transform takes since a butterfly's outputs never
       exceed the largest magnitude of its inputs.
     - tests/test_model.py (the worst overshoot, with and without the limit). In the acq_r513_m1900 case two
       samples near the end of symbol 0 hold full-scale negative I and Q (inputs 1,340 and 1,360), with their
       copies in the prefix turned by the carrier offset, so the lock's sums take both rails at the limit and
       bench run overflow_ready compares the limit with the model through the lock's PEAK metric, which it holds
       exactly.
     - closed: the test and the run pass. Sign-off's mutant 21, which changes the current sample's held negative
       I and had survived on the earlier cases, fails overflow_ready.
   * - S22
     - minor
     - The plan said that ``|S|`` never exceeds P. That holds for the exact magnitude, but the approximation that
       M uses reads up to 0.78% high (at 29.7 degrees), so M at a clean symbol's end is positive by up to 0.78%
       of P. A build that takes M as unsigned, or clamps it at zero, would break at the true peak.
     - The plan states that M is signed and may exceed zero by up to 0.8% of P. The RTL forms it in 25 signed
       bits.
     - Bench runs on every case, whose locks and tracked peaks must equal the model's.
     - closed: the runs pass
   * - S23
     - minor
     - At carrier offsets where the angle of S sits near a corner of the magnitude approximation (14 or 45
       degrees, near 156, 500 and 844 Hz), a clean lock lands 1 or 2 samples before the symbol's end, against
       the plan's "exactly at a symbol's last sample". Tracked peaks, taken after the lock angle has been
       removed, lie on the end, so they then sit up to 2 samples from the window's centre for the whole lock.
     - No change to the RTL: with W at 5 or more the offset leaves at least 3 samples to either edge. The plan
       states the bound. A vectoring CORDIC for M's magnitude would remove it at the cost of a pipeline stage.
     - tests/test_model.py at 0, 156, 500 and 844 Hz (within 2 samples early, and on the end at 0 Hz).
     - closed: the test passes
   * - S24
     - moderate
     - A second path that arrives later and stronger moves the lock to that path's symbol end, so the transform
       takes samples of the first path's next symbol: with a path 60 samples later at 1.1 times the first at
       25 dB, the window ends more than B = 16 samples past the first path's end in 86% of acquisitions (81% with
       the old metric). If the later path grows stronger after lock, the new rule loses lock more often (55
       losses in 4,000 laps at 1.5 times, against 4 to 11 with the old metric), and acquisition then finds the
       later path.
     - No change: a prefix correlator finds the strongest path's timing under either metric, and the case lies
       outside the channels that the requirements state. B can be raised with TRACK: B of about 64 keeps both
       lock positions free of the next symbol for paths up to 64 samples apart.
     - None in the project; the figures come from the review's own model of the plan.
     - open: no test
   * - S25
     - moderate
     - The plan's floorplan and clock sections still counted the 128-deep line at 4,096 flops on eight gates of
       512. With the power lane it holds 6,144, each gate drives 768, and synthesis gives about 3,000 more cells.
     - The plan's floorplan, clock and area figures are those of the new line (plan, Correlator, Floorplan).
     - The flow's cell count and the sign-off size check; the schedule report's branch figures.
     - closed: synthesis gives 38,825 cells (12,888 registers) and sign-off's size check passes, and the eight
       gate branches of 769 sinks each are balanced with the rest of the tree (run r33)
   * - S26
     - moderate
     - After a handoff jump out of the window with a low LOCK_THRESHOLD, the receiver keeps lock on the data
       around the old position for many laps, and the laps that pass feed the pilot loops. In the bit-exact
       model with the edge rule of row S27, at 25 dB and handoffs of +300 and -300 samples (model runs outside
       the project), loss of lock took 6 to 211 laps at 16 (1/16 of 128 E, 16 runs), of which up to 132
       passed, 4 to 19 laps at 32, and exactly LOSS_COUNT (4) at 48 in every one of 14 runs. Under the earlier
       edge rule the review's own model of the plan gave 360 to 490 laps at 16. The review of row S27 found the
       same for slips of 150 to 576 samples, which leave no slope of the peak in the window: there the kept peak
       lies inside the window in 61 to 78% of laps, with a metric of at most 94/256 of 128 E, and passes 32 in
       18 to 25% of laps and 48 in 4 to 5.5%, each pass releasing a locked symbol from a window that holds no
       symbol end.
     - The floor of row S32: a window that holds no symbol end has M far more than (W + 4) E below the last
       passed peak's, so it misses at any threshold. In the bit-exact model, after handoffs of +300 and -300
       samples at 25 dB, lock was lost after exactly LOSS_COUNT laps with no lap passing, in each of 64 runs at
       thresholds of 8, 16, 32 and 48 (model runs outside the project).
     - tests/test_model.py: handoffs of +300 and -300 samples at 25 dB and LOCK_THRESHOLD 16 must lose lock
       after exactly LOSS_COUNT misses, with no lap passing from the first miss. Bench run handoff, at the reset
       value, misses every lap after its 300-sample jump.
     - closed: the test passes, and fails on the tracking rule of release 1.5
   * - S27
     - serious
     - After a repeater handoff that moves the symbol's end out of the tracking window, a tracked peak on an edge
       missed only as the third in a row on that edge, and a peak on the opposite edge started the count again.
       In clean_b16_w8 at the reset configuration, a handoff of -23 samples placed 20 samples after symbol 43
       ends (after that lap's search) puts the next end at f = -8, 15 samples below the window. On release 1.4
       symbol 44 left with the locked flag high and 744 wrong bits, the loops learned from its pilot errors
       (DRIFT went from 0 to -931), and no lock followed within the case. The requirements' Sync paragraph asks
       that the loops hold through a handoff.
     - Every tracked peak on an edge of the window is a miss (plan, Acquisition and lock), so the loops hold from
       the first lap whose peak the slip moves onto an edge, and its symbol leaves with the locked flag low. On a
       clean signal the tracked peaks lie within 2 samples of B - 1 (rows S20 and S23), at least 3 samples from
       an edge with W at 5 or more.
     - Bench run markers (clean_b16_w8 with the handoff) holds FREQUENCY and DRIFT from the last locked symbol
       before the jump to the next lock, and needs one lock before and one after, 40 tracked symbols and no
       locked-low symbol before the jump. backpressure does the same for the -20-sample slip of clean_b29_w3 at
       W = 5. tests/test_model.py: every tracked peak from the lap across each jump misses, the loops hold in
       both models, and the float model's lock after the slip lies within 40 LSB of the offset.
     - closed: the runs pass. markers (1,217 checks) and backpressure (808) fail on the cp_sync of release 1.4.
       In 400 clean 46-symbol runs of the bit-exact model with the new rule (200 at the reset configuration and
       200 at W = 5 with B from 8 to 40, half of each at a carrier offset within 1,900 Hz; model runs outside
       the project) each locked once, every tracked peak passed and no symbol left with the locked flag low
   * - S28
     - minor
     - The count f lost a sample when an entry to acquisition fell in the core cycle of a sample's strobe, since
       tbuf_ctrl took no sample in that cycle, against the plan's rule that f keeps counting through an entry.
       Every later position, and the PEAK register, read one short.
     - tbuf_ctrl counts each sample in f unless ENABLE is low, and only the buffers and the sum drop the sample
       of the entry cycle (plan, Acquisition and lock).
     - Bench run acq_noise, whose third acquire command is taken so that its entry meets a sample's strobe. The
       signal lock after it must report the model's position.
     - closed: the run passes, and fails on the tbuf_ctrl of release 1.4 (position 16 against 17)
   * - S29
     - moderate
     - An echo that arrives more than W samples after the first path moves the tracked peak onto an edge, which
       now misses. With a second path of equal power 12 samples late at 25 dB and B = 16, W = 8, the review's
       floating-point model of the plan missed 14.6% of laps and lost lock 60 times in 80,000 laps (0.65% and 7
       under the earlier edge rule), and at W = 5 an equal echo 5 samples late missed 11.6%. The windows were
       free of the next symbol in every case, so those symbols leave with the locked flag low although their
       soft bits are good. The bit-exact model missed 9 of 29 laps with the 12-sample echo.
     - No change to the rule: a peak on an edge cannot tell an echo from a slip out of the window, and row S27
       needs the symbol flagged and the loops held from the first such lap. Counting it toward loss of lock only
       as the third on one edge would cut the losses but not the flagged symbols, and peaks that alternate
       between the edges would again hold off loss of lock. The plan and the interface state that W must exceed
       the longest echo delay to be tracked, which TRACK allows up to 63 samples with B = 64.
     - tests/test_model.py: equal-power echoes of 6 samples at W = 8 and 4 samples at W = 5, 25 dB, 30 symbols,
       where every tracked peak must pass and lie off the edges. With the echo at 12 samples and W = 8 the test
       fails.
     - closed for echoes within W: the test passes. Longer echoes flag their symbols as stated
   * - S30
     - minor
     - The plan's new tracking paragraph said that the loops hold until the next lock, while its pilot-loop
       section holds them only for symbols whose tracked peak missed. With the isolated edge peaks of row S29 the
       first reading would freeze the loops from one miss to the next loss of lock.
     - The plan says that the loops skip a symbol whose peak missed, and that after a slip every later lap misses,
       so they hold until the next lock. The RTL learns from each symbol whose locked flag is high.
     - Bench run handoff, in whose case the first 112 samples of symbol 14's prefix hold noise alone, so that
       its tracked peak alone misses while its window keeps the symbol. The loops' words must equal the model's
       from the next symbol on. The markers and backpressure runs hold the loops through a slip.
     - closed: the runs pass. A copy of the RTL whose loops freeze from a miss until the next lock fails
       handoff (60 checks)
   * - S31
     - minor
     - The plan had f both held (ENABLE low) and counted (a sample in the cycle of an entry pulse) when an
       acquire command, a TRACK write or an ADC-side reset arrives while ENABLE is low and meets a strobe.
     - ENABLE low takes precedence: f holds whatever entries arrive (plan, Acquisition and lock), as count_hold
       in the RTL already does.
     - Bench run packets sends its FIFO burst with ENABLE low, and its first lock must leave the burst out of f.
     - closed: the run passes, and a copy of tbuf_ctrl that counts every strobe fails it (position 685 against
       651)
   * - S32
     - serious
     - A handoff that skips samples puts the sums of the lap across the jump astride it. Every sum of that window
       loses the products whose older sample lies before the jump or whose newer one lies past the shifted
       symbol end, so M is flat over the window and its largest value lies on an edge only now and then. On
       release 1.5, in clean_b16_w8 at the reset configuration with a skip of 29 samples 20 samples after symbol
       43 ends, the lap across the jump peaks 6 samples below B - 1 and passes: symbol 44 leaves locked with 720
       wrong bits, FREQUENCY goes to 0xfffb57 and DRIFT to 0x0046e. In the bit-exact model the lap across the jump
       passed in 41 of 100 skips of W + 12 to W + 50 samples placed W + 3 to W + 40 samples after a symbol's end
       at the reset configuration, 41 of 100 at W = 5 and 32 of 100 at B 14 to 40 and W 5 to 12, and in none of
       the 300 handoffs to a longer path.
     - A tracked peak whose M lies more than (W + 4) E below the M of the last peak that passed misses (plan,
       Acquisition and lock). An equal-power echo less than W samples late lowers M by about W / 2 E at most,
       and the floor follows the M of the passed peaks, so stationary noise does not make peaks miss. With the
       rule none of the 600 handoffs above passed a lap between the jump and the new lock.
     - Bench run markers (clean_b16_w8, skip of 29 samples) and backpressure (clean_b29_w3 at W = 5, skip of 35
       samples 20 samples after symbol 43 ends), in both of which the lap across the jump peaks inside the
       window, hold FREQUENCY and DRIFT from the last locked symbol before the jump to the next lock.
       tests/test_model.py: 16 handoffs of W + 12 to W + 50 samples either way 20 samples after a symbol's end,
       at W = 8 and W = 5, must hold the loops and release no locked symbol until the next lock, and at least
       three of each set must have the lap across the jump peak inside the window.
     - closed: the runs and tests pass. On the cp_sync of release 1.5 markers fails 1,217 checks and
       backpressure 876 (symbol 44 locked with 732 wrong bits), and the model test fails on the old rule
   * - S33
     - moderate
     - A slip just out of the window, placed within a few samples of a symbol's end, is not caught. With a skip
       of W + 1 to about 2W + 4 samples, M of the lap across the jump drops by about (a + d) E, but the largest
       of a flat, random stretch lies 4 to 7 E above that mean. In the review's model at the reset configuration
       and 25 dB the lap across the jump passed in 70 to 77% of runs for skips of 9 and 12 samples placed 4
       samples before to 2 samples after a symbol's end, in 20% for 16 samples at the end, and never for 20
       samples from the end on. At W = 63 with B = 64 a skip of 64 samples passed in 60 to 77%. Over uniformly
       placed jumps that is 0.35 to 0.75% of skips of 9 to 16 samples at W = 8. One such symbol had 74% of its
       data carriers wrong, and the loops learned from it.
     - The detector's timing check (plan, Detection): the symbol detected in the lap across the jump lies d
       samples away from its reference, so its pilot pairs turn by 288 angle units a sample, and a symbol beyond
       1,296 (4.5 samples) leaves with the locked flag low and the loops skip it. The lap itself may still pass,
       since no floor separates it from an equal-power echo within W (the review's model: M of these laps between
       -4.4 and -11.5 E, echoes down to -5.3 E, the bit-exact model -6.8 E), and the laps after it miss on the
       new timing. A skip of 53 to 61 samples turns the pilot pairs by less than the limit (1,024 / 18 samples is
       their alias), and at W of about 32 or more its lap passes the floor: in the bit-exact model, over W = 24 to
       60 in steps of 4 and skips of 50 to 64 samples placed 4 and 1 samples before and 2 after a symbol's end,
       skips of 53 to 61 samples left one symbol locked with about 800 wrong bits from W = 32 on (2 of 45 runs at
       W = 32, 30 of 45 at W = 56), and none at W = 24 or 28.
     - tests/test_model.py: 16 clean handoffs of W + 1 to 2W + 4 samples, 4 samples before to 2 samples after a
       symbol's end, either way, at B and W of 16 and 8 (the reset configuration), 8 and 5, 24 and 11, 20 and 11,
       30 and 12, 14 and 7, must hold FREQUENCY and DRIFT from the last symbol whose transform window lies before
       the jump until the next lock, and leave no symbol with a wrong decision locked in between; 9 of them fail
       on release 1.6. Bench run markers: clean_b16_w8's second jump, 13 samples shorter from the last sample of
       symbol 53, whose lap passes; on release 1.6 the run fails 842 checks (loops moved, symbol 54 locked with
       715 wrong bits).
     - closed for skips up to 52 samples and W up to 28; open for skips of 53 to 61 samples at W of about 32 or
       more, with no test
   * - S34
     - moderate
     - A handoff within the window (a skip or delay of 1 to W - 1 samples) releases the symbol detected across it
       with the locked flag high, detected against a reference at the old timing, and the loops learn from it. In
       the review's model at 25 dB, with the jump within about 5 samples of a symbol's end, the lap across it
       passed in every run, with 70% of data carriers wrong at a skip of 1 sample and 85% at 2; with the jump
       later in the symbol the next lap passes and its symbol is detected against the one that held the jump
       (39% wrong at 2 samples, 66% at 4). Release 1.5 does the same.
     - The detector's timing check of row S33 holds the symbol detected across a jump of 5 samples or more: it
       leaves unlocked and the loops skip it, while tracking goes on, since the window still holds the symbol's
       end; a jump inside a transform window is covered by the reference rule of row S38. A jump of 1 to 4
       samples turns the pilot pairs by at most 1,152, inside the limit, which noise at 3 dB reaches (1,067 in the
       bit-exact model), so such a symbol still leaves locked with most of its decisions wrong, and the loops take
       its timing error; in noise a jump of 5 or 6 samples escapes now and then (row S39).
     - tests/test_model.py: 10 clean jumps of 5 to 10 samples either way at W = 12, at a symbol's end or inside the
       next symbol's transform window, must be tracked without loss of lock, leave the first symbol after the jump
       unlocked and no symbol locked with a wrong decision (all 10 fail on release 1.6); none for jumps of 1 to 4
       samples.
     - closed for clean jumps of 5 samples or more; open for jumps of 1 to 4 samples, with no test, and in noise
       (row S39)
   * - S35
     - moderate
     - After a slip of W + 1 to W + 8 samples out of the window, noise can put the largest M of a later lap one or
       two samples inside the edge, where the floor does not catch it, since M drops by only about the distance
       to the end times E. Each such pass starts the miss count again. In the review's model, jumps placed 60
       samples after a symbol's end gave at least one such pass in 8 to 36% of slips at 10 dB, 0 to 20% at 15 dB
       and 0 to 4% at 25 dB at the reset configuration. Loss of lock came up to 15 laps late, and in one run at
       10 dB never came within it.
     - No change. The plan states that such slips are not caught every time. The review proposes the
       confirmation of row S33 and clearing the miss count only after two passes in a row.
     - None in the project.
     - open: no change, no test
   * - S36
     - minor
     - The floor costs a lap on some changes of the signal. In the review's model a step of the input level by
       4.5 dB or more gave one miss in 7 to 10 of 10 runs (3 dB gave none), an echo that appears at once gave one
       miss and no loss, and flat Rayleigh fading at 25 dB raised the misses from 4.1 to 5.9% at 200 Hz Doppler
       and from 7.8 to 13% at 300 Hz. At 2 to 4 dB the floor alone made 1.6 to 6.5% of laps miss at W = 5. In
       the bit-exact model at 3 dB, 53 of 304 laps missed at W = 5 against 21 on release 1.5, and 11 against 10
       at W = 8; at 5 dB 5 against 2 and 1 against 1, and none at 8 dB or above either way.
     - No change: the plan states the cost.
     - None in the project; the figures come from model runs outside it.
     - open: stated, no test
   * - S37
     - minor
     - The plan's first text of the rule said that M is flat over the whole window after a skip, which holds only
       for jumps more than W samples after a symbol's end, and that an echo that appears at once makes the laps
       miss until loss of lock, where an echo within W costs one lap. A rise of the noise from 25 to 8 dB lost
       lock in only 2 of 10 runs, since the floor followed the lap that straddles the step. The review's model
       also locked 1 sample after a clean symbol's end in 4 of 159 locks, with no miss.
     - The plan now states where M is flat, what an echo or level step that appears at once costs, and that a
       smaller rise of the noise is followed. The lock position is left as the plan states it for the bit-exact
       design (rows S20 and S23); a lock one sample late tracks with the peak 1 sample below B - 1.
     - The plan's text.
     - closed
   * - S38
     - serious
     - A jump of 5 to W - 1 samples placed inside a symbol's transform window splits that symbol. Its lap misses
       on the threshold, so it leaves unlocked, but the next lap passes, and the next symbol, detected against
       the split one, turns its pilot pairs by only part of the jump (56 units for a skip of 6 in the review's
       model), passes the timing check and leaves locked with 9 to 611 of 804 decisions wrong; the loops take its
       errors. In the review's model at the reset configuration 35 of 60 placements left such a symbol; in the
       bit-exact model 30 of 48 runs at W = 8 and 12 (jumps of 5 to 11 samples 150, 300 and 600 samples into the
       next symbol), with 2 to 424 wrong decisions.
     - A symbol leaves locked only when its reference, the symbol before it, was good as well: its lap passed and
       the check did not hold it (for a reference-loading symbol, cp_sync locked as its detection starts). Each
       miss in noise then costs the symbol after it too: in the bit-exact model at 5 dB, 10 of 535 released
       symbols left unlocked at W = 8 for 6 missed laps, 26 of 520 at W = 5 for 25.
     - tests/test_model.py: the 10 jumps within the window of row S34, 5 of them 300 or 600 samples into the next
       symbol; those 5 fail with the timing check alone. The handoff case's symbol 15, after the missed symbol
       14, now leaves unlocked in the model and the bench.
     - closed
   * - S39
     - moderate
     - A jump of exactly 5 samples turns the pilot pairs by 1,440 against the limit of 1,296, and noise moves the
       timing error by up to about 250 at 8 dB. In the review's model a jump of 5 samples either way within the
       window at W = 12 left the symbol across it locked, with about 575 of 804 decisions wrong, in 10 of 80 runs at
       8 dB and 20 of 80 at 5 dB, and a jump of 6 samples in 2 of 40 at 5 dB; at 15 dB the check held all 160.
     - No change. The limit cannot come down, since symbols with no jump reach 1,067 (bit-exact model) and 1,147
       (the review's) at 3 dB. The plan states that in noise a jump of 5 or 6 samples escapes now and then. The
       review proposes a second test, a miss when the tracked peak moves 3 or more samples from the last passed
       one.
     - None in the project; the figures come from the review's model.
     - open: stated, no test
   * - S40
     - moderate
     - In coherent mode the reference is a smoothed channel estimate, which follows a timing jump over several
       symbols. After a jump of 5 to 7 samples within the window the review's model (SMOOTH = 2) saw timing errors
       of 2,015, 1,856, 1,284, 667 and 273 on the following symbols: the first two are held (the second with
       correct decisions), and the last three leave locked with correct decisions, but the loops take errors that
       come from the reference's lag; with the review's loop gains later symbols then had 9 and 18 wrong
       decisions. 152 of 880 coherent runs gave a loop update of more than 400 units or a locked wrong symbol.
     - No change. The plan states that in coherent mode the loops take the reference's lag after a held symbol.
       The review proposes to reload the reference after a held symbol, or to hold the loops until the timing
       error falls below about 300.
     - None in the project; the figures come from the review's model, with loop gains and SMOOTH of its own.
     - open: stated, no test
   * - S41
     - minor
     - An equal-power echo of W - 1 samples put the tracked peak on the edge now and then in the review's model: 1,
       3 and 3 misses in 600 laps at W = 5, 8 and 12, with no loss of lock.
     - No change. The bit-exact echo tests (7 samples at W = 8, 33 at W = 36, 62 at W = 63, 25 dB) never miss;
       the plan asks for W greater than the longest echo, and the review's figures are stated here.
     - tests/test_model.py: equal-power echoes of 6 and 7 samples at W = 8, 4 at W = 5, 33 at W = 36 and 62 at
       W = 63 (25 dB, 30 symbols) must never miss, and pass.
     - open: stated
   * - S42
     - minor
     - The plan's first text of the check said that the aligner commits a symbol when its 201st word is written,
       named no signal for the symbol's own locked flag, and listed only skips of 53 to 61 samples under the
       pilot pairs' alias, where delays of 53 to 61 and jumps of 110 to 118 and 167 to 175 samples either way
       also turn them by less than the limit.
     - The plan now commits at sym_end, names sym_locked from the detector, and lists every alias band.
     - The plan's text.
     - closed
