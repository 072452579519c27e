DESIGN := reloc
BUILD := build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_DIR := build/tech/asap7_m7
FLOW_THREADS ?= 4
PYTHON ?= python3

include tools/tools.mk

# LIBRARIES
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_LIST ?= LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACROS := fakeram_256x64 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TECH_LEF := $(TECH_DIR)/lef/asap7_tech_7m.lef
SYNTH_DONT_USE := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*
DONT_USE := $(filter-out SDF*,$(SYNTH_DONT_USE))

export TECH_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS FLOW_THREADS DESIGN DONT_USE

# SOURCES
RTL_FILES ?= rtl/reloc_pkg.sv $(filter-out rtl/reloc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC := constraints/reloc_flow.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SETTINGS := flow/settings.tcl

# STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Its stamp holds the
# checksums of its inputs and its settings words, and is rewritten only when they differ.
.SECONDEXPANSION:
$(BUILD)/stamps/%.sum: $$(STAGE_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAGE_INPUTS_$*); echo '$(STAGE_WORDS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* inputs changed"; fi

FORCE:
.PHONY: FORCE

# TECHNOLOGY
STAGE_INPUTS_tech := flow/tech/derive_tech.py
STAGE_WORDS_tech := $(PLATFORM_DIR)
$(TECH_DIR)/derived.txt: $(BUILD)/stamps/tech.sum
	$(PYTHON) flow/tech/derive_tech.py --platform $(PLATFORM_DIR) --out $(TECH_DIR) > $(BUILD)/tech.log

# SYNTHESIS
SYNTH_OUT := $(BUILD)/1_synth.v
STAGE_INPUTS_synth := $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(TECH_DIR)/derived.txt
STAGE_WORDS_synth := $(VT_LIST) | $(SYNTH_DONT_USE)
$(SYNTH_OUT): $(BUILD)/stamps/synth.sum | $(BUILD)/logs
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_CMD) $@.tmp.v $(BUILD)/reports/synth $(BUILD)/synth_stages $(FLOW_SDC) $(RTL_FILES) > $(BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	mv $@.tmp.v $@

$(BUILD)/logs:
	mkdir -p $@

# ROUTER RULES
# Rules beyond the technology LEF, read before detailed routing. They stay in the database, so only
# the stages from detailed routing on rerun when they change.
ROUTE_RULES := tools/route_rules.tcl
ROUTE_RULES_LEF := flow/route_rules.lef
export ROUTE_RULES ROUTE_RULES_LEF

# LAYOUT STAGES
# stage_rule name, script, input database, further inputs
LAYOUT_ENV = FLOW_SDC=$(FLOW_SDC) REPORTS=$(BUILD)/reports/layout
FLOW_COMMON := flow/setup.tcl $(SETTINGS) $(SDC_FILES) tools/tools.mk $(TECH_DIR)/derived.txt

define stage_rule
STAGE_INPUTS_$(1) := $(2) $(3) $(FLOW_COMMON) $(4)
STAGE_WORDS_$(1) := $(VT_LIST) | $(DONT_USE)
$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1).sum | $(BUILD)/logs
	$(LAYOUT_ENV) STAGE_IN=$(3) STAGE_OUT=$(BUILD)/$(1) $(LAYOUT_CMD) $(2) > $(BUILD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
	@grep -h "^floorplan:\|^scan:\|^place:" $(BUILD)/logs/$(1).log || true
endef

$(eval $(call stage_rule,2_1_floorplan,flow/floorplan.tcl,$(SYNTH_OUT),flow/pins.tcl))
$(eval $(call stage_rule,2_2_grid,flow/grid.tcl,$(BUILD)/2_1_floorplan.odb))
$(eval $(call stage_rule,2_3_scan,flow/scan_swap.tcl,$(BUILD)/2_2_grid.odb))
$(eval $(call stage_rule,3_1_place_initial,flow/place_initial.tcl,$(BUILD)/2_3_scan.odb,flow/scan_stitch.tcl flow/pins.tcl))
$(eval $(call stage_rule,3_2_place_timing,flow/place_timing.tcl,$(BUILD)/3_1_place_initial.odb))
$(eval $(call stage_rule,3_3_resize,flow/resize.tcl,$(BUILD)/3_2_place_timing.odb))
$(eval $(call stage_rule,3_4_place,flow/place_detail.tcl,$(BUILD)/3_3_resize.odb,$(SETUP_REPAIR)))
$(eval $(call stage_rule,4_1_cts,flow/clock.tcl,$(BUILD)/3_4_place.odb,$(SETUP_REPAIR)))
$(eval $(call stage_rule,5_1_route_global,flow/route_global.tcl,$(BUILD)/4_1_cts.odb,flow/clock_balance.tcl))
$(eval $(call stage_rule,5_2_route,flow/route_detail.tcl,$(BUILD)/5_1_route_global.odb,$(CLOCK_ROUTE) $(ROUTE_RULES) $(ROUTE_RULES_LEF) flow/route_cleanup.tcl))
$(eval $(call stage_rule,6_1_eco,flow/eco.tcl,$(BUILD)/5_2_route.odb,$(ECO_REPAIR) $(CLOCK_ROUTE) flow/clock_balance.tcl flow/route_cleanup.tcl))
$(eval $(call stage_rule,6_final,flow/final.tcl,$(BUILD)/6_1_eco.odb))

FLOORPLAN_OUT := $(BUILD)/2_3_scan.odb
PLACE_OUT := $(BUILD)/3_4_place.odb
PLACE_DEF := $(BUILD)/3_4_place.def
CTS_OUT := $(BUILD)/4_1_cts.odb
GRT_OUT := $(BUILD)/5_1_route_global.odb
ROUTE_OUT := $(BUILD)/5_2_route.odb
ECO_OUT := $(BUILD)/6_1_eco.odb
FINAL_OUT := $(BUILD)/6_final.odb
FINAL_DEF := $(BUILD)/6_final.def
FINAL_NETLIST := $(BUILD)/6_final.v

$(FINAL_NETLIST): $(FINAL_OUT)
	@test -f $@

# NETLIST
PLACE_NETLIST := $(BUILD)/3_4_place.v
STAGE_INPUTS_netlist := flow/write_netlist.tcl $(PLACE_OUT) $(FLOW_COMMON)
STAGE_WORDS_netlist := $(VT_LIST)
$(PLACE_NETLIST): $(BUILD)/stamps/netlist.sum | $(BUILD)/logs
	$(LAYOUT_ENV) STAGE_IN=$(PLACE_OUT) STAGE_OUT=$(BUILD)/3_4_place $(LAYOUT_CMD) flow/write_netlist.tcl > $(BUILD)/logs/write_netlist.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/write_netlist.log; exit 1; }
	@grep -h "^netlist:" $(BUILD)/logs/write_netlist.log || true

