# ANGORA-TRD

ANGORA-TRD is the terrestrial-repeater OFDM demodulator block of a satellite radio receiver. It takes 12-bit I/Q
samples at 4.096 MS/s, acquires and tracks the repeater's symbol timing with a cyclic-prefix correlator, corrects
frequency and sample-rate offsets, transforms each 1,024-sample symbol, detects its QPSK carriers differentially or
against a smoothed channel reference, and hands 4-bit soft bits to the combiner once their frame meets the
satellite TDM frame marker. It is one flat block, `angora_trd`, in sky130hd with eight 512x32 SRAMs, clocked at
78.125 MHz.

![Routed layout: the eight SRAMs in two rows, the logic in the centre channel, the delay line in its region west of the macros](doc/images/angora_trd.png)

**Release 1.1 is signed off** on the SRAMs' derated typical timing view. Run r21 (`make signoff` from a clean
clone of commit 533da86, then `signoff run --release` on that build) ended SIGNOFF PASS in both the `--record`
and the `--release` run, the project's own checks passed, and signoff/pending was empty.

**Release 1.2 is not signed off.** It times the SRAMs with Liberty views measured from the macro's extracted
layout (`make sram-views`, runs r22 and r23) in place of the derated typical view, and those runs show that at
ss_100C_1v60 the macro's read takes 9.2 to 10.1 ns after clk1 falls, longer than the 6.4 ns low phase of a 50%
clock at 78.125 MHz. No skew schedule changes that phase, and a clock chopper that lengthens it, specified and
reviewed (doc/plan.rst, SRAM clock), cannot close it either: the read has to span two core cycles, which the plan
cannot give within the requirements' four transform macros and 5,200-cycle transform. The block built and
signed off with the measured views (run r28 from commit da34608, after r26 and r27) ends with setup missed at ss
by 5.75 ns and at tt by 0.73 ns on the SRAM reads alone, clk1's pulse width and period at ss missed, and the
macros' outputs over the slew limit at ss; every other path meets timing. See [Status](#status).

## Targets and results

