# LAYOUT CHECKS
# CHECK_DEF names the layout: the placed DEF now, the routed DEF at sign-off.
CHECK_DEF ?= $(PLACE_DEF)
CHECKS_DIR := build/checks

$(PLACE_DEF): $(PLACE_OUT) ;

$(CHECKS_DIR):
	mkdir -p $@

.PHONY: vt-report test-vt-report grid-share test-grid-share

# SLVT SHARE
VT_REPORT = $(PYTHON) scripts/vt_report.py --settings $(SETTINGS)
vt-report: $(CHECK_DEF)
	$(VT_REPORT) --def $(CHECK_DEF)

# The check must fail on a small layout whose cells are mostly SLVT.
test-vt-report: | $(CHECKS_DIR)
	@if $(VT_REPORT) --def tests/cases/vt_report/slvt_heavy.def > $(CHECKS_DIR)/test_vt_report.log 2>&1; then \
	  cat $(CHECKS_DIR)/test_vt_report.log; echo "test-vt-report: the SLVT-heavy layout passed"; exit 1; fi
	@cat $(CHECKS_DIR)/test_vt_report.log
	@grep -q "^FAIL slvt_share" $(CHECKS_DIR)/test_vt_report.log || { echo "test-vt-report: no slvt_share failure"; exit 1; }
	@echo "test-vt-report: the check failed on the SLVT-heavy layout"

# GRID TRACK SHARES
GRID_SHARE = $(PYTHON) scripts/grid_share.py --lef $(TECH_LEF) --settings $(SETTINGS) --layers M6 M7
grid-share: $(CHECK_DEF) $(TECH_DIR)/derived.txt
	$(GRID_SHARE) --def $(CHECK_DEF)

# The check must fail on both layers of a small layout with wide straps.
test-grid-share: $(TECH_DIR)/derived.txt | $(CHECKS_DIR)
	@if $(GRID_SHARE) --def tests/cases/grid_share/wide_grid.def > $(CHECKS_DIR)/test_grid_share.log 2>&1; then \
	  cat $(CHECKS_DIR)/test_grid_share.log; echo "test-grid-share: the wide grid passed"; exit 1; fi
	@cat $(CHECKS_DIR)/test_grid_share.log
	@for layer in M6 M7; do grep -q "^FAIL grid_share_$$layer:" $(CHECKS_DIR)/test_grid_share.log \
	  || { echo "test-grid-share: $$layer did not fail"; exit 1; }; done
	@echo "test-grid-share: the check failed on both layers of the wide grid"