include tools/equiv.mk

# GDS
# The routed DEF streamed with the derived technology's layer map, the standard cells' layouts
# merged in. The SRAM macros have no layout in the platform and stay as their abstracts' cells.
FINAL_GDS := $(BUILD)/6_final.gds
CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
PYTHON_EXE ?= /opt/eda/bin/python3
STAGE_INPUTS_gds := scripts/merge_gds.py $(FINAL_OUT) $(TECH_DIR)/derived.txt
STAGE_WORDS_gds := $(VT_LIST)
$(FINAL_GDS): $(BUILD)/stamps/gds.sum
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL_DEF) --lyt $(TECH_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty $(MACROS) \
	  --top $(DESIGN) --out $@.tmp.gds > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	mv $@.tmp.gds $@
	@cat $(BUILD)/logs/gds.log

gds: $(FINAL_GDS)
.PHONY: gds


# REPORTS
place-report: $(PLACE_OUT)
	$(LAYOUT_ENV) STAGE_IN=$(PLACE_OUT) STAGE_OUT=$(BUILD)/report_place $(LAYOUT_CMD) flow/report_place.tcl > $(BUILD)/logs/report_place.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/report_place.log; exit 1; }
	@grep -E "^worst slack|^tns|^Design area|^Total|^threshold" $(BUILD)/logs/report_place.log || true
.PHONY: place-report

