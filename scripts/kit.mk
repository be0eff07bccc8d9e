# LATE KIT RELEASE
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_ECO := $(BUILD)/kit_eco

.PHONY: kit-eco

kit-eco: $(KIT_ECO)/banned_cells.txt

$(KIT_ECO)/banned_cells.txt: scripts/kit_update.py
	python3 scripts/kit_update.py --kit $(KIT_DIR) --out $(KIT_ECO)
