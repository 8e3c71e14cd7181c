TOP := angora_trd
THREADS := 8
BUILD := build/flow
PYTHON ?= python3

include tools/tools.mk

# kit views
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
KIT_SRAM_LIB := $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
KIT_SRAM_LEF := $(KIT)/sky130_sram_macros/lef/$(SRAM).lef

# run-time copies of the SRAM views: sign-off's Liberty view for each corner, and the flow's
SRAM_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SIGNOFF_SRAM_LIBS := $(foreach corner,$(SRAM_CORNERS),$(BUILD)/views/$(corner)/$(SRAM).lib)
SRAM_LIB_SS := $(BUILD)/flow_views/ss_100C_1v60/$(SRAM).lib
SRAM_LIB_TT := $(BUILD)/flow_views/tt_025C_1v80/$(SRAM).lib
SRAM_LIB_FF := $(BUILD)/flow_views/ff_n40C_1v95/$(SRAM).lib
SRAM_LIBS := $(SRAM_LIB_SS) $(SRAM_LIB_TT) $(SRAM_LIB_FF)
SRAM_LIB := $(SRAM_LIB_SS)
SRAM_LEF := $(BUILD)/views/$(SRAM).lef

# Sign-off times the SRAMs with the kit's typical view, derated to each corner (SRAM_VIEWS=derated), or with
# the views measured from the macro's extracted layout (SRAM_VIEWS=measured, make sram-views). On the derated
# basis the flow raises the view's input checks to the measured ones where those are stricter
# (SRAM_INPUT_CHECKS=measured), so that hold into the macros meets both; CI's flow has no measured views.
SRAM_VIEWS ?= derated
SRAM_INPUT_CHECKS ?= measured
SRAM_BUILD := build/sram
SRAM_MAG := $(KIT)/sky130_sram_macros/mag
SRAM_EXTRACT := $(SRAM_BUILD)/extract/mag/$(SRAM).spice
SRAM_MEASURED_LIBS := $(foreach corner,$(SRAM_CORNERS),$(SRAM_BUILD)/lib/$(corner)/$(SRAM).lib)

# reports of the layout against sign-off's SRAM views, where the flow read its own
SIGNOFF_SRAM_ENV = SRAM_LIB_SS=$(BUILD)/views/ss_100C_1v60/$(SRAM).lib SRAM_LIB_TT=$(BUILD)/views/tt_025C_1v80/$(SRAM).lib \
	SRAM_LIB_FF=$(BUILD)/views/ff_n40C_1v95/$(SRAM).lib

# sources: the design file list, else every module with the package first
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(wildcard rtl/trd_pkg.sv) $(filter-out rtl/trd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# hook points for scan insertion
SCAN_SWAP_TCL ?= flow/scan_swap.tcl
POST_GLOBAL_PLACE_TCL ?= flow/scan_stitch.tcl

CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/setup.tcl flow/settings/common.tcl
STAMPS := $(BUILD)/stamps

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb
GRID_DB := $(BUILD)/grid/$(TOP).odb
PLACE_DB := $(BUILD)/place/$(TOP).odb

FLOW_BUILD := $(BUILD)
SCAN_REPORT_DIR := $(BUILD)/scan
export TOP THREADS PDK_ROOT SLOW_LIB TECH_LEF CELL_LEF SRAM_LIB SRAM_LIB_SS SRAM_LIB_TT SRAM_LIB_FF SRAM_LEF RTL_FILES SCAN_SWAP_TCL POST_GLOBAL_PLACE_TCL
export FLOW_BUILD SCAN_REPORT_DIR

.PHONY: all synth floorplan grid place flow-ci equiv check picture views sram-views sram-extract sram-hold sram-models clean FORCE
all: place

# a stage runs again only when the content of its inputs changes
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)) || exit 1; echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stage inputs changed: $(notdir $@)"; fi
endef

views: $(SIGNOFF_SRAM_LIBS) $(SRAM_LIBS) $(SRAM_LEF)

# The views are copied only when their content changed, so that stages after them keep their stamps.
ifeq ($(SRAM_VIEWS),measured)
$(BUILD)/views/%/$(SRAM).lib: $(SRAM_BUILD)/lib/%/$(SRAM).lib
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@
else ifeq ($(SRAM_VIEWS),derated)
$(BUILD)/views/%/$(SRAM).lib: $(KIT_SRAM_LIB) scripts/sram_derated.py scripts/sram_derate.py
	$(PYTHON) scripts/sram_derated.py --corner $* --output $@.new $(KIT_SRAM_LIB)
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
else
$(error SRAM_VIEWS is derated or measured, not $(SRAM_VIEWS))
endif