# Insertion delay, skew and the port registers' spread of the core clock, one corner a session:
# after the tree on estimated wires (clock-report), and on the final layout with its extracted
# wires (clock-report-final).
CLOCK_CORNERS := slow fast
CHECK_CLOCK = $(PYTHON) scripts/check_flow.py --expect unclocked_sinks,insertion_ns,skew_ns,port_spread_ns
define clock_report
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	  log=$(BUILD)/logs/report_clock_$(2)$$corner.log; \
	  $(LAYOUT_ENV) STAGE_IN=$(1) $(3) CLOCK_CORNER=$$corner CORNER_LIBS="$$libs" $(LAYOUT_CMD) flow/report_clock.tcl > $$log 2>&1 \
	    || { tail -30 $$log; echo "clock-report: the $$corner corner did not run"; }; \
	  grep -E "^clock |^registers |^SRAMs |^port registers" $$log; \
	  $(CHECK_CLOCK) --stage clock_$(2)$$corner $$log || status=1; \
	done; exit $$status
endef

clock-report: $(CTS_OUT)
	$(call clock_report,$(CTS_OUT),,)

clock-report-final: $(FINAL_OUT)
	$(call clock_report,$(FINAL_OUT),final_,CLOCK_SPEF=$(BUILD)/6_final.spef)

# The judge must fail every clock figure of a bad log.
test-clock-report:
	@mkdir -p $(BUILD)
	@if $(CHECK_CLOCK) --stage clock_slow --pending /dev/null tests/cases/check_flow/bad_clock.log > $(BUILD)/test_clock_report.log; then \
	  cat $(BUILD)/test_clock_report.log; echo "test-clock-report: the bad log passed"; exit 1; fi
	@cat $(BUILD)/test_clock_report.log
	@test "$$(grep -c '^FAIL' $(BUILD)/test_clock_report.log)" -eq 4 || { echo "test-clock-report: not every item failed"; exit 1; }
	@echo "test-clock-report: every item of the bad log failed"
.PHONY: clock-report clock-report-final test-clock-report

# TARGETS
.PHONY: tech synth floorplan place netlist cts global-route route eco final signoff-early check-floorplan test-check-floorplan
tech: $(TECH_DIR)/derived.txt
synth: $(SYNTH_OUT)
floorplan: $(FLOORPLAN_OUT)
place: $(PLACE_OUT)
netlist: $(PLACE_NETLIST)
cts: $(CTS_OUT)
global-route: $(GRT_OUT)
route: $(ROUTE_OUT)
eco: $(ECO_OUT)
final: $(FINAL_OUT)

# Constraints and taps of the placed layout, before any routing.
signoff-early: $(PLACE_OUT)
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DEF)

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
check-floorplan: $(PLACE_OUT)
	$(CHECK_FLOORPLAN) --def $(PLACE_DEF)

# The check must fail on a layout that breaks each of its rules.
test-check-floorplan: $(TECH_DIR)/derived.txt
	@if $(CHECK_FLOORPLAN) --def tests/cases/check_floorplan/bad_layout.def > $(BUILD)/test_check_floorplan.log 2>&1; then \
	  cat $(BUILD)/test_check_floorplan.log; echo "test-check-floorplan: the bad layout passed"; exit 1; fi
	@cat $(BUILD)/test_check_floorplan.log
	@for check in utilization keep-outs "pin sides" macros "scan chains" "routing layers"; do \
	  grep -q "^FAIL $$check:" $(BUILD)/test_check_floorplan.log || { echo "test-check-floorplan: $$check did not fail"; exit 1; }; done
	@echo "test-check-floorplan: every check failed on the bad layout"

# The layout's part of continuous integration, as far as the flow goes today.
.PHONY: flow-ci
flow-ci: test-derive-tech test-check-floorplan check-floorplan place-report signoff-early

