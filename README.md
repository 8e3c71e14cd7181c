# ANGORA-TRD

ANGORA-TRD is the terrestrial-repeater OFDM demodulator block of a satellite radio receiver. It takes 12-bit I/Q
samples at 4.096 MS/s, acquires and tracks the repeater's symbol timing with a cyclic-prefix correlator, corrects
frequency and sample-rate offsets, transforms each 1,024-sample symbol, detects its QPSK carriers differentially or
against a smoothed channel reference, and hands 4-bit soft bits to the combiner once their frame meets the
satellite TDM frame marker. It is one flat block, `angora_trd`, in sky130hd with eight 512x32 SRAMs
(sky130_sram_2kbyte_1rw1r_32x512_8), clocked at 78.125 MHz.

![Routed layout: the eight SRAMs in two rows, the logic in the centre channel, the delay line in its region west of the macros](doc/images/angora_trd.png)

## Targets and results

| Target | Requirement | Measured | Result |
|---|---|---|---|
| Setup, func, ss_100C_1v60 with 5% OCV | slack at least 0 | +0.399 ns | met |
| Hold, func, ss and ff_n40C_1v95 | slack at least 0 | +0.520 ns at ss (flow's final timing) / +0.092 ns (sign-off, ff) | met |
| Setup and hold, shift (scan_clk 40 ns), ss and ff | slack at least 0 | setup +14.282 ns, hold +0.345 / +0.090 ns (flow's final timing) | met |
| core_clk insertion at ss, every sink | at most 3.5 ns | 3.262 ns | met |
| core_clk skew outside the groups | at most 0.6 ns | 0.669 ns (schedule report); sign-off's clocks check passes | missed |
| adc_clk insertion and skew | at most 3.0 and 0.5 ns | 2.641 and 0.032 ns | met |
| sat_clk insertion and skew | at most 3.0 and 0.5 ns | 2.095 and 0.008 ns | met |
| Clock-pin slew at typical | at most 150 ps | 128 ps (adc_clk; core_clk 122 ps, schedule report) | met |
| Scheduled offsets: ref_rd and farrow_coef +0.2 ns, the rest 0 | at most 2.5 ns, within 0.3 ns of plan | within 0.240 ns of plan (ref_rd lands at -0.040 ns, farrow_coef at +0.345 ns) | met |
| Room for the late offsets under the insertion limit (the schedule report's own rule) | base + offset + 0.3 ns at most 3.5 ns | base 2.909 ns, so 0.291 ns of room for offsets planned at 0.2 ns | met |
| Read capture after its SRAM (measured dout1 hold) | at most 1.09 ns at ff, 2.73 ns at ss | 0.117 ns at ff, 0.332 ns at ss | met |
| Hold buffers at ff | under 8% of standard-cell area | 0.30% (299 cells) | met |
| Static IR drop per rail, 5 mW per SRAM | at most 3% | 0.58% | met |
| Transform time | at most 5,200 cycles | 5,182 cycles | met |
| Outline | 4:1, long edges east-west, 46% at start | 4961.28 x 1240.32 um, 46.0% at RTL freeze, 47.2% routed (scripts/check_floorplan.py on the final DEF) | met |
| Cells | about 37,000 | 39,841 logic cells after synthesis (scripts/cell_count.py; sign-off's count not read in r36), 44,716 in the final layout (logic, buffers and ties) | estimate, 21% over |
| Layers | signals met1 to met4, power met4 and met5 | as required (sign-off routing check) | met |
| DRC and LVS of the GDS | clean | LVS clean; sign-off's DRC was stopped unfinished in r36 | LVS met, DRC not judged |
| Mutants | the sign-off bars | 29 of 30 over all modules, 18 of 20 in control logic (one more set aside by sign-off) | met |
| Clean signal, reset configuration and smallest W (clean_b16_w8, clean_b29_w3) | lock on the symbol's end, no locked-low symbol, no loss of lock | lock on the end, 40 tracked symbols each, none low, none lost before the jump | met in both runs |
| Repeater handoff out of the window, with the lap across the jump peaking inside it (clean_b16_w8 skipping 29 samples, clean_b29_w3 skipping 35 at W = 5) | the loops hold until the new lock, no symbol through the old window leaves locked | FREQUENCY and DRIFT unchanged at every STATUS read from the last locked symbol to the new lock, every lap from the jump a miss, one new lock | met in both runs |
| Repeater handoff just out of the window at a symbol's end, whose lap passes (clean_b16_w8's second jump, 13 samples shorter from the last sample of symbol 53) | the symbol detected across it leaves unlocked, the loops hold until the new lock | symbol 54 unlocked (timing error 3,457 against the limit of 1,296), FREQUENCY and DRIFT unchanged at every STATUS read from the last locked symbol to the new lock | met |
| Handoffs of W + 1 to 2W + 4 samples either way, 4 samples before to 2 after a symbol's end, model estimate | no symbol with a wrong decision leaves locked, the loops hold until the new lock | none of 600 runs at the reset configuration and W = 5 to 12 failed (release 1.6: 77 of the first 300) | met |
| Handoffs of 5 to W - 1 samples within the window, at a symbol's end or inside a transform window, model estimate | no symbol with a wrong decision leaves locked | none of 108 runs at W = 8 and 12 (release 1.6: 102 of them) | met |
| Handoffs of W + 12 to W + 50 samples either way placed after a lap's search, model estimate | the loops hold until the new lock | none of 600 runs at W = 5 to 12 passed a lap before the new lock (release 1.5: 114 of the 300 skips) | met |
| Clean signal, model estimate over many acquisitions | never a locked-low symbol or a loss of lock | none in 100 runs of 46 symbols at W = 8 and 100 at W = 5, half at carrier offsets up to 1,900 Hz | met |
| Measured SRAM views, beyond the requirements' basis: read setup at ss / tt / ff | slack at least 0 | not run on r36's layout (release 1.6, r35: -5.553 ns / -0.703 ns / +1.400 ns) | not judged |
| Measured SRAM views, beyond the requirements' basis: setup and hold into the macros | slack at least 0 | not run on r36's layout (r35: hold +0.095 / +0.229 / +0.592 ns at ff / tt / ss) | not judged |
| Measured SRAM views, beyond the requirements' basis: clk1 low pulse at the macros, ss / tt | at least 10.30 / 6.15 ns | not run on r36's layout (r35: 6.215 / 6.277 ns) | not judged |
| Measured SRAM views, beyond the requirements' basis: dout1 transition at ss / tt / ff | at most 1.5 ns | not run on r36's layout (r35: 3.522 / 1.407 / 1.161 ns) | not judged |

Every row above the clean-signal rows is release 1.7's, from run r36 (`make signoff` from a clean clone of commit
c7a0a07, stopped in sign-off's DRC; setup and hold from sign-off's slack check on the same layout, which the main
checkout built byte for byte the same), timed on the SRAMs' derated typical view, which is the requirements' basis, and
at each corner on that corner's own extraction (the kit's maximum rules at ss, minimum at ff). Timing, IR drop,
power, cells and mutants are the sign-off command's, and insertion, skew, slew, offsets, read capture and hold
buffers are the schedule report's ([Skew schedule](doc/schedule.rst)). Figures that rest on the typical-only SRAM
view are estimates. Sign-off's power check passed on r36's layout, but its figure was not read, since the run was
stopped before its summary (release 1.6: 108.9 mW at tt_025C_1v80, an estimate). The picture is drawn by `scripts/layout_picture.py` from r36's final DEF.

The clean-signal and handoff rows are the testbench's runs and model runs outside the project (design review, rows
S20, S27, S32, S33 and S38). At some carrier offsets a clean lock lands 1 or 2 samples before the end (row S23). A tracked
peak on a window edge is a miss, so an echo later than W samples flags symbols whose windows are good (row S29): W
must exceed the longest echo to be tracked. The measured-view rows are the analysis on the SRAM views measured
from the macro's extracted layout (`make sram-paths`), which did not run on r36's layout; the figures named are
release 1.6's. The cell count is over the estimate because of port buffers, the
500 um wire cap, the clock tree and the correlator's power lane (row S20). The specification's `cells` limit is
the requirements' estimate of 37,000, and sign-off allows a synthesized count of up to 1.5 times it.

