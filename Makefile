# Urchin-DCA build: RTL checks, the layout flow, sign-off and hand-off views

SHELL := /bin/bash
TOP := urchin_dca
BUILD := build
THREADS ?= 8
export THREADS

.PHONY: all test bench model signoff-fast signoff early clean ci ci-signoff check-route check-route-case unit
.PHONY: scan-sim scan-sim-case four-state-sim four-state-sim-case formal

all: test

# TOOL COMMANDS AND FLOW STAGES
-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include tb/bench.mk
-include scripts/kit.mk
-include scripts/plan.mk
-include scripts/grid.mk
-include eco/eco.mk
-include tools/equiv.mk
-include tools/sim.mk
-include flow/handoff.mk

# SIGN-OFF
signoff-fast:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants

# The whole sign-off, then the project's own checks on the final layout, and the same for the ECO
# of the late kit release; each runs even when an earlier one fails, and the target fails if any did.
signoff:
	@status=0; signoff run signoff/$(TOP).toml --record || status=1; \
	$(MAKE) --no-print-directory scan-sim four-state-sim SIM_DB=$(BUILD_DIR)/11_finish.odb || status=1; \
	$(MAKE) --no-print-directory port-skew figures || status=1; \
	$(MAKE) --no-print-directory eco || status=1; \
	signoff run signoff/$(TOP)_eco.toml --record || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# The tracker alone against its scoreboard, at three sizes
unit:
	$(MAKE) -C tests/unit/tracker

# Proofs that a change of the RTL leaves every output as it was
formal:
	$(MAKE) -C tests/formal

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
ci: ci-signoff bench unit check-grid check-grid-case route check-route check-route-case early check-floorplan check-floorplan-case check-banned-selftest equiv equiv-placed-case equiv-pair-case \
  scan-sim scan-sim-case four-state-sim four-state-sim-case check-port-skew port-skew-case \
  check-ring-map check-ring-map-case check-abstract-case

ci-signoff:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

ROUTE_REPORTS := $(BUILD)/$(TOP)/reports
check-route: route
	python3 scripts/check_route.py $(ROUTE_REPORTS)/10_detail_route.summary.txt \
	  $(ROUTE_REPORTS)/10_detail_route.drc.rpt signoff/pending

# The port skew must be within its limit, or listed under port_skew in signoff/pending
check-port-skew:
	@if $(MAKE) --no-print-directory port-skew; then :; \
	else python3 scripts/pending.py port_skew; fi

.PHONY: check-port-skew

# The route check must fail on a layout with a DRC marker and negative slack that nothing lists
check-route-case:
	@if python3 scripts/check_route.py tests/cases/route_bad/summary.txt tests/cases/route_bad/drc.rpt \
	  tests/cases/route_bad/pending; then echo "route check passed a bad layout"; exit 1; fi
	@echo "route check case: failed as it must"

# SCAN SHIFT AND FOUR-STATE SIMULATION
# Both run on a netlist with stitched chains, by default one written from the placed database.
SIM_DIR := $(BUILD_DIR)/sim
SIM_DB ?= $(BUILD_DIR)/7_place.odb
SIM_NETLIST ?= $(SIM_DIR)/netlist.v
SIM_SEED ?= 1
SCAN_CHAINS := 17
SRAM_MODEL := model/fakeram_256x64.v

# Written at every call, because SIM_DB can name another database from one call to the next
$(SIM_DIR)/netlist.v: $(SIM_DB) flow/write_netlist.tcl FORCE
	@mkdir -p $(SIM_DIR)
	NETLIST_DB=$(SIM_DB) NETLIST_FILE=$@ $(PNR_SCRIPT) flow/write_netlist.tcl > $(SIM_DIR)/netlist.log 2>&1

# The kit models only its RVT cells, and repeats its primitives across the files. The run-time
# copy keeps each primitive once and gives every cell an LVT and SLVT twin of the same function.
KIT_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,SIMPLE_RVT_TT_201020.v \
  AO_RVT_TT_201020.v OA_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
SIM_CELLS := $(SIM_DIR)/cells.v

$(SIM_CELLS): $(KIT_MODELS)
	@mkdir -p $(SIM_DIR)
	sed -n '/^primitive/,/^endprimitive/p' $(filter %INVBUF_RVT_TT_201020.v,$^) > $@.new
	for vt in R L SL; do \
	  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^ >> $@.new; done
	mv $@.new $@

