FAST_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export FAST_LIB TYPICAL_LIB

BACKEND_COMMON := $(FLOW_COMMON) flow/timing.tcl flow/settings/cts.tcl
CTS_DB := $(BUILD)/cts/$(TOP).odb
ROUTE_DB := $(BUILD)/route/$(TOP).odb
ECO_DB := $(BUILD)/eco/$(TOP).odb
ANTENNA_DB := $(BUILD)/antenna/$(TOP).odb
FINAL_DB := $(BUILD)/final/$(TOP).odb

.PHONY: cts route eco antenna final gds handoff schedule

# empty: the route settings' own bound on setup at global route
ROUTE_LEAST_GLOBAL_SLACK ?=
export ROUTE_LEAST_GLOBAL_SLACK

$(STAMPS)/cts.sum: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(BACKEND_COMMON) flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl $(CONSTRAINTS) $(FAST_LIB) $(TYPICAL_LIB) $(SRAM_LIBS),$(shell $(PNR_TOOL) -version) $(CTS_OPTIONS) $(LATE_REPAIR_TIMING_OPTIONS))

cts: $(CTS_DB)
$(CTS_DB): $(STAMPS)/cts.sum
	@rm -rf $(BUILD)/cts && mkdir -p $(BUILD)/cts
	STAGE=cts $(PNR_RUN) -log $(BUILD)/cts/cts.log flow/cts.tcl > /dev/null || { tail -30 $(BUILD)/cts/cts.log; exit 1; }

$(STAMPS)/route.sum: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(BACKEND_COMMON) flow/route.tcl flow/clock_balance.tcl flow/settings/route.tcl $(CONSTRAINTS),$(shell $(PNR_TOOL) -version) $(ROUTE_LEAST_GLOBAL_SLACK) $(LATE_REPAIR_TIMING_OPTIONS))

route: $(ROUTE_DB)
$(ROUTE_DB): $(STAMPS)/route.sum
	@rm -rf $(BUILD)/route && mkdir -p $(BUILD)/route
	STAGE=route $(PNR_RUN) -log $(BUILD)/route/route.log flow/route.tcl > /dev/null || { tail -30 $(BUILD)/route/route.log; exit 1; }

$(STAMPS)/eco.sum: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(foreach corner,$(SRAM_CORNERS),$(BUILD)/route/$(TOP)_$(corner).spef) $(BACKEND_COMMON) flow/eco.tcl flow/clock_balance.tcl flow/settings/route.tcl $(CONSTRAINTS),$(shell $(PNR_TOOL) -version))

# ECO: branch balance on the routed wires
eco: $(ECO_DB)
$(ECO_DB): $(STAMPS)/eco.sum
	@rm -rf $(BUILD)/eco && mkdir -p $(BUILD)/eco
	STAGE=eco $(PNR_RUN) -log $(BUILD)/eco/eco.log flow/eco.tcl > /dev/null || { tail -30 $(BUILD)/eco/eco.log; exit 1; }

# Antennas as sign-off judges them: the routed DEF is checked with the platform's LEFs and the run-time SRAM
# LEF, since the router's own check counted diffusion that sign-off's does not at the SRAMs' met4 pins. A
# buffer goes beside each macro pin found, and the repaired layout must check clean.
PLATFORM_LEF_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/sky130hd/lef
ANTENNA_CHECK_RUN = PLATFORM_TECH_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef \
	PLATFORM_CELL_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	openroad -no_splash -no_init -threads $(THREADS) -exit -log
$(STAMPS)/antenna.sum: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DB) $(BACKEND_COMMON) flow/antenna.tcl flow/antenna_check.tcl flow/settings/route.tcl flow/settings/antenna.tcl $(SRAM_LEF),$(shell $(PNR_TOOL) -version) $(shell openroad -version))

