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
# Setup repair after the tree and at global route: every cell may be sized, whichever ends fail, but no cone of
# logic is rebuilt. With -few_cells there, the repair changed no cell while the SRAM reads missed at ss, and 27
# logic ends after the tree (66 at sign-off) stayed behind (run r27); without it they met (run r28).
LATE_REPAIR_TIMING_OPTIONS := -skip_remap
export LATE_REPAIR_TIMING_OPTIONS
# The tree builder's own bounds on skew and leaf slew. A leaf aim of 0.2 ns at ss keeps the typical clock-pin
# slew under 0.15 ns, and left the builder no room for skew on purpose, which had made the tree later.
CTS_OPTIONS ?= -max_skew 0.3 -max_slew 0.2
export CTS_OPTIONS
PNR_RUN = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# simulation, four-state from X; netlists run with the kit's cell models and no delays
SIM_RUN = $(SIM_TOOL) sim --seed 1 --threads $(THREADS) --build-threads $(THREADS)
GATE_SIM_RUN = $(SIM_RUN) -nospecify
SIM_FOURSTATE = $(SIM_RUN) -f $(1) --top $(2)
SCAN_SIM_COMMAND = $(GATE_SIM_RUN) -f {files} --top {top}

# Scan is compared in functional mode. Shift is held off, and the chain ends are taken off a reference
# written without them and off the copy of the netlist, where they become plain wires.
EQUIV_REMOVED_PORTS := scan_out
define EQUIV_PREPARE
$(SYNTH_TOOL) ref --top $(TOP) --lib in/slow.lib --lib in/sram.lib $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	    --findings in/reference.found -o in/reference.v $(abspath $(RTL_FILES)) > reference.log 2>&1 && \
	for port in $(EQUIV_REMOVED_PORTS); do \
	    sed -i -e "1,/;/{/^ *$$port,$$/d}" -e "s/^ output \(\[[0-9:]*\] \)\{0,1\}$$port;/ wire \1$$port;/" in/placed.v && \
	    if sed -n "1,/;/p" in/placed.v | grep -qw "$$port" || grep -q "^ *output.* $$port;" in/placed.v; then \
	        echo "port $$port is still on the copy of the netlist"; exit 1; fi; \
	done
endef
EQUIV_RUN = $(EQUIV_PREPARE) && $(EQUIV_TOOL) --config

# job file for the equivalence proof, written next to its inputs
# The lockup latches lie on the shift path alone, which scan_en = 0 cuts, so they need no partner.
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
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1200
threads: $(THREADS)
report_json: 'equiv.json'
endef
export EQUIV_JOB
