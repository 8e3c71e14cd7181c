# ANGORA-TRD

ANGORA-TRD is the terrestrial-repeater OFDM demodulator block of a satellite radio receiver. It takes 12-bit I/Q
samples at 4.096 MS/s, acquires and tracks the repeater's symbol timing with a cyclic-prefix correlator, corrects
frequency and sample-rate offsets, transforms each 1,024-sample symbol, detects its QPSK carriers differentially or
against a smoothed channel reference, and hands 4-bit soft bits to the combiner once their frame meets the
satellite TDM frame marker. It is one flat block, `angora_trd`, in sky130hd with eight 512x32 SRAMs, clocked at
78.125 MHz.

![Routed layout](doc/images/angora_trd.png)

The block is **not signed off**. See [Status](#status).

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

## Building and testing

The test command is `make ci` (what `.ci/run` calls): the model's tests, the testbench through sign-off, the flow
from synthesis to placement with its floorplan and scan checks, equivalence of the placed netlist with the RTL,
early sign-off of the constraints, the four-state run, the scan shift through every chain, and the mutants. It
ends with a line `N passed, N failed`.

| Target | What it does |
|---|---|
| `make place` | Synthesis, floorplan with scan flops, power grid, placement with scan chains (build/flow) |
| `make gds schedule` | Clock tree, routing, final extraction, GDS, and the skew schedule report |
| `make handoff` | Hand-off views: GDS, netlist, SPEF, SDC of both modes, LEF, Liberty at ss, tt and ff |
| `make signoff` | Everything from a clean checkout to GDS, then the sign-off run and the project's own checks |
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
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each that decided something
