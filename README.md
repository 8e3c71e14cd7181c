# ANGORA-TRD

ANGORA-TRD is the terrestrial-repeater OFDM demodulator block of a satellite radio receiver. It takes 12-bit I/Q
samples at 4.096 MS/s, acquires and tracks the repeater's symbol timing with a cyclic-prefix correlator, corrects
frequency and sample-rate offsets, transforms each 1,024-sample symbol, detects its QPSK carriers differentially or
against a smoothed channel reference, and hands 4-bit soft bits to the combiner once their frame meets the
satellite TDM frame marker. It is one flat block, `angora_trd`, in sky130hd with eight 512x32 SRAMs, clocked at
78.125 MHz.

![Routed layout: the eight SRAMs in two rows, the logic in the centre channel and west of the macros](doc/images/angora_trd.png)

**The block is not signed off.** Run r10 (`make signoff` from a clean clone) passed 28 checks and failed only
the record, since runs/signoff.csv did not exist yet; the `--record` run on the same layout then ended SIGNOFF OPEN,
with the mutants open and listed. The project's own schedule report misses two targets. See [Status](#status).

## Targets and results

| Target | Requirement | Measured | Result |
|---|---|---|---|
| Setup, func, ss_100C_1v60 with 5% OCV | slack at least 0 | +0.372 ns | met |
| Hold, func, ss and ff_n40C_1v95 | slack at least 0 | +0.381 / +0.115 ns | met |
| Setup and hold, shift (scan_clk 40 ns), ss and ff | slack at least 0 | setup +8.602 ns, hold +0.381 / +0.115 ns | met |
| core_clk insertion at ss, every sink | at most 3.5 ns | 3.971 ns | missed |
| core_clk skew outside the groups | at most 0.6 ns | 0.431 ns | met |
| adc_clk insertion and skew | at most 3.0 and 0.5 ns | 1.952 and 0.027 ns | met |
| sat_clk insertion and skew | at most 3.0 and 0.5 ns | 1.383 and 0.029 ns | met |
| Clock-pin slew at typical | at most 150 ps | 143.3 ps | met |
| Scheduled offsets (all planned at 0) | at most 2.5 ns, within 0.3 ns of plan | within 0.078 ns of plan | met |
| Read capture not later than its SRAMs (as built) | 0 ns or earlier | tbuf_rd 0.121 ns and ref_rd 0.047 ns late | missed |
| Hold buffers at ff | under 8% of standard-cell area | 0.36% (380 cells) | met |
| Static IR drop per rail, 5 mW per SRAM | at most 3% | 0.58% | met |
| Transform time | at most 5,200 cycles | 5,182 cycles | met |
| Outline | 4:1, long edges east-west, 46% at start | 4961.28 x 1240.32 um, 46.0% at the floorplan, 47.5% placed | met |
| Cells | about 37,000 placed | 35,547 synthesized, 40,135 placed | over by 9% |
| Layers | signals met1 to met4, power met4 and met5 | as required (sign-off routing check) | met |
| DRC and LVS of the GDS | clean | 0 DRC markers, LVS clean | met |

Figures are from run r10, `make signoff` from a clean clone of commit 174fe14, and its `--record` run. Power on
the sustained workload at tt_025C_1v80 is 104.8 mW, of which the SRAMs take 74.7 mW. Figures that rest on the
SRAMs' typical-only view are estimates.

Commit figures: the table is from run r10 of [runs/runs.rst](runs/runs.rst). `signoff` wrote runs/signoff.csv
with `--record` on the same layout. The picture above is drawn by `scripts/layout_picture.py` from r10's final DEF.

## Status

RTL is frozen at commit 92c7fdf, with the outline that 46% starting utilization and the 4:1 shape give
from the frozen netlist: die 4,961.28 x 1,240.32 um, core 4,940.86 x 1,218.56 um (see doc/plan.rst).

Closed: the function and the bench (twelve runs, all pass, about 37 s), coverage (99.3% of lines, 97.7% of
branches), the mutants (29 of 30 over all modules and 17 of 20 in control logic, with soft bits, lock figures and
the loops' words held exactly to the bit-exact model), equivalence of the synthesized, placed and final netlists
with the RTL, structure, crossings, timing of both modes at ss, tt and ff with extracted parasitics and 5% OCV,
port budgets, clocks, electrical rules, placement, power grid, routing, antennas, static IR drop, power,
gate-level simulation, DRC and LVS, and the project's own checks of the scan chains, the four-state run, the
floorplan and the hold-buffer share. CI (`make ci`) passes from a clean clone in about 10 minutes.

The bench, coverage and mutant figures are from the sign-off runs `--only lock,design,bench` and
`--only coverage,mutants` on the merge of the two new bench runs (commit 259ef03); the rest are from run r10.

Open, each listed in [signoff/pending](signoff/pending) with its figure and cause:

- core_clk insertion at ss is 3.971 ns on the latest sinks against 3.5 ns (the schedule report; sign-off itself
  passes the clocks). The root path and the delay-line gates' subtrees are the cause; see runs/r07.
- As built, the read-capture groups tbuf_rd and ref_rd are clocked 0.121 and 0.047 ns after the SRAMs, against the
  specification's rule that no capture group is later than its SRAMs, since the SRAM's read-data hold after the
  rising edge is not characterized.

The placed cell count rose from 36,640 at r05 to 40,135 at r10, with port buffers, the 500 um wire cap and the
clock tree. At r05 MULT_W = 14 came nearest the planned 37,000; with the later flow MULT_W = 12 would come nearer,
but the detector's soft-bit scale moves with MULT_W, so it was kept at 14 when the RTL was frozen.

The specification's `cells` limit (74,000) is a ceiling on the synthesized count, twice the requirements' estimate of
about 37,000, because synthesis settings alone move the count by about half.

## Building and testing

The test command is `make ci` (what `.ci/run` calls): the model's tests, the testbench through sign-off, the flow
from synthesis to placement with its floorplan and scan checks, equivalence of the placed netlist with the RTL,
early sign-off of the constraints, the four-state run, the scan shift through every chain, the project's checks
on copies of their inputs broken on purpose, and the mutants. It ends with a line `N passed, N failed`.

| Target | What it does |
|---|---|
| `make place` | Synthesis, floorplan with scan flops, power grid, placement with scan chains (build/flow) |
| `make gds schedule` | Clock tree, routing, final extraction, GDS, and the skew schedule report (doc/schedule.rst) |
| `make handoff` | Hand-off views in build/flow/handoff: GDS, netlist with and without supply pins, LEF abstract, SPEF and Liberty model at ss, tt and ff, SDC of the functional mode at all three and of the shift mode at ss and ff |
| `make handoff-views` | Copies the LEF and Liberty views into views/, where sign-off holds them to the layout |
| `make signoff` | Everything from a clean checkout to GDS, then the sign-off run and the project's own checks |
| `make negative` | Every project check on broken copies of the placed build's files, each of which it must fail |
| `make ci` | The CI run |

Tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis,
place-and-route, simulation and equivalence tools named in [tools/](tools/README.rst), OpenROAD for pictures,
KLayout for the GDS merge, Verilator, Python 3 with numpy and pytest, and the sky130A kit with its SRAM macros.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking and skew schedule
- [doc/interface.rst](doc/interface.rst): ports, resets, packets, registers, and the outcome where requests meet
- [doc/verification.rst](doc/verification.rst): the testbench, its runs and checks
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/schedule.rst](doc/schedule.rst): the skew schedule report, generated by `make schedule`
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each that decided something