ifeq ($(SRAM_VIEWS)-$(SRAM_INPUT_CHECKS),derated-measured)
$(BUILD)/flow_views/%/$(SRAM).lib: $(BUILD)/views/%/$(SRAM).lib $(SRAM_BUILD)/lib/%/$(SRAM).lib scripts/sram_input_checks.py
	$(PYTHON) scripts/sram_input_checks.py --derated $< --measured $(SRAM_BUILD)/lib/$*/$(SRAM).lib --output $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
else ifneq ($(filter $(SRAM_INPUT_CHECKS),measured derated),)
$(BUILD)/flow_views/%/$(SRAM).lib: $(BUILD)/views/%/$(SRAM).lib
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@
else
$(error SRAM_INPUT_CHECKS is measured or derated, not $(SRAM_INPUT_CHECKS))
endif

# measured SRAM views: a capacitance extraction of the kit's layout, transistor-level runs at each corner,
# and the Liberty writer
sram-views: $(SRAM_MEASURED_LIBS) $(SRAM_BUILD)/lib/$(SRAM).v
sram-extract: $(SRAM_EXTRACT)

# The replicated bit-cell array (cells, replica columns, dummy rows and caps) is extracted part by part, and the
# macro around it with that array as an empty cell: Magic flattens the whole array into every level above it,
# and the macro in one piece had not passed the array after 40 minutes. The deck assembles the array's parts.
SRAM_ARRAY_MAG := $(SRAM)_replica_bitcell_array.mag