## Status

**Release 1.7 is not signed off.** It is commit c7a0a07 (tag v1.7). Run r36 ran `make signoff` from a clean
clone: every stage from the sources to GDS, then the sign-off command, which had passed 27 checks with none failed
when the session stopped it in DRC, so it gave no verdict, and the project's checks after it did not run. The skew
schedule report of the same layout (the main checkout's build, byte for byte the clone's) lists one miss:
core_clk's skew outside the scheduled groups is 0.669 ns against the requirements' 0.6 ns (six detector flops on
two small leaves land 0.33 ns before the base, and the gated detector branch 0.34 ns after it). Release 1.7 is
therefore not signed off in the requirements' terms, though its function is the one to integrate. Against release 1.6 the detector flags a
symbol whose pilots show a timing step of more than 4.5 samples against its reference, and a symbol leaves
locked, and the loops learn from it, only when cp_sync is locked, the check passes and its reference passed both
as well; so after a handoff just out of the window near a symbol's end, whose lap can pass, the symbol detected
across it leaves unlocked and the loops hold until the new lock (design review, rows S33 and S38). In the flow a
trunk node that drives more than six taps and tap copies gets copies of its own, which brought the base insertion
from 3.31 ns back to 2.91 ns on the new placement. The last signed-off release is 1.6 at commit 37fb143, which has
the handoff fault of row S33.

