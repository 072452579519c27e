# Top-level testbench in Verilator, built once and run once per line of tb/runs.txt

TB_DIR ?= build/tb
TB_PERIOD_NS ?= 0.909
TB_RTL ?= rtl/reloc_pkg.sv $(filter-out rtl/reloc_pkg.sv,$(wildcard rtl/*.sv))
TB_MODELS ?= $(wildcard tb/models/*.v)
TB_FILES := tb/reloc_tb_pkg.sv tb/reloc_tb_host.sv tb/reloc_tb_media.sv tb/reloc_tb_apb.sv tb/reloc_tb.sv
TB_THREADS ?= 4
TB_BINARY := $(TB_DIR)/obj/Vreloc_tb

.PHONY: bench bench-build bench-one

bench-build: $(TB_BINARY)

$(TB_BINARY): $(TB_RTL) $(TB_MODELS) $(TB_FILES)
	mkdir -p $(TB_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps +define+RELOC_TB_INTERNAL --top-module reloc_tb \
	  -Mdir $(TB_DIR)/obj -j $(TB_THREADS) $(TB_RTL) $(TB_MODELS) $(TB_FILES) > $(TB_DIR)/build.log 2>&1 \
	  || (tail -40 $(TB_DIR)/build.log; exit 1)

# Runs go side by side, at most TB_THREADS at a time; each leaves its log in TB_DIR.
bench: $(TB_BINARY)
	@rm -f $(TB_DIR)/*.result
	@n=0; while IFS= read -r args; do \
	  n=$$((n + 1)); \
	  echo "$$args" > $(TB_DIR)/run$$n.args; \
	done < tb/runs.txt; \
	seq 1 $$n | xargs -P $(TB_THREADS) -I{} sh -c '\
	  args=$$(cat $(TB_DIR)/run{}.args); start=$$(date +%s.%N); \
	  $(TB_BINARY) $$args +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/run{}.log 2>&1; \
	  end=$$(date +%s.%N); \
	  if [ "$$(grep -v "^- " $(TB_DIR)/run{}.log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; fi; \
	  printf "%-4s %6.1f s  %s\n" $$verdict $$(awk "BEGIN { print $$end - $$start }") "$$args" > $(TB_DIR)/run{}.result'; \
	cat $(TB_DIR)/run*.result | sort -k3; \
	grep -h "^FIGURE" $(TB_DIR)/run1.log; \
	! grep -q "^FAIL" $(TB_DIR)/run*.result

bench-one: $(TB_BINARY)
	$(TB_BINARY) $(TEST) +period_ns=$(TB_PERIOD_NS)

# FAULT CASES
# Each case patches a copy of the RTL under build/, builds the bench on it and runs the one run
# that its Run line names. That run must fail with the message that its Expect line names.
BENCH_FAULT_DIR ?= build/bench_faults
BENCH_FAULTS ?= $(wildcard tests/cases/bench/*.patch)

.PHONY: test-bench-faults

test-bench-faults:
	@for patch in $(BENCH_FAULTS); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(BENCH_FAULT_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; \
	  patch -s -p1 -d $$dir < $$patch || exit 1; \
	  run=$$(sed -n 's/^Run: //p' $$patch); \
	  expect=$$(sed -n 's/^Expect: //p' $$patch); \
	  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps +define+RELOC_TB_INTERNAL --top-module reloc_tb \
	    -Mdir $$dir/obj -j $(TB_THREADS) $(addprefix $$dir/,$(TB_RTL)) $(TB_MODELS) $(TB_FILES) > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; exit 1; }; \
	  timeout 300 $$dir/obj/Vreloc_tb $$run +period_ns=$(TB_PERIOD_NS) > $$dir/run.log 2>&1; \
	  if [ "$$(grep -v '^- ' $$dir/run.log | tail -n 1)" != "BENCH PASS" ] && grep -Eq "$$expect" $$dir/run.log; then \
	    echo "$$name: caught, $$run ($$(grep -Em1 "$$expect" $$dir/run.log))"; \
	  else \
	    echo "$$name: NOT CAUGHT, $$run"; exit 1; \
	  fi; \
	done

# PLANTED DECODER MAPS
# Each line of the cases file names a bad map that +map_fault plants, the run to start and the
# message with which the bench's map check must stop that run.
BENCH_MAPS ?= tests/cases/bench_maps.txt

.PHONY: test-bench-maps

test-bench-maps: $(TB_BINARY)
	@status=0; while IFS='|' read -r name run expect; do \
	  name=$$(echo $$name); run=$$(echo $$run); expect=$$(echo "$$expect" | sed 's/^ *//; s/ *$$//'); \
	  log=$(TB_DIR)/map_$$name.log; \
	  timeout 120 $(TB_BINARY) $$run +map_fault=$$name +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH FAIL" ] && grep -qF "decoder map $$expect" $$log; then \
	    echo "$$name: stopped, $$run ($$(grep -m1 '^decoder map' $$log))"; \
	  else \
	    echo "$$name: NOT STOPPED, $$run"; status=1; \
	  fi; \
	done < $(BENCH_MAPS); exit $$status
