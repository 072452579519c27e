# EQUIVALENCE
# eqcheck proves the final netlist equal to the RTL. It refuses a path through a symbolic link
# and inputs in its own working folder, so it runs in the real folder of the job with the inputs
# one level below.
EQUIV_EXE ?= eqcheck
EQUIV_DIR := $(BUILD)/equiv
EQUIV_TEST_DIR := $(BUILD)/equiv_test
EQUIV_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)
EQUIV_CLOCKS := core_clk apb_clk
EQUIV_WALL_S ?= 1200

# The scan chains drive scan_out, which the RTL ties low, so both designs lose the port.
EQUIV_PORTS_OFF := scan_out

# REFERENCE
STAGE_INPUTS_equiv_ref := $(RTL_FILES) tools/equiv.mk
STAGE_WORDS_equiv_ref := $(EQUIV_LIBS) | $(EQUIV_PORTS_OFF)
$(EQUIV_DIR)/inputs/reference.v: $(BUILD)/stamps/equiv_ref.sum
	@mkdir -p $(@D); rm -f $@
	$(SYNTH_EXE) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_PORTS_OFF)) \
	  --threads $(FLOW_THREADS) --findings $@.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { rm -f $@; tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

# NETLIST
EQUIV_NETLIST ?= $(FINAL_NETLIST)
$(EQUIV_DIR)/inputs/netlist.v: $(EQUIV_NETLIST) scripts/remove_ports.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/remove_ports.py --top $(DESIGN) $(addprefix --port ,$(EQUIV_PORTS_OFF)) $< $@

# JOB
# Scan is held off in function mode (scan_en and test_mode low). With two clocks the glitch and
# crossing rule must be off. The tracker's reads past the end of its three-slot arrays are x in the
# RTL, so an x of the reference may take any value. The synthesis stages only guide the search.
comma := ,
equiv_list = [$(subst $() ,$(comma) ,$(foreach item,$(1),'$(item)'))]
define equiv_job
{ echo "input_paths:"; \
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN)'"; \
  echo "verilog_design2_top: '$(DESIGN)'"; \
  echo "liberty_files: $(call equiv_list,$(EQUIV_LIBS))"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: $(call equiv_list,$(EQUIV_CLOCKS))"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "hints: ['inputs/stages']"; \
  echo "threads: $(FLOW_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
endef

# equiv_run folder: the job on folder/inputs, leaving its exit code in folder/exit and one verdict line
define equiv_run
@rm -rf $(1)/inputs/stages $(1)/report.json $(1)/eqcheck.log $(1)/exit
@cp -rl $(BUILD)/synth_stages $(1)/inputs/stages
@$(call equiv_job,$(1))
cd "$$(realpath $(1))" && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1; echo $$? > exit; }
@verdict=$$(sed -n 's/^.*\] Verdict: //p' $(1)/run.log | tail -1); \
  echo "equiv: $${verdict:-no verdict, exit $$(cat $(1)/exit)}"
endef

# RUN
STAGE_INPUTS_equiv := $(EQUIV_DIR)/inputs/reference.v $(EQUIV_DIR)/inputs/netlist.v $(SYNTH_OUT) tools/equiv.mk
STAGE_WORDS_equiv := $(EQUIV_LIBS) | $(EQUIV_WALL_S) $(FLOW_THREADS)
$(EQUIV_DIR)/equivalent: $(BUILD)/stamps/equiv.sum
	@rm -f $@
	$(call equiv_run,$(EQUIV_DIR))
	@test "$$(cat $(EQUIV_DIR)/exit)" = 0 && grep -q "Verdict: EQUIVALENT (exit 0)" $(EQUIV_DIR)/run.log \
	  || { tail -5 $(EQUIV_DIR)/run.log; exit 1; }
	@touch $@

equiv: $(EQUIV_DIR)/equivalent

# TEST
# The check must fail when one gate of the final netlist changes: the output buffer of apb_pready
# becomes an inverter. An AND turned into an OR deep in the copy engine ended with no answer
# (exit 2) after 10 to 15 minutes, which fails the check too but is too slow for every run.
STAGE_INPUTS_equiv_test := $(STAGE_INPUTS_equiv)
STAGE_WORDS_equiv_test := $(STAGE_WORDS_equiv)
$(EQUIV_TEST_DIR)/failed: $(BUILD)/stamps/equiv_test.sum
	@rm -rf $(EQUIV_TEST_DIR); mkdir -p $(EQUIV_TEST_DIR)/inputs
	cp -l $(EQUIV_DIR)/inputs/reference.v $(EQUIV_DIR)/inputs/reference.v.boxes $(EQUIV_TEST_DIR)/inputs/
	sed '/^ BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* output[0-9]* (/{N;s/^ BUFx[0-9a-z]*\(_ASAP7_75t_[A-Z]*\)\( [^\n]*\n *\.Y(apb_pready));\)/ INVx2\1\2/}' \
	  $(EQUIV_DIR)/inputs/netlist.v > $(EQUIV_TEST_DIR)/inputs/netlist.v
	@test "$$(diff $(EQUIV_DIR)/inputs/netlist.v $(EQUIV_TEST_DIR)/inputs/netlist.v | grep -c '^>')" = 1 \
	  || { echo "test-equiv: the gate was not changed"; exit 1; }
	@diff $(EQUIV_DIR)/inputs/netlist.v $(EQUIV_TEST_DIR)/inputs/netlist.v | grep '^>'
	$(call equiv_run,$(EQUIV_TEST_DIR))
	@test "$$(cat $(EQUIV_TEST_DIR)/exit)" = 1 && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQUIV_TEST_DIR)/run.log \
	  || { echo "test-equiv: the changed gate was not found"; exit 1; }
	@echo "test-equiv: the check failed on the changed gate"
	@touch $@

test-equiv: $(EQUIV_TEST_DIR)/failed

.PHONY: equiv test-equiv
