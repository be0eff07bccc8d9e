# LATE KIT RELEASE
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_ECO := $(BUILD)/kit_eco
OPENROAD ?= openroad

.PHONY: kit-eco check-banned-selftest eco-measure

kit-eco: $(KIT_ECO)/banned_cells.txt

$(KIT_ECO)/banned_cells.txt: scripts/kit_update.py
	python3 scripts/kit_update.py --kit $(KIT_DIR) --out $(KIT_ECO)

# BANNED CELL CHECK
# The clean case must pass, and the cases with one banned cell, a DEF and a netlist, must fail
# with exit code 1, naming exactly that instance.
check-banned-selftest: $(KIT_ECO)/banned_cells.txt
	python3 scripts/check_banned.py --banned $< tests/cases/banned_none.def
	@status=0; \
	python3 scripts/check_banned.py --banned $< tests/cases/banned_one.def > $(KIT_ECO)/selftest.log || status=$$?; \
	cat $(KIT_ECO)/selftest.log; \
	if [ $$status -ne 1 ]; then echo "check-banned-selftest: expected exit code 1, got $$status"; exit 1; fi; \
	if ! grep -qx 'u_ack/count_hold OAI21xp33_ASAP7_75t_SL' $(KIT_ECO)/selftest.log || \
	   [ $$(grep -vc '^banned instances:' $(KIT_ECO)/selftest.log) -ne 1 ]; then \
		echo "check-banned-selftest: wrong instances listed"; exit 1; fi
	@status=0; \
	python3 scripts/check_banned.py --banned $< tests/cases/banned_one.v > $(KIT_ECO)/selftest_netlist.log || status=$$?; \
	cat $(KIT_ECO)/selftest_netlist.log; \
	if [ $$status -ne 1 ] || ! grep -qx 'u_ack/count_hold OAI21xp33_ASAP7_75t_SL' $(KIT_ECO)/selftest_netlist.log || \
	   [ $$(grep -vc '^banned instances:' $(KIT_ECO)/selftest_netlist.log) -ne 1 ]; then \
		echo "check-banned-selftest: the netlist case was not found alone (exit $$status)"; exit 1; fi; \
	echo "check-banned-selftest: banned cell found as expected in the DEF and the netlist"

# ECO COST ON A ROUTED DATABASE
ROUTED_DEF ?=
ECO_SDC ?= constraints/func.sdc
ECO_VTS ?= R L SL
ECO_MACROS ?= fakeram_256x64
ECO_OUT ?= $(BUILD)/eco_measure

eco-measure: $(KIT_ECO)/banned_cells.txt
	@if [ -z "$(ROUTED_DEF)" ]; then echo "eco-measure: give ROUTED_DEF=path/to/routed.def"; exit 2; fi
	mkdir -p $(ECO_OUT)
	ROUTED_DEF=$(abspath $(ROUTED_DEF)) ECO_SDC=$(abspath $(ECO_SDC)) KIT_DIR=$(KIT_DIR) \
	KIT_ECO=$(abspath $(KIT_ECO)) ECO_VTS="$(ECO_VTS)" ECO_MACROS="$(ECO_MACROS)" \
	ECO_OUT=$(abspath $(ECO_OUT)) THREADS=$(THREADS) \
	$(OPENROAD) -no_init -exit -threads $(THREADS) flow/eco_measure.tcl 2>&1 | tee $(ECO_OUT)/eco_measure.log; \
	exit $${PIPESTATUS[0]}