| Target | Requirement | Measured | Result |
|---|---|---|---|
| Setup, func, ss_100C_1v60 with 5% OCV | slack at least 0 | +0.320 ns | met |
| Hold, func, ss and ff_n40C_1v95 | slack at least 0 | +0.347 / +0.092 ns | met |
| Setup and hold, shift (scan_clk 40 ns), ss and ff | slack at least 0 | setup +8.966 ns, hold +0.473 / +0.092 ns | met |
| core_clk insertion at ss, every sink | at most 3.5 ns | 3.466 ns | met |
| core_clk skew outside the groups | at most 0.6 ns | 0.517 ns | met |
| adc_clk insertion and skew | at most 3.0 and 0.5 ns | 2.530 and 0.033 ns | met |
| sat_clk insertion and skew | at most 3.0 and 0.5 ns | 2.075 and 0.007 ns | met |
| Clock-pin slew at typical | at most 150 ps | 139 ps (adc_clk; core_clk 128 ps) | met |
| Scheduled offsets: tbuf_rd +0.3 ns, ref_rd and farrow_coef +0.2 ns, the rest 0 | at most 2.5 ns, within 0.3 ns of plan | within 0.186 ns of plan; they buy +0.331, +0.164 and +0.341 ns of setup at ss | met |
| Read capture after its SRAM (measured dout1 hold) | at most 1.09 ns at ff, 2.73 ns at ss | 0.198 ns at ff, 0.484 ns at ss | met |
| Hold buffers at ff | under 8% of standard-cell area | 0.18% (169 cells) | met |
| Static IR drop per rail, 5 mW per SRAM | at most 3% | 0.59% | met |
| Transform time | at most 5,200 cycles | 5,182 cycles | met |
| Outline | 4:1, long edges east-west, 46% at start | 4961.28 x 1240.32 um, 46.0% at the floorplan, 47.6% routed | met |
| Cells | about 37,000 | 35,547 synthesized, 40,210 placed (sign-off's counts) | estimate, 9% over |
| Layers | signals met1 to met4, power met4 and met5 | as required (sign-off routing check) | met |
| DRC and LVS of the GDS | clean | 0 DRC markers, LVS clean | met |
| Mutants | the sign-off bars | 29 of 30 over all modules, 19 of 20 in control logic | met |

The table is release 1.1's, timed on the SRAMs' derated typical view. Figures are from run r21: `make signoff`
from a clean clone of commit 533da86 and its `--record` run. Timed with the measured SRAM views (run r25), the
same layout misses setup at ss by 6.79 ns and hold at ff by 0.13 ns; built with them (run r28), the block
misses setup at ss by 5.75 ns and at tt by 0.73 ns on the reads alone and meets hold (see [Status](#status)).
Timing, IR drop, power, cells and mutants are the sign-off command's; insertion, skew, slew, offsets, read
capture and hold buffers are the schedule report's, r21's as it stands at tag v1.1 (doc/schedule.rst there).
The main line's [doc/schedule.rst](doc/schedule.rst) is run r28's, with the measured views.
Power on the sustained workload at tt_025C_1v80 is 107.2 mW, of which the SRAMs take 74.7 mW. Figures that rest
on the SRAMs' typical-only view are estimates. The picture above is drawn by `scripts/layout_picture.py` from
r21's final DEF.

## Status

RTL is frozen at commit 92c7fdf, with the outline that 46% starting utilization and the 4:1 shape give
from the frozen netlist: die 4,961.28 x 1,240.32 um, core 4,940.86 x 1,218.56 um (see doc/plan.rst).

Closed for release 1.1 (run r21): every target above. The function and the bench (twelve runs, all pass, soft bits and loop words held
exactly to the bit-exact model wherever it follows the run), coverage (99.3% of lines, 97.7% of branches), the
mutants, equivalence of the synthesized, placed and final netlists with the RTL, structure, crossings, timing of
both modes at ss, tt and ff with extracted parasitics and 5% OCV, port budgets and port skew, clocks, electrical
rules, placement, power grid, routing, antennas (with the SRAM LEF that gives each input pin a gate area), static
IR drop, power, gate-level simulation, DRC and LVS, the hand-off views held to the layout, and the project's own
checks: the skew schedule with its insertion, skew, slew, offsets and hold-buffer share, the read capture against
the measured dout1 hold, the scan shift through all eight chains, the four-state run, the floorplan and scan
checks, the antenna stage's check, and each check on inputs broken on purpose (runs r12, r16 and r20).

CI (`.ci/run`, which calls `make ci`) passed from a clean clone of commit 0e7e9d4 with an empty HOME in 11
minutes (635 s, "9 passed, 0 failed"), against its aim of 20 minutes; the longest parts are the mutants (298 s)
and sign-off's early check of the placed design (174 s). Its flow reads the stand-in SRAM views. The commits
after 0e7e9d4 change documents only.

The core_clk tree is built by script (doc/plan.rst, Clock tree): the mux at the pin with a buffer beside it, an
inverter trunk to eight taps, a feed of its own for the clock gates, register clusters below, the branches
balanced on the routed wires, and a clock buffer on each leaf that holds registers of a late group. The buffer
beside the mux took insertion from 3.535 ns (r14) to 3.188 ns (r15), which made room for the late offsets
(r16); r17 failed sign-off's port skew on one late chain head, and r18 keeps port registers at the base.

Antennas: the router repairs them after global and detailed routing, and an antenna stage then checks the routed
layout as sign-off reads it and places a buffer beside each SRAM pin still over a ratio (doc/plan.rst, SRAM
antenna view). In r21 it placed six, on write-data pins.

Release 1.2, in progress and not signed off:

- Done: the SRAM's Liberty views are measured from its extracted layout at ss, tt and ff (`make sram-views`;
  runs r22 and r23), and the flow, the constraints and sign-off read the view of each corner in place of the
  derated typical one. CI's flow, which stops at global placement, reads a stand-in scaled like release 1.1.
  Setup into the macro is negative and hold positive at every corner (the macro's own clock driver delays its
  flops' clock by 0.26 to 0.57 ns), against the kit's flat 0.103 and -0.056 ns. The views carry the measured
  minimum pulse widths (clk1 low 10.30 / 6.15 / 4.35 ns and high 4.8 / 6.4 / 2.0 ns at ss / tt / ff), and
  `make sram-views` also writes a Verilog timing view of the macro for their judgement. An early sram_clk trunk
  is in the flow (run r24, 0.66 ns early at ss on the stand-in views).
- Open: at ss the macro's read of a stored 1 had not resolved when clk1 rose after its 6.4 ns low phase, and
  with the low phase stretched it takes 9.2 to 10.1 ns after clk1 falls (run r22). Release 1.1's layout timed
  with the measured views misses setup at ss by 6.79 ns on all 256 read bits, hold at ff by 0.13 ns on 19 SRAM
  address pins, clk1's pulse width at ss, and dout1's slew (run r25). The block built with the measured views
  (run r26: a clean clone of commit f3a89cf, `make signoff SIGNOFF_FLAGS=--record ROUTE_LEAST_GLOBAL_SLACK=-8`,
  which lets the route stage go on past its -0.2 ns bound on setup) ends SIGNOFF FAIL: setup at ss -6.11 ns on
  317 endpoints and at tt -0.94 ns on 246, clk1's pulse width at ss -4.10 ns and its minimum period -2.3 ns;
  hold is met at every corner (+0.073 ns at ff), since the flow's hold repair now sees the measured hold into
  the macros. Its electrical group fails on the macros' output slew at ss (768 pins: dout1 at up to 2.99 ns,
  dout0 at 2.32 ns, and the cells behind dout1), and its rebuilt group failed because the committed hand-off
  views were release 1.1's; r26's folder was lost with its machine before its reports were excerpted; run r27
  repeated it with equal figures and its reports read: at ss 66 endpoints outside the reads (up to -1.02 ns)
  missed besides the 256 read bits. Trials on r27's tree database showed that the setup repair after the tree
  did not reach them because its options kept it to the cells of failing paths, not because of the reads; with
  options of its own that let it size any cell (tools/tools.mk), run r28 (a clean clone of commit da34608, the
  same command) meets every endpoint outside the reads: setup at ss -5.75 ns on the 256 reads alone, at tt
  -0.73 ns on 248 reads, clk1's pulse width -4.09 ns and period -2.3 ns at ss, hold +0.082 ns at ff, and 769
  pins over the slew limit at ss, all at the macros' outputs and on their wires, for 2.0% more standard-cell
  area (540,174 um2). views/ holds r28's hand-off views, so that sign-off's rebuilt check passes (4 of 4), and
  the main line's sign-off on that layout is open on the slack and electrical rows, not failed. The schedule
  report ([doc/schedule.rst](doc/schedule.rst), run r28) now holds each read capture to the least lateness that
  the measured read needs as well as to dout1's hold bound: at ss the captures land at most 0.56 ns after their
  SRAM's clk1, where the read needs 4.25 ns; `make signoff` exits 1 on it. A skew schedule moves the capture, not the
  macro's low phase (design review S7), and the chopped clk1 that the plan specified and had reviewed cannot
  close it either, since the read alone fills most of the period (S9). One read per macro per cycle is not
  possible at ss, and at half the read rate the four transform macros cannot carry the radix-2 transform in
  5,200 cycles, so closing the read at ss needs a decision on the requirements (more transform macros, a lower
  clock, or a slow corner that SRAM reads need not meet; doc/plan.rst, SRAM clock). The rows in signoff/pending
  give each miss with its figure.
- Not run to the end: sign-off's own judgement of the measured views against the macro's layout
  (signoff/sram_models.toml). Its flat extraction of the whole macro had not finished after 60 minutes (r22); a
  second and a third run at six times the time-outs passed the liberty check (19 of 19); the second was ended
  with its machine while the extraction ran, and the third finished the flat extraction in 82 minutes and was
  ended with its session while its logic decks ran, each a transient of 8.58 us of the whole flat macro, which
  at the pace of the project's reduced deck would take about two days; the arcs were still to come. Its Verilog bench printed unknown
  output levels on every vector, since the bench model's array starts unknown, which the logic check may count
  as a miss. The reference check found no kit view of the macro to compare with at any corner, although the kit
  ships a typical one; the project's own comparison with it is in run r22.

Known risks of release 1.1, in doc/design_review.rst: S7 above, which the measured views turn from a risk into a
miss at ss, and the SRAM input pins' antenna gate area, 0.06 um2, which is the flow's assumption; the kit's LEF
states none (doc/integration.rst, Not checked).

The placed cell count rose from 36,640 at r05 to about 40,000 with port buffers, the 500 um wire cap and the clock
tree. At r05 MULT_W = 14 came nearest the planned 37,000; with the later flow MULT_W = 12 would come nearer, but
the detector's soft-bit scale moves with MULT_W, so it was kept at 14 when the RTL was frozen. The
specification's `cells` limit (74,000) is a ceiling on the synthesized count, twice the requirements' estimate of
about 37,000, because synthesis settings alone move the count by about half.

## Releases

Release 1.2 is not made. It is to time the SRAMs with the measured views, which at ss need a read over two core
cycles that the requirements' SRAM count and transform time do not leave room for (see [Status](#status));
release 1.1 stays the signed-off release.

Release 1.1 is commit 533da86, tagged v1.1. The release run (`signoff run signoff/angora_trd.toml --release`
on r21's build, after the `--record` run) ended SIGNOFF PASS with 31 checks passed and nothing open. The release
record, with the deliverables checked off item by item, is [runs/r21_release.rst](runs/r21_release.rst). The
commits after it add the documents that record its runs.

Release 1.0 (commit fa22fc2, tag v1.0, run r18) was signed off with sign-off reading the kit's SRAM LEF, which
gives the macro pins no gate area, so the antenna check judged nothing at them. Read with the flow's copy of the
LEF, which gives each input pin 0.06 um2, its layout breaks the met4 side-area rule on six write-data nets (run
r20, [runs/r20_sram_antennas.rst](runs/r20_sram_antennas.rst)). Release 1.1 adds the antenna stage that repairs
them and has sign-off read the flow's LEF. The RTL and every other stage are unchanged; the bench is that of run
r19, in which two cases (acq_noise and acq_r0) gained stimulus after release 1.0 that catches two more mutants in
control logic. Against release 1.0, setup and hold slack moved by less than 1 ps, core_clk skew outside the
groups by 1 ps, and the layout holds 8 more cells (six buffers and two diodes).

## Building and testing

The test command is `make ci` (what `.ci/run` calls): the model's tests, the testbench through sign-off, the flow
from synthesis to placement with its floorplan and scan checks, equivalence of the placed netlist with the RTL,
early sign-off of the constraints, the four-state run, the scan shift through every chain, the project's checks
on copies of their inputs broken on purpose, and the mutants. It ends with a line `N passed, N failed`. Its
flow reads the stand-in SRAM views (`SRAM_VIEWS=standin`), since the measured ones take hours to build.

| Target | What it does |
|---|---|
| `make place` | Synthesis, floorplan with scan flops, power grid, placement with scan chains (build/flow) |
| `make gds schedule` | Clock tree, routing, the ECO that balances the tree on the routed wires, the antenna stage, final extraction, GDS, and the skew schedule report (doc/schedule.rst) |
| `make sram-hold` | The SRAM's dout1 hold after the rising edge from its transistor netlist, held against the schedule's bound |
| `make sram-extract` | Capacitance extraction of the kit's SRAM layout (Magic, about four minutes) in build/sram/extract |
| `make sram-views` | The SRAM's Liberty views at ss, tt and ff from transistor-level runs of the extracted macro, and a Verilog timing view of it for their judgement (build/sram/lib; about five hours, 6.7 GB of memory per run, `SRAM_JOBS` runs at once) |
| `make sram-paths` | Worst slack into and out of every SRAM at ss and ff on the final layout |
| `make failing-endpoints` | Every setup endpoint that misses at ss and tt on the final layout, with its start point and class (read, into an SRAM, logic) |
| `make repair-trial` | Three trials of the setup repair on the tree database, each in a session of its own: placement's repair, the same with the SRAM reads out of its setup checks, and the repair after the tree (record r28) |
| `make handoff` | Hand-off views in build/flow/handoff: GDS, netlist with and without supply pins, LEF abstract, SPEF and Liberty model at ss, tt and ff, SDC of the functional mode at all three and of the shift mode at ss and ff |
| `make handoff-views` | Copies the LEF and Liberty views into views/, where sign-off holds them to the layout (views/ on the main line is run r28's, not released; release 1.1's are at tag v1.1) |
| `make signoff` | Everything from a clean checkout to GDS, the measured SRAM views included, then the sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` records the figures in runs/signoff.csv; `ROUTE_LEAST_GLOBAL_SLACK=-8` lets routing go on past the route stage's -0.2 ns bound on setup at global route, for a run that must reach sign-off with a known miss; later make calls on that build need the same value, or make routes it again) |
| `make negative` | Every project check on broken copies of the placed build's files, each of which it must fail |
| `make ci` | The CI run |

Tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), Magic and ngspice for the SRAM views, the synthesis,
place-and-route, simulation and equivalence tools named in [tools/](tools/README.rst), OpenROAD for pictures and
the antenna check of the routed layout, KLayout for the GDS merge, Verilator, Python 3 with numpy and pytest, and
the sky130A kit with its SRAM macros.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking and skew schedule
- [doc/interface.rst](doc/interface.rst): ports, resets, packets, registers, and the outcome where requests meet
- [doc/verification.rst](doc/verification.rst): the testbench, its runs and checks
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/schedule.rst](doc/schedule.rst): the skew schedule and hold-buffer share, generated by `make schedule`
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each that decided something
