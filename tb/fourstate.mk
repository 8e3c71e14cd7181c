# four-state run from reset; SIM_FOURSTATE comes from the tools include
FOURSTATE_DIR := build/tb/fourstate
FOURSTATE_FILES := rtl/trd_pkg.sv $(filter-out rtl/trd_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard tb/models/*.v)) tb/fourstate_tb.sv

.PHONY: fourstate
fourstate:
	@test -n "$(SIM_FOURSTATE)" || { echo "SIM_FOURSTATE is not set by the tools include"; exit 1; }
	@mkdir -p $(FOURSTATE_DIR)
	@printf '%s\n' $(FOURSTATE_FILES) > $(FOURSTATE_DIR)/files.f
	$(call SIM_FOURSTATE,$(FOURSTATE_DIR)/files.f,fourstate_tb) > $(FOURSTATE_DIR)/run.log 2>&1 || { tail -20 $(FOURSTATE_DIR)/run.log; exit 1; }
	@grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/run.log || { tail -20 $(FOURSTATE_DIR)/run.log; exit 1; }
	@grep -E 'core cycles|^note' $(FOURSTATE_DIR)/run.log