antenna: $(ANTENNA_DB)
$(ANTENNA_DB): $(STAMPS)/antenna.sum
	@rm -rf $(BUILD)/antenna && mkdir -p $(BUILD)/antenna
	ANTENNA_DEF=$(BUILD)/eco/$(TOP).def ANTENNA_REPORT=$(BUILD)/antenna/found.rpt ANTENNA_CLEAN=0 \
	    $(ANTENNA_CHECK_RUN) $(BUILD)/antenna/found.log flow/antenna_check.tcl > /dev/null || \
	    { tail -30 $(BUILD)/antenna/found.log; exit 1; }
	STAGE=antenna ANTENNA_FOUND=$(BUILD)/antenna/found.rpt $(PNR_RUN) -log $(BUILD)/antenna/antenna.log flow/antenna.tcl \
	    > /dev/null || { tail -30 $(BUILD)/antenna/antenna.log; exit 1; }
	ANTENNA_DEF=$(BUILD)/antenna/$(TOP).def ANTENNA_REPORT=$(BUILD)/antenna/check.rpt ANTENNA_CLEAN=1 \
	    $(ANTENNA_CHECK_RUN) $(BUILD)/antenna/check.log flow/antenna_check.tcl > /dev/null || \
	    { tail -30 $(BUILD)/antenna/check.log; exit 1; }
	@grep -h '^antenna violations' $(BUILD)/antenna/found.log $(BUILD)/antenna/antenna.log $(BUILD)/antenna/check.log

$(STAMPS)/final.sum: $(ANTENNA_DB) FORCE
	$(call stamp,$(ANTENNA_DB) $(BACKEND_COMMON) flow/final.tcl $(CONSTRAINTS),$(shell $(PNR_TOOL) -version))

final: $(FINAL_DB)
$(FINAL_DB): $(STAMPS)/final.sum
	@rm -rf $(BUILD)/final && mkdir -p $(BUILD)/final
	STAGE=final $(PNR_RUN) -log $(BUILD)/final/final.log flow/final.tcl > /dev/null || { tail -30 $(BUILD)/final/final.log; exit 1; }

# GDS: the routed DEF with the kit's cell and macro layouts
PLATFORM_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/sky130hd
FINAL_GDS := $(BUILD)/final/$(TOP).gds
KIT_CELL_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
KIT_SRAM_GDS := $(KIT)/sky130_sram_macros/gds/$(SRAM).gds

gds: $(FINAL_GDS)
$(FINAL_GDS): $(FINAL_DB) scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $(BUILD)/final/$(TOP).def --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --gds $(KIT_CELL_GDS) --gds $(KIT_SRAM_GDS) \
	    --top $(TOP) --out $(@:.gds=.tmp.gds) && mv $(@:.gds=.tmp.gds) $@

# skew schedule, insertion, skew, clock-pin slew, read capture and hold-cell share of the final layout
SCHEDULE_DIR := $(BUILD)/schedule
SCHEDULE_RUN ?= unrecorded
SCHEDULE_COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git diff --quiet HEAD -- 2>/dev/null || echo +changes)
schedule: $(FINAL_DB)
	@rm -rf $(SCHEDULE_DIR) && mkdir -p $(SCHEDULE_DIR)
	STAGE=schedule $(SIGNOFF_SRAM_ENV) $(PNR_RUN) -log $(SCHEDULE_DIR)/schedule.log flow/schedule.tcl > /dev/null || { tail -30 $(SCHEDULE_DIR)/schedule.log; exit 1; }
	$(PYTHON) scripts/skew_schedule.py --build $(BUILD) --settings flow/settings --run '$(SCHEDULE_RUN)' \
	    --commit '$(SCHEDULE_COMMIT)' --out doc/schedule.rst

# Hand-off views: the GDS, netlists with and without supplies, and for each corner the parasitics, the
# constraints of both modes and a timing model, with the block's abstract. Each corner's constraints and
# model are written in a session of their own, with that corner's Liberty alone, sign-off's SRAM view among them.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_HEADER := generated by make handoff (flow/views.tcl
VIEW_RUN = STAGE=final $(SIGNOFF_SRAM_ENV) $(PNR_RUN)