# The derivation must stop on a kit that lacks a layer it is to remove: a copy of the kit's files
# under the build folder loses its M9 tracks.
.PHONY: test-derive-tech
test-derive-tech:
	@rm -rf $(BUILD)/test_platform && mkdir -p $(BUILD)/test_platform/openRoad $(BUILD)/test_platform/lef
	@cp -r $(PLATFORM_DIR)/KLayout $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(BUILD)/test_platform/
	@cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(BUILD)/test_platform/lef/
	@grep -v "^make_tracks M9 " $(PLATFORM_DIR)/openRoad/make_tracks.tcl > $(BUILD)/test_platform/openRoad/make_tracks.tcl
	@if $(PYTHON) flow/tech/derive_tech.py --platform $(BUILD)/test_platform --out $(BUILD)/test_platform_out \
	    > $(BUILD)/test_derive_tech.log 2>&1; then echo "test-derive-tech: a kit without M9 tracks passed"; exit 1; fi
	@grep -q "no M9 to remove" $(BUILD)/test_derive_tech.log || { cat $(BUILD)/test_derive_tech.log; exit 1; }
	@cat $(BUILD)/test_derive_tech.log
	@echo "test-derive-tech: the derivation stopped on the missing layer"

# An analysis script on a saved stage: make layout-script SCRIPT=FILE STAGE=5_1_route_global
layout-script:
	$(LAYOUT_ENV) STAGE_IN=$(BUILD)/$(STAGE).odb STAGE_OUT=$(BUILD)/analysis $(LAYOUT_CMD) $(SCRIPT)
.PHONY: layout-script

# DROP ESTIMATE
# The flow's own drop analysis of the final layout, with the macros at the specification's power
# and as sign-off counts them (their Liberty power plus the limits' power.macro_mw). Cell powers come from
# the last sign-off power check, so this runs outside CI.
IR_POWERS ?= build/signoff/reloc/power/instances.tsv
IR_LIMIT_PCT := $(shell $(PYTHON) -c "import tomllib; print(tomllib.load(open('signoff/$(DESIGN).limits.toml', 'rb'))['limits']['ir_drop_pct'])")
IR_MACRO_ADDED_MW := $(shell $(PYTHON) -c "import tomllib; power = tomllib.load(open('signoff/$(DESIGN).limits.toml', 'rb'))['power']; print(' '.join('%s %s' % item for item in power['macro_mw'].items()))")
ir-estimate: $(FINAL_OUT)
	@test -f $(IR_POWERS) || { echo "ir-estimate: no power table $(IR_POWERS)"; exit 1; }
	@for macros in specified added; do \
	  $(LAYOUT_ENV) IR_POWERS=$(IR_POWERS) IR_MACRO_ADDED_MW="$(IR_MACRO_ADDED_MW)" IR_MACRO_POWER=$$macros \
	    IR_LIMIT_PCT=$(IR_LIMIT_PCT) STAGE_IN=$(FINAL_OUT) STAGE_OUT=$(BUILD)/ir_$$macros \
	    $(LAYOUT_CMD) flow/ir_estimate.tcl > $(BUILD)/logs/ir_$$macros.log 2>&1 || { tail -20 $(BUILD)/logs/ir_$$macros.log; exit 1; }; \
	  grep -E "^ir_estimate" $(BUILD)/logs/ir_$$macros.log; \
	done
	@test "$$(grep -c '^ir_estimate: specified .*: pass$$' $(BUILD)/logs/ir_specified.log)" = 2 \
	  || { echo "ir-estimate: FAIL, a rail is over $(IR_LIMIT_PCT)% or was not judged"; exit 1; }
	@echo "ir-estimate: both rails within $(IR_LIMIT_PCT)% at the specification's macro power"

# A layout that the last sign-off power check did not see takes that check's table through
# make ir-powers, then make ir-estimate IR_POWERS=$(BUILD)/ir_powers.tsv.
IR_POWERS_FROM ?= build/signoff/reloc/power/instances.tsv
ir-powers: $(FINAL_DEF)
	$(PYTHON) scripts/map_powers.py --table $(IR_POWERS_FROM) --def $(FINAL_DEF) --out $(BUILD)/ir_powers.tsv
.PHONY: ir-powers

