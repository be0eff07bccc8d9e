# SUPPLY GRID CHECK
# The router's checker on the power stage, where the grid stands alone, fails on any marker.
GRID_REPORT := $(BUILD_DIR)/reports/3_power.grid_drc.rpt
check-grid: $(BUILD_DIR)/3_power.odb
	$(CHECK_ENV) CHECK_DB=$< CHECK_REPORT=$(GRID_REPORT) $(PNR_SCRIPT) scripts/check_grid.tcl

# The check must fail on the same grid with one V8 cut beside another, and name it
GRID_CASE := $(BUILD_DIR)/cases/grid_bad
check-grid-case: $(BUILD_DIR)/3_power.odb
	@mkdir -p $(GRID_CASE)
	@$(CHECK_ENV) CHECK_DB=$< BAD_DB=$(GRID_CASE)/3_power.odb $(PNR_SCRIPT) tests/cases/grid_bad.tcl \
	  > $(GRID_CASE)/case.log 2>&1 || { tail -5 $(GRID_CASE)/case.log; exit 1; }
	@if $(CHECK_ENV) CHECK_DB=$(GRID_CASE)/3_power.odb CHECK_REPORT=$(GRID_CASE)/drc.rpt \
	  $(PNR_SCRIPT) scripts/check_grid.tcl > $(GRID_CASE)/check.log 2>&1; then \
	  echo "grid check passed a grid with clashing V8 cuts"; exit 1; fi
	@grep -q '^MISS [0-9]* markers: .* on V8$$' $(GRID_CASE)/check.log || \
	  { echo "grid check failed without naming the V8 clash"; tail -5 $(GRID_CASE)/check.log; exit 1; }
	@grep '^MISS\|^grid check' $(GRID_CASE)/check.log
	@echo "grid check case: 1 passed, 0 failed"

.PHONY: check-grid check-grid-case
