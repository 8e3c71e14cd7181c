SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_WIRE_MARGIN := 1.5
export SYNTH_WIRE_MARGIN
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
# setup repair changes only the cells of failing paths; without this it resizes and rebuffers paths that meet
REPAIR_TIMING_OPTIONS := -few_cells
export REPAIR_TIMING_OPTIONS
PNR_RUN = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)
EQUIV_RUN = $(EQUIV_TOOL) --config

# job file for the equivalence proof, written next to its inputs
define EQUIV_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/placed.v', 'in/reference.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: ['in/slow.lib', 'in/sram.lib']
mode: replace
golden_x: free
coarse_cells: true
control_rule: off
clock: [core_clk, adc_clk, sat_clk, scan_clk]
hints: ['in/stages']
budget_wall_s: 1800
threads: $(THREADS)
report_json: 'equiv.json'
endef
export EQUIV_JOB