Open in release 1.7:

- The skew of core_clk outside the scheduled groups, 0.669 ns against 0.6 ns (schedule report, run r36); sign-off's
  own clocks check passes.
- Sign-off's DRC, its verdict, the --release run and the project's checks after it (scan shift, four-state run,
  SRAM hold, `make sram-paths` with the measured views) have not run to the end on release 1.7's layout (run r36).
- Some handoffs still leave a symbol with wrong decisions locked (specification, Acquisition and lock): a jump of 1
  to 4 samples within the window (row S34), in noise now and then one of 5 or 6 samples (row S39), and a skip of
  53 to 61 samples at W of about 32 or more, which the pilots' alias hides from the timing check (row S33). In
  coherent mode the loops take the smoothed reference's lag after a held symbol (row S40), and after a slip just
  out of the window noise can let a later lap pass (row S35). None of these but S34's larger jumps has a test in
  the project.
- Each tracked-peak miss in noise also leaves the next symbol unlocked, since it is detected against the missed
  one (row S38), and the floor of M costs a lap on a step of the input level of 4.5 dB or more and on an echo that
  appears at once (row S36).
- An echo later than W samples puts tracked peaks on the window's edges, which miss, so good symbols leave with the
  locked flag low (row S29). W must exceed the longest echo to be tracked; in the review's model an echo of W - 1
  samples still put a peak on the edge in 1 to 3 of 600 laps (row S41).
- A later and stronger second path moves the lock to that path (row S24), with no change and no test.
- Timed with the measured SRAM views, the layout misses the read at ss and tt, clk1's low pulse at ss and dout1's
  transition at ss (rows above). At ss the macro needs a clk1 cycle of 15.1 ns, so one read per macro per core
  cycle is not possible there, and closing it needs a decision by the chip team (specification, SRAM clock;
  integration notes).
- Sign-off's judgement of the measured SRAM views against the macro's layout (`make sram-models`) has not run to
  the end in three runs (below).

**Release 1.6** is commit 37fb143 (tag v1.6, run r35), signed off. After a handoff that skips W + 1 to about 2W + 4
samples within a few samples of a symbol's end, the lap across the jump can pass, its symbol leaves locked with
most of its decisions wrong and the loops learn from it (row S33), and a jump within the window does the same (rows
S34 and S38).

**Release 1.5** is commit 14c526e (tag v1.5, run r34). After a handoff that skips samples, the lap across the
jump passes whenever its peak lies inside the window, its symbol leaves locked with wrong bits and the loops learn
from it (row S32), and the schedule report's late-offset margin rule was missed for ref_rd and farrow_coef, so it
was not signed off.

**Release 1.4** is commit cc04370 (tag v1.4, run r33). After a repeater handoff out of the tracking window it
releases two or three symbols locked from the old window and its loops learn from them (row S27), and an entry
to acquisition in the cycle of a sample leaves every later position one short (row S28).

**Release 1.3** is commit 4952613 (tag v1.3, run r32). On the kit's maximum extraction its clock tree misses
core_clk insertion (3.531 ns) and skew (0.702 ns), its correlator can lock several samples off a clean symbol's
end and then miss (row S20), and its satellite index can change at a sat_clk reset's edge (row S19).

**Release 1.2** is commit 1502d4b (tag v1.2, run r31), signed off with its flow timing every corner on the
platform's nominal extraction. Its correlator can lock on the falling side of a symbol's end and miss on a clean
signal (row S20), and its ADC drop counter can take part of an increment when the core reset falls at a sample's
edge (row S19).

**Release 1.1** is commit 533da86 (tag v1.1, run r21). Its layout misses the measured hold into the macros at ff
by 0.13 ns on 19 address pins (run r25), which later releases meet.