# The estimate must fail with every instance drawing four times its power.
test-ir-estimate: $(FINAL_OUT)
	@if $(MAKE) --no-print-directory ir-estimate IR_POWER_SCALE=4 > $(BUILD)/logs/test_ir_estimate.log 2>&1; then \
	  cat $(BUILD)/logs/test_ir_estimate.log; echo "test-ir-estimate: four times the power passed"; exit 1; fi
	@grep "^ir_estimate: specified" $(BUILD)/logs/test_ir_estimate.log
	@echo "test-ir-estimate: the estimate failed at four times the power"
.PHONY: ir-estimate test-ir-estimate

# SUPPLY FEED POINTS
# signoff/power_sources.toml is generated from the final DEF and committed; check-power-sources
# fails when the committed file no longer matches the layout.
$(FINAL_DEF): $(FINAL_OUT)
	@test -f $@

power-sources: $(FINAL_DEF)
	$(PYTHON) scripts/power_sources.py --def $(FINAL_DEF) --out signoff/power_sources.toml

check-power-sources: $(FINAL_DEF)
	$(PYTHON) scripts/power_sources.py --def $(FINAL_DEF) --out $(BUILD)/power_sources.toml
	@cmp -s $(BUILD)/power_sources.toml signoff/power_sources.toml \
	  || { echo "check-power-sources: signoff/power_sources.toml differs from the layout; run make power-sources"; exit 1; }
.PHONY: power-sources check-power-sources

# The merge must fail when the wiring names a via that the technology it reads lacks: a copy of
# the derived technology LEF under the build folder loses VIA12.
test-merge-gds: $(TECH_DIR)/derived.txt
	@mkdir -p $(BUILD)/test_merge_gds
	@sed '/^VIA VIA12 /,/^END VIA12/d' $(TECH_LEF) > $(BUILD)/test_merge_gds/no_via12.lef
	@! grep -q "^VIA VIA12 " $(BUILD)/test_merge_gds/no_via12.lef
	@if $(PYTHON_EXE) scripts/merge_gds.py --def tests/cases/merge_gds/one_via.def --lyt $(TECH_DIR)/KLayout/asap7.lyt \
	    --lef $(BUILD)/test_merge_gds/no_via12.lef $(filter %_R_1x_220121a.lef,$(CELL_LEFS)) \
	    --gds $(filter %_R_220121a.gds,$(CELL_GDS)) --top $(DESIGN) --out $(BUILD)/test_merge_gds/bad.gds \
	    > $(BUILD)/test_merge_gds/merge.log 2>&1; then \
	  cat $(BUILD)/test_merge_gds/merge.log; echo "test-merge-gds: the lost via passed"; exit 1; fi
	@grep "vias of the DEF have no layout" $(BUILD)/test_merge_gds/merge.log \
	  || { cat $(BUILD)/test_merge_gds/merge.log; echo "test-merge-gds: failed for another reason"; exit 1; }
	@echo "test-merge-gds: the merge failed on the lost via"
.PHONY: test-merge-gds

# The router's check must find the full adder's pin via of the case on V1 with the rules read, and
# nothing on V1 without them.
ROUTE_RULES_CASE := tests/cases/route_rules/adder_pin_via.def
test-route-rules: $(TECH_DIR)/derived.txt
	@mkdir -p $(BUILD)/test_route_rules
	@for read in 0 1; do \
	  RULES_CASE=$(ROUTE_RULES_CASE) RULES_READ=$$read RULES_REPORT=$(BUILD)/test_route_rules/drc_$$read.rpt \
	    $(LAYOUT_CMD) flow/test_route_rules.tcl > $(BUILD)/test_route_rules/check_$$read.log 2>&1 \
	    || { tail -20 $(BUILD)/test_route_rules/check_$$read.log; exit 1; }; \
	done
	@test "$$(grep -c 'on Layer V1$$' $(BUILD)/test_route_rules/drc_0.rpt)" -eq 0 \
	  || { echo "test-route-rules: a V1 fault without the rules"; exit 1; }
	@test "$$(grep -c 'on Layer V1$$' $(BUILD)/test_route_rules/drc_1.rpt)" -eq 1 \
	  || { cat $(BUILD)/test_route_rules/drc_1.rpt; echo "test-route-rules: the rules did not find the pin via"; exit 1; }
	@echo "test-route-rules: the rules find the full adder's pin via, and the technology alone does not"
.PHONY: test-route-rules
