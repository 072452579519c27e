# Changsha-RELOC: build, test and sign-off
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/reloc.toml

help:
	@echo "make lint          lint the RTL"
	@echo "make bench         run the testbench"
	@echo "make model         run the protocol models (outside CI)"
	@echo "make synth place   synthesis and the layout through placement"
	@echo "make ci            what CI runs"

include flow/flow.mk
-include tb/tb.mk
-include model/model.mk
-include tests/unit/unit.mk
include tests/scan/scan.mk
include flow/layout_checks.mk
include flow/views.mk

RTL_LIST := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module reloc $(RTL_LIST) $(wildcard tb/models/*.v)

.PHONY: help lint

# FLOW CHECKS
# Unconstrained endpoints, illegal macros, unconnected supplies, placement and slack of the placed
# design; a miss fails unless signoff/pending lists it.
check-place: $(PLACE_OUT)
	$(LAYOUT_ENV) STAGE_IN=$(PLACE_OUT) STAGE_OUT=$(BUILD)/check_place $(LAYOUT_CMD) flow/check_stage.tcl > $(BUILD)/logs/check_place.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/check_place.log; exit 1; }
	python3 scripts/check_flow.py --stage place \
	  --expect unconstrained_endpoints,illegal_macros,unconnected_supply_pins,name_clashes,placement_errors,setup_slack_ns,hold_slack_ns \
	  $(BUILD)/logs/check_place.log
.PHONY: check-place

# The same checks on the final routed layout, with unrouted nets and the router's checker, timed at
# both corners on extracted wires.
check-route: $(FINAL_OUT)
	$(LAYOUT_ENV) CHECK_ROUTED=1 STAGE_IN=$(FINAL_OUT) STAGE_OUT=$(BUILD)/check_route $(LAYOUT_CMD) flow/check_stage.tcl > $(BUILD)/logs/check_route.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/check_route.log; exit 1; }
	python3 scripts/check_flow.py --stage route \
	  --expect unconstrained_endpoints,illegal_macros,unconnected_supply_pins,name_clashes,placement_errors,unrouted_nets,router_violations,setup_slack_ns,hold_slack_ns \
	  $(BUILD)/logs/check_route.log
.PHONY: check-route

# The judge must fail every figure of a bad log, and a figure that is missing.
test-check-flow:
	@if python3 scripts/check_flow.py --stage place --pending /dev/null tests/cases/check_flow/bad_place.log > build/test_check_flow.log; then \
	  cat build/test_check_flow.log; echo "test-check-flow: the bad log passed"; exit 1; fi
	@test "$$(grep -c '^FAIL' build/test_check_flow.log)" -eq 7 || { cat build/test_check_flow.log; echo "test-check-flow: not every item failed"; exit 1; }
	@echo "test-check-flow: every item of the bad log failed"
.PHONY: test-check-flow

# CI
# Every step runs; the last line counts them.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS := ci-function bench ci-place ci-check-place cts clock-report test-clock-report ci-route ci-check-route clock-report-final equiv test-equiv gds test-merge-gds test-route-rules check-gds-layers test-check-gds-layers grid-share test-grid-share vt-report test-vt-report scan-sim test-scan-sim check-power-sources ci-early ci-floorplan test-check-floorplan test-check-flow test-picture test-derive-tech xcheck test-xcheck unit test-unit test-views

# run_steps name, steps: runs every step to the end, then counts them in build/name.results
define run_steps
	@mkdir -p build; rm -f build/$(1).results
	@for step in $(2); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "pass $$step" >> build/$(1).results; \
	  else echo "FAIL $$step" >> build/$(1).results; fi; \
	done
	@cat build/$(1).results
	@echo "$(1): $$(grep -c '^pass' build/$(1).results) passed, $$(grep -c '^FAIL' build/$(1).results) failed"
	@! grep -q '^FAIL' build/$(1).results
endef

ci:
	$(call run_steps,ci,$(CI_STEPS))

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci-function

ci-place: place place-report

ci-check-place: check-place

ci-route: final

ci-check-route: check-route

ci-early: signoff-early

ci-floorplan: check-floorplan

.PHONY: ci ci-function ci-place ci-check-place ci-route ci-check-route ci-early ci-floorplan

# PICTURE
# runs/reloc_layout.png and runs/reloc_congestion.png are made by this target from the final DEF and
# the global router's congestion report.
GRT_CONGESTION := $(BUILD)/reports/layout/grt_congestion.rpt
PICTURE_CMD = $(PYTHON_EXE) scripts/layout_picture.py --lef $(CELL_LEFS) $(MACRO_LEFS) --width 640
picture: $(FINAL_OUT)
	$(PICTURE_CMD) --def $(FINAL_DEF) --out runs/reloc_layout.png \
	  --congestion $(GRT_CONGESTION) --congestion-out runs/reloc_congestion.png

# The picture script must draw the small case and refuse a broken DEF statement and a broken report line.
PICTURE_CASES := tests/cases/picture
PICTURE_TEST := build/test_picture
test-picture:
	@mkdir -p $(PICTURE_TEST)
	$(PICTURE_CMD) --def $(PICTURE_CASES)/block.def --out $(PICTURE_TEST)/block.png \
	  --congestion $(PICTURE_CASES)/congestion.rpt --congestion-out $(PICTURE_TEST)/congestion.png > $(PICTURE_TEST)/good.log
	@grep -q "^picture: 4 cells, 1 by name, 2 by nets in 1 rounds, 1 clock tree, 0 unassigned" $(PICTURE_TEST)/good.log \
	  || { cat $(PICTURE_TEST)/good.log; echo "test-picture: the small case was assigned wrongly"; exit 1; }
	@if $(PICTURE_CMD) --def $(PICTURE_CASES)/bad_block.def --out $(PICTURE_TEST)/bad.png > $(PICTURE_TEST)/bad_def.log 2>&1; then \
	  cat $(PICTURE_TEST)/bad_def.log; echo "test-picture: the broken DEF was drawn"; exit 1; fi
	@grep "bad_block.def:11: component statement not understood" $(PICTURE_TEST)/bad_def.log \
	  || { cat $(PICTURE_TEST)/bad_def.log; echo "test-picture: the broken DEF was not refused at its line"; exit 1; }
	@if $(PICTURE_CMD) --def $(PICTURE_CASES)/block.def --out $(PICTURE_TEST)/bad.png \
	  --congestion $(PICTURE_CASES)/bad_congestion.rpt --congestion-out $(PICTURE_TEST)/bad_congestion.png > $(PICTURE_TEST)/bad_report.log 2>&1; then \
	  cat $(PICTURE_TEST)/bad_report.log; echo "test-picture: the broken report was drawn"; exit 1; fi
	@grep "bad_congestion.rpt:7: expected capacity and usage" $(PICTURE_TEST)/bad_report.log \
	  || { cat $(PICTURE_TEST)/bad_report.log; echo "test-picture: the broken report was not refused at its line"; exit 1; }
	@echo "test-picture: the small case drawn, the broken DEF and report refused"
.PHONY: picture test-picture

# FOUR-STATE CHECK
# No control output is unknown after reset, in a four-state simulation from unknown registers.
XCHECK_FILES = $(RTL_LIST) $(wildcard tb/models/*.v) tests/xcheck/reloc_xcheck_tb.sv
xcheck:
	@mkdir -p build/xcheck
	$(SIM_CMD) $(XCHECK_FILES) --top reloc_xcheck_tb --seed 1 > build/xcheck/xcheck.log 2>&1 || { tail -5 build/xcheck/xcheck.log; exit 1; }
	@grep -q "^xcheck: 1 passed, 0 failed" build/xcheck/xcheck.log || { tail -5 build/xcheck/xcheck.log; exit 1; }
	@grep "^xcheck:" build/xcheck/xcheck.log

# The check must fail when a register behind a control output loses its reset.
test-xcheck:
	@rm -rf build/xcheck_bad; mkdir -p build/xcheck_bad
	cp rtl/*.sv build/xcheck_bad/
	sed -i "/^      init_done <= 1'b0;$$/d" build/xcheck_bad/reloc_directory.sv
	@! grep -q "init_done <= 1'b0;" build/xcheck_bad/reloc_directory.sv
	@if $(SIM_CMD) $(subst rtl/,build/xcheck_bad/,$(RTL_LIST)) $(wildcard tb/models/*.v) tests/xcheck/reloc_xcheck_tb.sv \
	    --top reloc_xcheck_tb --seed 1 > build/xcheck_bad/xcheck.log 2>&1 \
	    && grep -q "^xcheck: 1 passed" build/xcheck_bad/xcheck.log; then \
	  echo "test-xcheck: the unreset register passed"; exit 1; fi
	@grep "^xcheck:\|unknown control" build/xcheck_bad/xcheck.log | head -3
	@echo "test-xcheck: the check failed on the unreset register"
.PHONY: xcheck test-xcheck

# SIGN-OFF
# The whole sign-off run on the final layout, then the project's own checks of what the command
# does not measure. Every step runs; make fails if one fails. The drop estimate judges the drop at
# the specification's macro power, since the command counts the staging macros at their Liberty power.
SIGNOFF_JOBS ?= 4             # four jobs: about 30 GB and 290 minutes for the whole run at this size
SIGNOFF_STEPS := signoff-run ir-estimate test-ir-estimate check-route clock-report-final grid-share vt-report check-gds-layers scan-sim xcheck check-power-sources views

signoff-run: final gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

signoff:
	$(call run_steps,signoff,$(SIGNOFF_STEPS))
.PHONY: signoff signoff-run
