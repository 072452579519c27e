# LAYOUT CHECKS
# CHECK_DEF names the layout: the placed DEF now, the routed DEF at sign-off.
CHECK_DEF ?= $(PLACE_DEF)
CHECKS_DIR := build/checks

$(PLACE_DEF): $(PLACE_OUT) ;

$(CHECKS_DIR):
	mkdir -p $@

.PHONY: vt-report test-vt-report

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