$(SRAM_BUILD)/stamps/extract.sum: FORCE
	$(call stamp,scripts/sram_extract.tcl $(wildcard $(SRAM_MAG)/*.mag),$(shell magic --version))

$(SRAM_EXTRACT): $(SRAM_BUILD)/stamps/extract.sum
	@rm -rf $(SRAM_BUILD)/extract && mkdir -p $(SRAM_BUILD)/extract
	cp -r $(SRAM_MAG) $(SRAM_BUILD)/extract/mag
	{ sed -n '1,/^<< /p' $(SRAM_MAG)/$(SRAM_ARRAY_MAG) | sed '$$d'; sed -n '/^<< properties >>/,$$p' $(SRAM_MAG)/$(SRAM_ARRAY_MAG); } \
	    > $(SRAM_BUILD)/extract/mag/$(SRAM_ARRAY_MAG)
	cd $(SRAM_BUILD)/extract/mag && magic -dnull -noconsole -rcfile $(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.magicrc \
	    $(CURDIR)/scripts/sram_extract.tcl > ../extract.log 2>&1 && grep -q '^sram_extract: done' ../extract.log \
	    || { tail -20 $(SRAM_BUILD)/extract/extract.log; exit 1; }

# the macro LEF has no antenna figures, so each input pin gets a gate area for the antenna repair.
$(SRAM_LEF): $(KIT_SRAM_LEF) Makefile
	@mkdir -p $(@D)
	awk 'BEGIN { print "# generated by the Makefile from $(notdir $<): ANTENNAGATEAREA on each input pin" } \
	     /^NAMESCASESENSITIVE/ { next } { sub(/^VERSION 5.4 ;/, "VERSION 5.7 ;"); print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@.tmp && mv $@.tmp $@

$(STAMPS)/synth.sum: views FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) flow/settings/common.tcl $(CONSTRAINTS) $(SLOW_LIB) $(SRAM_LIB) $(SRAM_LEF) $(TECH_LEF) $(CELL_LEF),$(RTL_FILES) $(shell $(SYNTH_TOOL) --version))

$(STAMPS)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SRAM_LIB) $(SRAM_LEF) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/settings/floorplan.tcl $(CONSTRAINTS) $(SCAN_SWAP_TCL),$(shell $(PNR_TOOL) -version))

$(STAMPS)/grid.sum: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(FLOW_COMMON) flow/grid.tcl flow/taps.tcl flow/pdn.tcl flow/settings/grid.tcl,$(shell $(PNR_TOOL) -version))

$(STAMPS)/place.sum: $(GRID_DB) FORCE
	$(call stamp,$(GRID_DB) $(FLOW_COMMON) flow/place.tcl flow/capture_place.tcl flow/pins.tcl flow/reports.tcl flow/settings/place.tcl $(CONSTRAINTS) $(POST_GLOBAL_PLACE_TCL),$(shell $(PNR_TOOL) -version))

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "no RTL sources found"; exit 1; }
	@rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	SYNTH_DIR=$(BUILD)/synth $(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	$(PYTHON) scripts/cell_count.py $@ --lef $(CELL_LEF) --lef $(SRAM_LEF) > $(BUILD)/synth/cell_count.txt
	@cat $(BUILD)/synth/cell_count.txt

floorplan: $(FLOORPLAN_DB)
$(FLOORPLAN_DB): $(STAMPS)/floorplan.sum
	@rm -rf $(BUILD)/floorplan && mkdir -p $(BUILD)/floorplan
	STAGE=floorplan $(PNR_RUN) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl > /dev/null || { tail -30 $(BUILD)/floorplan/floorplan.log; exit 1; }

grid: $(GRID_DB)
$(GRID_DB): $(STAMPS)/grid.sum
	@rm -rf $(BUILD)/grid && mkdir -p $(BUILD)/grid
	STAGE=grid $(PNR_RUN) -log $(BUILD)/grid/grid.log flow/grid.tcl > /dev/null || { tail -30 $(BUILD)/grid/grid.log; exit 1; }

place: $(PLACE_DB)
$(PLACE_DB): $(STAMPS)/place.sum
	@rm -rf $(BUILD)/place && mkdir -p $(BUILD)/place
	STAGE=place $(PNR_RUN) -log $(BUILD)/place/place.log flow/place.tcl > /dev/null || { tail -30 $(BUILD)/place/place.log; exit 1; }
	$(PYTHON) scripts/cell_count.py $(BUILD)/place/$(TOP).v --lef $(CELL_LEF) --lef $(SRAM_LEF) > $(BUILD)/place/cell_count.txt
	@cat $(BUILD)/place/cell_count.txt

check: $(PLACE_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/$(TOP).def --floorplan-def $(BUILD)/floorplan/$(TOP).def \
	    --settings flow/settings --lef $(CELL_LEF) --lef $(SRAM_LEF) --require-scan

# synthesis through global placement, with the placed design held to its targets
flow-ci: place check
	$(PYTHON) scripts/check_flow_log.py $(BUILD)/place

picture: $(PLACE_DB)
	$(PYTHON) scripts/layout_picture.py --def $(BUILD)/place/$(TOP).def --macro-lef $(SRAM_LEF) --png $(BUILD)/place/$(TOP).png --threads $(THREADS)

# equivalence of the placed netlist and the source, in a real folder with its inputs one level down
EQUIV_DIR ?= $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equiv
equiv: $(PLACE_DB)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(BUILD)/synth/reference.v $(BUILD)/synth/reference.v.boxes $(EQUIV_DIR)/in/
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	cp $(BUILD)/place/$(TOP).v $(EQUIV_DIR)/in/placed.v
	cp $(SLOW_LIB) $(EQUIV_DIR)/in/slow.lib
	cp $(SRAM_LIB) $(EQUIV_DIR)/in/sram.lib
	echo "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status

# transistor-level runs of the extracted macro at each corner: port 1's read, dout1's earliest change and the
# clock pulse widths, then the setup and hold of every input, and the Liberty views from both
SRAM_CHAR := $(SRAM_BUILD)/char
SRAM_READ_JSON := $(foreach corner,$(SRAM_CORNERS),$(SRAM_CHAR)/$(corner)/read.json)
SRAM_INPUTS_JSON := $(foreach corner,$(SRAM_CORNERS),$(SRAM_CHAR)/$(corner)/inputs.json)
SPICE_VERSION = $(shell ngspice --version 2>/dev/null | grep -m1 -o 'ngspice-[0-9]*')

$(SRAM_BUILD)/stamps/read.sum: $(SRAM_EXTRACT) FORCE
	$(call stamp,$(SRAM_EXTRACT) $(wildcard $(SRAM_BUILD)/extract/mag/array/*.spice) scripts/sram_char_read.py scripts/sram_deck.py,$(SPICE_VERSION))

# The runs of record r22, in order: the read grid (ss with a 12.8 ns low phase, since the read does not finish
# in 6.4 ns there, one run for each clk1 slew), one round of each pulse-width sweep with the first widths that
# r22 used, clk1's low phase at ss and ff from the grid's reads, and read.json. Each deck takes about 6.7 GB and
# 17 minutes to set up, so at most SRAM_JOBS run at once (lock files in $(SRAM_CHAR)/slots); the whole takes
# about five hours at 6.
SRAM_JOBS ?= 6
SRAM_READ = $(PYTHON) scripts/sram_char_read.py --netlist $(SRAM_EXTRACT) --ext $(SRAM_BUILD)/extract/mag \
	--build $(SRAM_CHAR) --light --jobs $(SRAM_JOBS)
$(SRAM_READ_JSON) &: $(SRAM_BUILD)/stamps/read.sum
	$(SRAM_READ) --corners tt_025C_1v80,ff_n40C_1v95 --pulses "" --timeout 9000
	$(SRAM_READ) --corners ss_100C_1v60 --low 12.8 --split --pulses "" --timeout 9000
	$(SRAM_READ) --corners tt_025C_1v80 --slews "" --pulses clk1_low,clk1_high,clk0_low,clk0_high --rounds 1 \
	    --widths clk1_low=6.25,6.2,6.15,6.1,6.05 --widths clk0_low=5.6,4.8,4.0,3.4,2.9,2.4
	$(SRAM_READ) --corners ff_n40C_1v95 --slews "" --pulses clk1_high,clk0_low,clk0_high --rounds 1
	$(SRAM_READ) --corners ss_100C_1v60 --low 12.8 --slews "" --pulses clk1_high,clk0_low,clk0_high --rounds 1 \
	    --widths clk1_high=5.6,4.8,4.0,3.4,2.8,2.4,2.0 --timeout 9000
	$(SRAM_READ) --corners ss_100C_1v60,ff_n40C_1v95 --clk1-low-from-reads
	$(SRAM_READ) --collect

$(SRAM_BUILD)/stamps/inputs.sum: $(SRAM_EXTRACT) FORCE
	$(call stamp,$(SRAM_EXTRACT) scripts/sram_char_inputs.py,$(SPICE_VERSION))

$(SRAM_INPUTS_JSON) &: $(SRAM_BUILD)/stamps/inputs.sum
	$(PYTHON) scripts/sram_char_inputs.py --netlist $(SRAM_EXTRACT) --extract $(SRAM_BUILD)/extract/mag \
	    --flat-capacitance --grid full --out $(SRAM_CHAR) --work $(SRAM_CHAR)/inputs --jobs $(THREADS)

$(SRAM_BUILD)/stamps/lib.sum: $(SRAM_READ_JSON) $(SRAM_INPUTS_JSON) FORCE
	$(call stamp,$(SRAM_READ_JSON) $(SRAM_INPUTS_JSON) scripts/sram_liberty.py $(KIT_SRAM_LIB) tb/models/$(SRAM).v,)

# the Liberty views, and a Verilog timing view (the bench's model with the measured delays) for their judgement
$(SRAM_MEASURED_LIBS) $(SRAM_BUILD)/lib/$(SRAM).v &: $(SRAM_BUILD)/stamps/lib.sum
	$(PYTHON) scripts/sram_liberty.py --char $(SRAM_CHAR) --out $(SRAM_BUILD)/lib --kit $(KIT_SRAM_LIB)

# dout1 hold after the rising edge of clk1, from the SRAM's transistor netlist, at tt, ss and ff
sram-hold:
	$(PYTHON) scripts/sram_read_hold.py --build $(BUILD)/sram_read_hold --threads $(THREADS) \
	    --settings flow/settings/schedule.tcl

# sign-off's judgement of the measured views against the macro's own layout, apart from make signoff
sram-models: $(SRAM_MEASURED_LIBS) $(SRAM_BUILD)/lib/$(SRAM).v
	signoff run signoff/sram_models.toml -j $(THREADS) --out build/signoff_sram_models

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/grid $(BUILD)/place $(BUILD)/equiv $(BUILD)/stamps $(BUILD)/views \
	    $(BUILD)/flow_views

# clock tree, routing and hand-off views
-include flow/backend.mk

# continuous integration and project checks
-include ci.mk

# The whole sign-off: every stage from the sources to GDS and the hand-off views, the sign-off command, the
# project's own checks of what the command does not measure, and the timing of the layout with the measured
# SRAM views. Each runs whatever failed before it.
# SIGNOFF_FLAGS passes options to the sign-off command, such as --record for a run that updates runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory gds handoff || status=1; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for check in schedule scan-shift fourstate sram-hold sram-paths; do \
	    $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	exit $$status
