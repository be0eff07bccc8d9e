# FLOORPLAN FIGURES
# Unit areas and region fills from a synthesized netlist and its placed DEF, the tracks at the
# eighth cuts from a DEF with the supply grid, and repeater chains on the kit's wire RC.
PLAN_DIR := $(BUILD)/plan
PLAN_BUILD ?= $(BUILD_DIR)
PLAN_NETLIST ?= $(PLAN_BUILD)/1_synth.v
PLAN_PLACED ?= $(PLAN_BUILD)/7_place.def
PLAN_GRID ?= $(PLAN_BUILD)/3_power.def

.PHONY: unit-areas cut-tracks repeater-chain

unit-areas:
	@mkdir -p $(PLAN_DIR)
	python3 scripts/unit_areas.py --netlist $(PLAN_NETLIST) --def $(PLAN_PLACED) \
	  $(foreach lef,$(filter-out %tech_1x_201209.lef,$(CELL_LEFS)),--lef $(lef)) | tee $(PLAN_DIR)/unit_areas.txt; \
	exit $${PIPESTATUS[0]}

cut-tracks:
	@mkdir -p $(PLAN_DIR)
	python3 scripts/cut_tracks.py $(PLAN_GRID) | tee $(PLAN_DIR)/cut_tracks.txt; exit $${PIPESTATUS[0]}

repeater-chain:
	@mkdir -p $(PLAN_DIR)
	PLAN_DIR=$(PLAN_DIR) $(PNR_SCRIPT) scripts/repeater_chain.tcl > $(PLAN_DIR)/repeater_chain.log 2>&1; \
	status=$$?; cat $(PLAN_DIR)/repeater_chain.txt; exit $$status
