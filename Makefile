# Urchin-DCA build: RTL checks, the layout flow, sign-off and hand-off views

SHELL := /bin/bash
TOP := urchin_dca
BUILD := build
THREADS ?= 8
export THREADS

.PHONY: all test bench model signoff-fast signoff early clean ci ci-signoff check-route check-route-case

all: test

# TOOL COMMANDS AND FLOW STAGES
-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include tb/bench.mk
-include scripts/kit.mk
-include tools/equiv.mk

# SIGN-OFF
signoff-fast:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants

signoff:
	signoff run signoff/$(TOP).toml

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
ci: ci-signoff route check-route check-route-case early check-floorplan check-floorplan-case check-banned-selftest equiv equiv-case

ci-signoff:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

ROUTE_REPORTS := $(BUILD)/$(TOP)/reports
check-route: route
	python3 scripts/check_route.py $(ROUTE_REPORTS)/10_detail_route.summary.txt \
	  $(ROUTE_REPORTS)/10_detail_route.drc.rpt signoff/pending

# The route check must fail on a layout with a DRC marker and negative slack that nothing lists
check-route-case:
	@if python3 scripts/check_route.py tests/cases/route_bad/summary.txt tests/cases/route_bad/drc.rpt \
	  tests/cases/route_bad/pending; then echo "route check passed a bad layout"; exit 1; fi
	@echo "route check case: failed as it must"