**Release 1.0** is commit fa22fc2 (tag v1.0, run r18). Its antenna check judged nothing at the macro pins, and
read with the flow's SRAM LEF its layout breaks the met4 side-area ratio on six write-data nets (run r20).

CI (`.ci/run`, which calls `make ci`) passed from a clean clone of commit c7a0a07 with an empty HOME in 1,481 s
("10 passed, 0 failed"), over its aim of 20 minutes while it shared the machine with the release run; commit
bf7d08a passed it too (1,404 s, beside a layout run). The commits after c7a0a07 change documents only, and CI was not run on them.

## Building

| Target | What it does |
|---|---|
| `make place` | Synthesis, floorplan with scan flops, power grid, placement with scan chains (build/flow) |
| `make gds schedule` | Clock tree, routing with two rounds of clock balance on the extracted wires, the ECO that balances the tree once more and routes again the nets that the router took far round, the antenna stage, final extraction, GDS, and the skew schedule report |
| `make handoff` | Hand-off views in build/flow/handoff: GDS, netlists, LEF abstract, SPEF, Liberty and SDC at each corner |
| `make handoff-views` | Copies the LEF and Liberty views into views/, where sign-off holds them to the layout (views/ is release 1.7's, run r36) |
| `make signoff` | Everything from a clean checkout to GDS, the measured SRAM views included, then the sign-off command, `make sram-paths` on the same build, and the project's checks (schedule, scan shift, four-state run, SRAM hold); it exits with an error when any of them fails |
| `make sram-paths` | The final layout timed with the measured SRAM views at ss, tt and ff in both modes: read, hold against dout1's earliest change, setup and hold into the macros, clock pulses at the macro pins and dout1's transition, with every miss listed |
| `make failing-endpoints` | Every setup endpoint that misses at ss and tt on the final layout, with its start point and class |
| `make sram-extract` | Capacitance extraction of the kit's SRAM layout (Magic, about four minutes) |
| `make sram-views` | The SRAM's Liberty views at ss, tt and ff from transistor-level runs of the extracted macro, and a Verilog timing view (about five hours, 6.7 GB a run, `SRAM_JOBS` runs at once) |
| `make sram-models` | Sign-off's judgement of the measured views against the macro's layout, on its own. It is not part of `make signoff` and has not run to the end in three runs, since its logic decks need about two days |
| `make sram-hold` | dout1's hold after clk1 rises, from the macro's transistor netlist, against the schedule's bound |
| `make reset-crossings` | Every flop that takes data or an enable from a flop of another reset domain, against the safe forms and the list in scripts/reset_crossings.toml, and every register kept through its own reset |
| `make negative` | Every project check on broken copies of the placed build's files or the RTL, each of which it must fail |
| `make ci` | The CI run: model tests, testbench, reset-domain crossings, flow to placement with its floorplan and scan checks, equivalence, early sign-off, four-state run, scan shift, negative checks and mutants, ending with `N passed, N failed` |

| Variable | Values |
|---|---|
| `SRAM_VIEWS` | `derated` (default): the kit's typical SRAM view scaled to each corner by `scripts/sram_derated.py`, the sign-off basis |
| `SRAM_INPUT_CHECKS` | `measured`: the flow times the macros' inputs with the derated view's setup and hold raised to the measured view's where that is stricter. `derated`: the derated view alone, as CI's flow reads it |
| `SIGNOFF_FLAGS` | Options for the sign-off command, such as `--record`, which writes runs/signoff.csv |
| `THREADS`, `SRAM_JOBS` | Threads of the flow (8 in the release runs) and SRAM characterization runs at once (6) |

Tools: the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed off),
the synthesis, layout, simulation and equivalence tools listed in [tools/](tools/README.rst), Magic and ngspice
for the SRAM views, OpenROAD for pictures and the antenna check of the routed layout, KLayout for the GDS merge,
Verilator, Yosys for the reset-domain crossing check, Python 3 with numpy and pytest, and the sky130A PDK with its SRAM macros.

## Documents

- [ANGORA-TRD specification](doc/plan.rst), with the floorplan, clocking, SRAM timing and skew schedule
- [ANGORA-TRD interface](doc/interface.rst): ports, resets, packets and registers
- [Verification](doc/verification.rst): the testbench, its runs and checks
- [Design review](doc/design_review.rst): the review findings and what covers each
- [Integration notes](doc/integration.rst): views, clocks, SRAM timing and what was not checked
- [Skew schedule](doc/schedule.rst), generated by `make schedule` (run r36, release 1.7)
- [Runs](runs/runs.rst): the table of runs and a record of each that decided something
