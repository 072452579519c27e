# SCAN SHIFT SIMULATION
# Every chain of a gate-level netlist shifts a random stream in shift mode and must give it back,
# in order and with the chain's polarity, after its stitched length. SCAN_NETLIST names the
# netlist (the placed one now, the final one at sign-off).
SCAN_NETLIST ?= $(PLACE_NETLIST)
SCAN_STITCH_REPORT ?= $(BUILD)/reports/layout/scan_chains.txt
SCAN_DIR := build/scan_sim
SCAN_CELLS := $(SCAN_DIR)/cells.v
SCAN_MODELS := tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v
SCAN_CLOCK_GATE := tb/models/ICGx1_ASAP7_75t_L.v
SCAN_TB := tests/scan/reloc_scan_tb.sv
SCAN_CHAIN_COUNT := $(shell sed -n 's/^set scan_chain_count \([0-9]*\).*/\1/p' $(SETTINGS))

# Cell models come from the Liberty functions of the slow corner. A clock gate has a state table
# and no function, so every size and threshold of it that the Liberty names takes a copy of the
# model in tb/models, because the clock tree resizes the gates.
$(SCAN_CELLS): $(SLOW_LIBS) $(SCAN_CLOCK_GATE)
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(SLOW_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.body"
	for gate in $$(zgrep -ho "^ *cell *( *ICG\w*" $(SLOW_LIBS) | sed 's/.*( *//' | sort -u); do \
	  sed "s/^module ICGx1_ASAP7_75t_L /module $$gate /" $(SCAN_CLOCK_GATE); done >> $@.body
	{ echo '`timescale 1ns/1ps'; cat $@.body; } > $@ && rm $@.body

# scan_sim netlist, folder: chain table and run, leaving the exit code in folder/exit
define scan_sim
@rm -rf $(2); mkdir -p $(2)
$(PYTHON) scripts/scan_chains.py --netlist $(1) --stitch-report $(SCAN_STITCH_REPORT) \
  --chains $(SCAN_CHAIN_COUNT) --out $(2)/reloc_scan_chains.sv > $(2)/chains.log 2>&1 || { cat $(2)/chains.log; exit 1; }
$(call sim_gate,reloc_scan_tb,$(SCAN_CELLS) $(SCAN_MODELS) $(1) $(2)/reloc_scan_chains.sv $(SCAN_TB)) \
  > $(2)/scan_sim.log 2>&1; echo $$? > $(2)/exit
endef

scan-sim: $(SCAN_NETLIST) $(SCAN_CELLS)
	$(call scan_sim,$(SCAN_NETLIST),$(SCAN_DIR)/run)
	@grep "^chain\|^scan_sim:" $(SCAN_DIR)/run/scan_sim.log || tail -20 $(SCAN_DIR)/run/scan_sim.log
	@test "$$(cat $(SCAN_DIR)/run/exit)" = 0 && grep -q "^scan_sim: $(SCAN_CHAIN_COUNT) chains passed, 0 failed" $(SCAN_DIR)/run/scan_sim.log

# The test must fail on a copy of the netlist in which chain 3 is cut before its last flop and the
# first flops of chains 4 and 5 trade scan inputs, and on those three chains alone.
SCAN_BAD_DIR := $(SCAN_DIR)/bad
test-scan-sim: $(SCAN_NETLIST) $(SCAN_CELLS)
	@rm -rf $(SCAN_BAD_DIR); mkdir -p $(SCAN_BAD_DIR)
	$(PYTHON) tests/cases/scan_sim/break_chains.py --stitch-report $(SCAN_STITCH_REPORT) --cut 3 --swap 4 5 \
	  $(SCAN_NETLIST) $(SCAN_BAD_DIR)/broken.v
	$(call scan_sim,$(SCAN_BAD_DIR)/broken.v,$(SCAN_BAD_DIR)/run)
	@grep "FAIL\|^scan_sim:" $(SCAN_BAD_DIR)/run/scan_sim.log || tail -20 $(SCAN_BAD_DIR)/run/scan_sim.log
	@test "$$(cat $(SCAN_BAD_DIR)/run/exit)" != 0 || { echo "test-scan-sim: the broken netlist passed"; exit 1; }
	@test "$$(grep -o '^chain [0-9]*: FAIL' $(SCAN_BAD_DIR)/run/scan_sim.log | tr '\n' ' ')" = "chain 3: FAIL chain 4: FAIL chain 5: FAIL " \
	  && grep -q "^scan_sim: $$(( $(SCAN_CHAIN_COUNT) - 3 )) chains passed, 3 failed" $(SCAN_BAD_DIR)/run/scan_sim.log \
	  || { echo "test-scan-sim: not exactly chains 3, 4 and 5 failed"; exit 1; }
	@echo "test-scan-sim: the cut chain and the crossed chains failed"

.PHONY: scan-sim test-scan-sim
