CI_BUILD := build/ci
CI_FLOW := $(CI_BUILD)/flow
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D views=$(BUILD)/views
SCAN_CHAINS = $(SCAN_REPORT_DIR)/chains.rpt

# parts of the CI run in order, each with its limit in seconds (145 minutes in all)
CI_PARTS := test-model:300 bench:600 reset-crossings:300 flow-ci:1800 equiv:1500 early:1200 fourstate:300 \
    scan-shift:600 negative:300 mutants:1800

.PHONY: ci test-model bench reset-crossings mutants early scan-shift negative

test-model:
	$(PYTHON) -m pytest -q tests

bench:
	$(SIGNOFF_RUN) --only lock,design,bench --out $(CI_BUILD)/bench

# reset-domain crossings of the RTL, against the list of safe ones in scripts/reset_crossings.toml
reset-crossings:
	$(PYTHON) scripts/check_reset_crossings.py --top $(TOP) --config scripts/reset_crossings.toml --lib $(SLOW_LIB) \
	    --lib $(KIT_SRAM_LIB) --work $(CI_BUILD)/reset_crossings $(RTL_FILES)

# the bench again, its coverage (from RTL freeze on), then once for each mutant
mutants:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/mutants

early: $(PLACE_DB)
	$(SIGNOFF_RUN) --early $(BUILD)/place/$(TOP).def --out $(CI_BUILD)/early

# the four-state run is the testbench's own target
-include tb/fourstate.mk

scan-shift: $(PLACE_DB)
	$(PYTHON) scripts/scan_shift.py --netlist $(BUILD)/place/$(TOP).v --chains $(SCAN_CHAINS) \
	    --work $(CI_BUILD)/scan_shift --command '$(SCAN_SIM_COMMAND)'

# each check once more on a copy of its input broken on purpose, which it must fail
negative: $(PLACE_DB)
	PYTHON=$(PYTHON) FOURSTATE_FILES='$(FOURSTATE_FILES)' RTL_FILES='$(RTL_FILES)' scripts/negative_checks.sh $(BUILD) \
	    $(CI_BUILD)/negative

# Every part runs, whatever failed before it, and one that can't start or overruns its limit fails.
# The flow runs in a folder of its own, and the parts after flow-ci take the layout as flow-ci left it. It
# reads the derated SRAM views alone, since the measured ones take a transistor-level characterization.
ci:
	@rm -rf $(CI_BUILD)/logs && mkdir -p $(CI_BUILD)/logs
	@passed=0; failed=0; \
	for entry in $(CI_PARTS); do \
	    part=$${entry%%:*}; limit=$${entry##*:}; log=$(CI_BUILD)/logs/$$part.log; \
	    options="BUILD=$(CI_FLOW) SRAM_INPUT_CHECKS=derated"; \
	    case $$part in equiv|early|scan-shift|negative) options="$$options -o $(CI_FLOW)/place/$(TOP).odb";; esac; \
	    case $$part in equiv) options="$$options EQUIV_DIR=$$(cd $(CI_BUILD) && pwd -P)/equiv";; esac; \
	    start=$$(date +%s); \
	    timeout -k 30 $$limit $(MAKE) --no-print-directory $$options $$part > $$log 2>&1; status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status -eq 0 ]; then \
	        passed=$$((passed + 1)); echo "PASS  $$part ($$seconds s)"; \
	    else \
	        failed=$$((failed + 1)); \
	        if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then reason="timed out after $$limit s"; else reason="exit $$status"; fi; \
	        echo "FAIL  $$part ($$reason, $$seconds s), log in $$log"; \
	        tail -15 $$log | sed 's/^/      /'; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
