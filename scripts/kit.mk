# LATE KIT RELEASE
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_ECO := $(BUILD)/kit_eco

.PHONY: kit-eco check-banned-selftest

kit-eco: $(KIT_ECO)/banned_cells.txt

$(KIT_ECO)/banned_cells.txt: scripts/kit_update.py
	python3 scripts/kit_update.py --kit $(KIT_DIR) --out $(KIT_ECO)

# BANNED CELL CHECK
# The clean case must pass and the case with one banned cell must fail with exit code 1,
# naming exactly that instance.
check-banned-selftest: $(KIT_ECO)/banned_cells.txt
	python3 scripts/check_banned.py --banned $< tests/cases/banned_none.def
	@status=0; \
	python3 scripts/check_banned.py --banned $< tests/cases/banned_one.def > $(KIT_ECO)/selftest.log || status=$$?; \
	cat $(KIT_ECO)/selftest.log; \
	if [ $$status -ne 1 ]; then echo "check-banned-selftest: expected exit code 1, got $$status"; exit 1; fi; \
	if ! grep -qx 'u_ack/count_hold OAI21xp33_ASAP7_75t_SL' $(KIT_ECO)/selftest.log || \
	   [ $$(grep -vc '^banned instances:' $(KIT_ECO)/selftest.log) -ne 1 ]; then \
		echo "check-banned-selftest: wrong instances listed"; exit 1; fi; \
	echo "check-banned-selftest: banned cell found as expected"
