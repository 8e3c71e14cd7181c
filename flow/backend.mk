FAST_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export FAST_LIB TYPICAL_LIB

BACKEND_COMMON := $(FLOW_COMMON) flow/timing.tcl flow/settings/cts.tcl
CTS_DB := $(BUILD)/cts/$(TOP).odb
ROUTE_DB := $(BUILD)/route/$(TOP).odb
FINAL_DB := $(BUILD)/final/$(TOP).odb

.PHONY: cts route final gds handoff schedule

$(STAMPS)/cts.sum: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(BACKEND_COMMON) flow/cts.tcl $(CONSTRAINTS) $(FAST_LIB) $(TYPICAL_LIB),$(shell $(PNR_TOOL) -version) $(CTS_OPTIONS))

cts: $(CTS_DB)
$(CTS_DB): $(STAMPS)/cts.sum
	@rm -rf $(BUILD)/cts && mkdir -p $(BUILD)/cts
	STAGE=cts $(PNR_RUN) -log $(BUILD)/cts/cts.log flow/cts.tcl > /dev/null || { tail -30 $(BUILD)/cts/cts.log; exit 1; }

$(STAMPS)/route.sum: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(BACKEND_COMMON) flow/route.tcl flow/settings/route.tcl $(CONSTRAINTS),$(shell $(PNR_TOOL) -version))

route: $(ROUTE_DB)
$(ROUTE_DB): $(STAMPS)/route.sum
	@rm -rf $(BUILD)/route && mkdir -p $(BUILD)/route
	STAGE=route $(PNR_RUN) -log $(BUILD)/route/route.log flow/route.tcl > /dev/null || { tail -30 $(BUILD)/route/route.log; exit 1; }

$(STAMPS)/final.sum: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(BACKEND_COMMON) flow/final.tcl $(CONSTRAINTS),$(shell $(PNR_TOOL) -version))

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

# skew schedule, insertion, skew, clock-pin slew and hold-cell share of the final layout
schedule: $(FINAL_DB)
	$(PYTHON) scripts/skew_schedule.py $(BUILD)/final | tee $(BUILD)/final/schedule.rst

# hand-off views: layout, netlist, parasitics, constraints, abstract and one timing model for each corner
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
handoff: $(FINAL_GDS)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(FINAL_GDS) $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).spef $(HANDOFF)/
	cp constraints/func.sdc constraints/shift.sdc constraints/environment.sdc constraints/sram_derate.sdc $(HANDOFF)/
	for corner in $(HANDOFF_CORNERS); do \
	    STAGE=final VIEW_CORNER=$$corner $(PNR_RUN) -log $(HANDOFF)/views_$$corner.log flow/views.tcl > /dev/null || \
	        { tail -30 $(HANDOFF)/views_$$corner.log; exit 1; }; \
	done