# $(call scan_shift,netlist,folder) leaves the simulator's exit code in status
define scan_shift
mkdir -p $(2); \
python3 scripts/scan_chains.py $(1) $(2)/scan_chains.svh > $(2)/chains.txt || exit 1; \
printf '%s\n' $(SIM_CELLS) $(SRAM_MODEL) $(1) tests/scan/scan_shift_tb.sv > $(2)/files.f; \
$(call simulate,$(2)/files.f,scan_shift_tb,$(2) tests,$(2)/sim.log)
endef

# $(call four_state,RTL or netlist files,folder) leaves the simulator's exit code in status
define four_state
mkdir -p $(2); \
printf '%s\n' $(SIM_CELLS) $(SRAM_MODEL) $(1) tests/four_state/four_state_tb.sv > $(2)/files.f; \
$(call simulate,$(2)/files.f,four_state_tb,tests,$(2)/sim.log)
endef

scan-sim: $(SIM_NETLIST) $(SIM_CELLS)
	@$(call scan_shift,$(SIM_NETLIST),$(SIM_DIR)/scan); \
	cat $(SIM_DIR)/scan/chains.txt; sed -n '/^chain /,/^scan shift:/p' $(SIM_DIR)/scan/sim.log; \
	if [ "$$status" != 0 ] || ! grep -qx 'scan shift: $(SCAN_CHAINS) passed, 0 failed' $(SIM_DIR)/scan/sim.log; then \
	  echo "scan shift: failed (exit $$status), see $(SIM_DIR)/scan/sim.log"; exit 1; fi

# The shift must fail on chain 3 with two links swapped, which shortens it, and with a link cut
SCAN_CASE_CHAIN := 3
scan-sim-case: $(SIM_NETLIST) $(SIM_CELLS)
	@for break in swap cut; do \
	  folder=$(SIM_DIR)/scan_$$break; mkdir -p $$folder; \
	  python3 tests/cases/scan_break.py $(SIM_NETLIST) $$folder/netlist.v $$break $(SCAN_CASE_CHAIN) || exit 1; \
	  $(call scan_shift,$$folder/netlist.v,$$folder); \
	  grep '^ERROR\|^scan shift:' $$folder/sim.log; \
	  if [ "$$status" = 0 ] || ! grep -q 'chain $(SCAN_CASE_CHAIN): ' $$folder/sim.log || \
	    ! grep -qx "scan shift: $$(($(SCAN_CHAINS) - 1)) passed, 1 failed" $$folder/sim.log; then \
	    echo "scan shift case: the $$break on chain $(SCAN_CASE_CHAIN) was not found alone"; exit 1; fi; \
	done; echo "scan shift case: 2 passed, 0 failed"

four-state-sim: $(SIM_NETLIST) $(SIM_CELLS)
	@for run in rtl netlist; do \
	  if [ $$run = rtl ]; then files="$(RTL_FILES)"; else files=$(SIM_NETLIST); fi; \
	  $(call four_state,$$files,$(SIM_DIR)/four_state_$$run); \
	  echo "$$run:"; sed -n '/ output /,/^four-state:/p' $(SIM_DIR)/four_state_$$run/sim.log; \
	  if [ "$$status" != 0 ] || ! grep -q '^four-state: [0-9]* passed, 0 failed$$' $(SIM_DIR)/four_state_$$run/sim.log; then \
	    echo "four-state: $$run failed (exit $$status), see $(SIM_DIR)/four_state_$$run/sim.log"; exit 1; fi; \
	done

# The check must fail on RTL whose root-port write pointer has lost its reset
FOUR_STATE_CASE := $(SIM_DIR)/four_state_case
four-state-sim-case: $(SIM_CELLS)
	@mkdir -p $(FOUR_STATE_CASE)
	@python3 tests/cases/drop_reset.py rtl/dca_port_front.v $(FOUR_STATE_CASE)/dca_port_front.v write_ptr
	@$(call four_state,$(filter-out rtl/dca_port_front.v,$(RTL_FILES)) $(FOUR_STATE_CASE)/dca_port_front.v,$(FOUR_STATE_CASE)); \
	grep '^ERROR\|^four-state:' $(FOUR_STATE_CASE)/sim.log; \
	if [ "$$status" = 0 ] || ! grep -q 'rp0_ready is unknown' $(FOUR_STATE_CASE)/sim.log; then \
	  echo "four-state case: the write pointer without reset was not found"; exit 1; fi; \
	echo "four-state case: 1 passed, 0 failed"
