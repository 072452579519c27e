# LAYOUT CHECKS
# Threshold mix, grid track shares and the removed layers of the GDS. CHECK_DEF and CHECK_GDS name
# the layout: the placed DEF now, the routed DEF and the merged GDS at sign-off.
CHECK_DEF ?= $(PLACE_DEF)
CHECK_GDS ?= $(BUILD)/6_final.gds
CHECKS_DIR := build/checks
KIT_LAYER_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp
REMOVED_LAYERS := M8 M9 V7 V8

$(PLACE_DEF): $(PLACE_OUT) ;

$(CHECKS_DIR):
	mkdir -p $@

.PHONY: vt-report test-vt-report grid-share test-grid-share check-gds-layers test-check-gds-layers gds-place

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

# REMOVED LAYERS
# The layer numbers come from the kit's own KLayout layer properties, since the derived technology
# no longer names the removed layers.
CHECK_GDS_LAYERS = $(PYTHON_EXE) scripts/check_gds_layers.py --layer-properties $(KIT_LAYER_PROPERTIES) --layers $(REMOVED_LAYERS)
check-gds-layers: $(CHECK_GDS)
	$(CHECK_GDS_LAYERS) --gds $(CHECK_GDS)

# Until the flow merges a GDS, the placed DEF streamed with cell abstracts stands in for it
# (make check-gds-layers CHECK_GDS=build/reloc/3_4_place.gds).
PLACE_GDS := $(BUILD)/3_4_place.gds
$(PLACE_GDS): $(PLACE_DEF) $(TECH_DIR)/derived.txt scripts/def_to_gds.py | $(BUILD)/logs
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(PLACE_DEF) --tech $(TECH_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --out $@.tmp.gds > $(BUILD)/logs/def_to_gds.log 2>&1 \
	  || { tail -5 $(BUILD)/logs/def_to_gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/def_to_gds.log
	mv $@.tmp.gds $@

gds-place: $(PLACE_GDS)

# The check must fail on a small GDS that holds one M8 shape.
test-check-gds-layers: | $(CHECKS_DIR)
	$(PYTHON_EXE) tests/cases/check_gds_layers/make_m8_gds.py $(CHECKS_DIR)/m8_shape.gds
	@if $(CHECK_GDS_LAYERS) --gds $(CHECKS_DIR)/m8_shape.gds > $(CHECKS_DIR)/test_check_gds_layers.log 2>&1; then \
	  cat $(CHECKS_DIR)/test_check_gds_layers.log; echo "test-check-gds-layers: the M8 shape passed"; exit 1; fi
	@cat $(CHECKS_DIR)/test_check_gds_layers.log
	@grep -q "^M8  layer  80: 1 shapes" $(CHECKS_DIR)/test_check_gds_layers.log \
	  || { echo "test-check-gds-layers: the M8 shape was not found"; exit 1; }
	@echo "test-check-gds-layers: the check failed on the M8 shape"