handoff: $(FINAL_GDS)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/work
	cp $(FINAL_GDS) $(HANDOFF)/
	VIEW_STEP=layout $(VIEW_RUN) -log $(HANDOFF)/work/layout.log flow/views.tcl > /dev/null || \
	    { tail -30 $(HANDOFF)/work/layout.log; exit 1; }
	$(PYTHON) scripts/lef_abstract.py --lef $(HANDOFF)/work/$(TOP).lef --supply $(HANDOFF)/work/supply_shapes.txt \
	    --tech-lef $(TECH_LEF) --header '$(HANDOFF_HEADER), scripts/lef_abstract.py) from the final layout' \
	    --out $(HANDOFF)/$(TOP).lef
	for corner in $(HANDOFF_CORNERS); do \
	    for step in constraints check model; do \
	        VIEW_STEP=$$step VIEW_CORNER=$$corner $(VIEW_RUN) -log $(HANDOFF)/work/$${step}_$$corner.log flow/views.tcl \
	            > /dev/null || { tail -30 $(HANDOFF)/work/$${step}_$$corner.log; exit 1; }; \
	    done; \
	    { echo "/* $(HANDOFF_HEADER)) from the final layout at $$corner */"; \
	      sed '1{/^\/\*.*\*\/$$/d}' $(HANDOFF)/work/$(TOP)_$$corner.lib; } > $(HANDOFF)/$(TOP)_$$corner.lib || exit 1; \
	done
	@grep -h '^written' $(HANDOFF)/work/check_*.log

# the committed abstract and timing models, taken from the last hand-off build
.PHONY: handoff-views
handoff-views:
	@test -f $(HANDOFF)/$(TOP).lef || { echo "no hand-off views in $(HANDOFF): run make handoff"; exit 1; }
	mkdir -p views
	cp $(HANDOFF)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib) views/

# The final layout timed with the measured SRAM views at each corner, in a session of its own, in both modes:
# the read and its hold against dout1's earliest change, setup and hold into both ports, the clock pulse widths
# at the macros and dout1's transition. Misses are listed and do not fail the target, since sign-off judges
# the derated view. A figure that can't be made does.
SRAM_PATHS_DIR := $(BUILD)/final/sram_paths
SRAM_PATHS_ENV = SRAM_LIB_SS=$(SRAM_BUILD)/lib/ss_100C_1v60/$(SRAM).lib SRAM_LIB_TT=$(SRAM_BUILD)/lib/tt_025C_1v80/$(SRAM).lib \
	SRAM_LIB_FF=$(SRAM_BUILD)/lib/ff_n40C_1v95/$(SRAM).lib
.PHONY: sram-paths
sram-paths: $(FINAL_DB)
	@rm -rf $(SRAM_PATHS_DIR) && mkdir -p $(SRAM_PATHS_DIR)
	@for file in $(SRAM_MEASURED_LIBS) $(FINAL_DB) $(foreach corner,$(SRAM_CORNERS),$(BUILD)/final/$(TOP)_$(corner).spef); do \
	    test -f $$file || { echo "sram-paths: $$file is missing"; exit 1; }; \
	done
	@for corner in $(SRAM_CORNERS); do \
	    echo "sram-paths: $$corner"; \
	    SRAM_PATHS_CORNER=$$corner SRAM_PATHS=$(SRAM_PATHS_DIR)/$$corner.tsv STAGE=final $(SRAM_PATHS_ENV) \
	        $(PNR_RUN) -log $(SRAM_PATHS_DIR)/$$corner.log flow/sram_paths.tcl > /dev/null || \
	        { tail -30 $(SRAM_PATHS_DIR)/$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/sram_paths.py --out $(BUILD)/final/sram_paths.tsv $(foreach corner,$(SRAM_CORNERS),$(SRAM_PATHS_DIR)/$(corner).tsv)

# every setup endpoint that misses at ss and tt, by class (read, into an SRAM, logic)
.PHONY: failing-endpoints
failing-endpoints: $(FINAL_DB)
	FAILING_ENDPOINTS=$(BUILD)/final/failing_endpoints.tsv STAGE=final $(SIGNOFF_SRAM_ENV) $(PNR_RUN) -log $(BUILD)/final/failing_endpoints.log \
	    flow/failing_endpoints.tcl > /dev/null || { tail -30 $(BUILD)/final/failing_endpoints.log; exit 1; }
	@grep -v '^#' $(BUILD)/final/failing_endpoints.tsv | awk -F'\t' 'NR > 1 { n[$$1 " " $$2]++ } END { for (k in n) print k, n[k] }' | sort
