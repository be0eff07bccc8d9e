# ECO OF THE LATE KIT RELEASE
# The ECO starts from a frozen routed database and never builds one, so that FROZEN_DIR can name
# the build of another commit.
FROZEN_DIR ?= $(BUILD_DIR)
ECO_DIR := $(BUILD)/eco
ECO_START = $(FROZEN_DIR)/11_finish.odb
ECO_TABLE := eco/replacements.txt
ECO_FROZEN := $(ECO_DIR)/frozen
ECO_SCRIPTS := eco/eco.tcl eco/eco_setup.tcl eco/late_clocks.tcl scripts/clock_nets.tcl scripts/clock_detours.tcl $(ECO_TABLE) flow/settings.tcl $(FLOW_SDC) $(PNR_HOOK) $(ECO_HOOK) scripts/port_registers.tcl
ECO_KIT_FILES := $(KIT_ECO)/banned_cells.txt $(KIT_ECO)/rcx_patterns.rules $(KIT_ECO)/setRC.tcl

.PHONY: eco eco-replacements eco-replacements-case check-banned-eco check-frozen check-frozen-case
.PHONY: eco-checks eco-scan-sim eco-four-state-sim eco-port-skew eco-figures

eco: $(ECO_DIR)/eco.odb $(ECO_DIR)/eco.gds

# A missing frozen file stops the ECO here, because a rule for it would rebuild the flow.
$(ECO_DIR)/eco.stamp: $(KIT_ECO)/banned_cells.txt FORCE
	@for file in $(ECO_START) $(FROZEN_DIR)/final.def $(FROZEN_DIR)/1_synth.v; do \
	  test -f $$file || { echo "eco: no frozen $$file"; exit 1; }; done
	$(call content_stamp,$@,$(ECO_START) $(FROZEN_DIR)/final.def $(ECO_SCRIPTS) $(ECO_KIT_FILES),$(PLATFORM_DIR) $(DONT_USE_CELLS))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.stamp
	@mkdir -p $(ECO_DIR)/logs $(ECO_FROZEN)
	cp $(FROZEN_DIR)/final.def $(FROZEN_DIR)/1_synth.v $(ECO_FROZEN)/
	ECO_START=$(ECO_START) KIT_ECO=$(KIT_ECO) ECO_DIR=$(ECO_DIR) \
	  $(call pnr_run,eco/late_clocks.tcl,$(ECO_DIR)/logs/late_clocks.log)
	ECO_START=$(ECO_START) KIT_ECO=$(KIT_ECO) ECO_DIR=$(ECO_DIR) ECO_TABLE=$(ECO_TABLE) \
	  $(call pnr_run,eco/eco.tcl,$(ECO_DIR)/logs/eco.log)

$(ECO_DIR)/eco.def $(ECO_DIR)/eco.v: $(ECO_DIR)/eco.odb

$(ECO_DIR)/eco.gds: $(ECO_DIR)/eco.odb flow/merge_gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) MERGE_DEF=$(ECO_DIR)/eco.def MERGE_GDS=$@ DESIGN=$(DESIGN) \
	  $(LAYOUT_VIEWER) -zz -r flow/merge_gds.py > $(ECO_DIR)/logs/eco_gds.log 2>&1

# REPLACEMENTS
# Every group of the table against the banned cell's Liberty function, at every input value
eco-replacements: $(KIT_ECO)/banned_cells.txt
	python3 eco/check_replacements.py $(ECO_TABLE) --kit $(KIT_DIR) --patched $(KIT_ECO)

# The proof must fail on the table with the full adder's carry wired to A in place of A ^ B.
eco-replacements-case: $(KIT_ECO)/banned_cells.txt
	@mkdir -p $(ECO_DIR)/cases
	@sed -f tests/cases/replacements_bad.sed $(ECO_TABLE) > $(ECO_DIR)/cases/replacements_bad.txt
	@status=0; python3 eco/check_replacements.py $(ECO_DIR)/cases/replacements_bad.txt --kit $(KIT_DIR) \
	  --patched $(KIT_ECO) > $(ECO_DIR)/cases/replacements_bad.log || status=$$?; \
	grep '^FAIL\|^replacements:' $(ECO_DIR)/cases/replacements_bad.log; \
	if [ $$status -ne 1 ] || ! grep -qx 'replacements: 102 passed, 3 failed' $(ECO_DIR)/cases/replacements_bad.log || \
	  [ $$(grep -c '^FAIL FAx1_ASAP7_75t_[A-Z]*: CON differs' $(ECO_DIR)/cases/replacements_bad.log) -ne 3 ]; then \
	  echo "replacement case: the miswired full adder was not found alone (exit $$status)"; exit 1; fi; \
	echo "replacement case: 1 passed, 0 failed"

# BANNED CELLS
# The ECO netlist and DEF must hold no banned instance, or urchin_dca_eco_banned_cells must stand
# in signoff/pending.
check-banned-eco: $(ECO_DIR)/eco.odb $(KIT_ECO)/banned_cells.txt
	@status=0; for layout in $(ECO_DIR)/eco.v $(ECO_DIR)/eco.def; do \
	  python3 scripts/check_banned.py --banned $(KIT_ECO)/banned_cells.txt $$layout > $(ECO_DIR)/banned.log || status=1; \
	  echo "$$layout: $$(tail -1 $(ECO_DIR)/banned.log)"; done; \
	if [ $$status -ne 0 ]; then python3 scripts/pending.py urchin_dca_eco_banned_cells; fi

# FROZEN OUTLINE, PINS AND SRAMS
check-frozen: $(ECO_DIR)/eco.odb
	python3 eco/check_frozen.py $(ECO_FROZEN)/final.def $(ECO_DIR)/eco.def --macro $(ECO_MACROS)

# The check must fail on a copy with one SRAM moved, one mirrored and one pin moved, and pass a
# moved standard cell.
check-frozen-case:
	@mkdir -p $(ECO_DIR)
	@status=0; python3 eco/check_frozen.py tests/cases/frozen_start.def tests/cases/frozen_moved.def \
	  > $(ECO_DIR)/frozen_case.log 2>&1 || status=$$?; cat $(ECO_DIR)/frozen_case.log; \
	if [ $$status -ne 1 ] || [ $$(grep -c '^MISS' $(ECO_DIR)/frozen_case.log) -ne 3 ] || \
	  ! grep -q '^MISS u_bank0/u_ram at (6480 2160) N' $(ECO_DIR)/frozen_case.log || \
	  ! grep -q '^MISS u_bank1/u_ram at (26784 2160) FN' $(ECO_DIR)/frozen_case.log || \
	  ! grep -q '^MISS pin rp0_valid differs' $(ECO_DIR)/frozen_case.log; then \
	  echo "frozen check case: the moved SRAM, mirrored SRAM and moved pin were not found alone"; exit 1; fi; \
	echo "frozen check case: 1 passed, 0 failed"

# THE PROJECT'S CHECKS ON THE ECO
eco-scan-sim eco-four-state-sim: eco-%: $(ECO_DIR)/eco.odb
	@$(MAKE) --no-print-directory $* SIM_DB=$(ECO_DIR)/eco.odb SIM_DIR=$(ECO_DIR)/sim

# The ECO reroutes clock nets, so its port registers are timed on the extracted route with the
# patched rules. The spread must be within its limit, or listed
# under eco_port_skew in signoff/pending.
eco-port-skew: $(ECO_DIR)/eco.odb
	@BUILD_DIR=$(ECO_DIR) CHECK_STAGE=eco ROUTED_RULES=$(KIT_ECO)/rcx_patterns.rules $(PNR_SCRIPT) scripts/port_skew.tcl > $(ECO_DIR)/reports/port_skew.txt 2>&1; \
	  status=$$?; grep -v '^read \|INFO\|STA-11\|ODB-0\|RCX-05' $(ECO_DIR)/reports/port_skew.txt; \
	  if [ $$status -ne 0 ]; then python3 scripts/pending.py eco_port_skew; fi

eco-figures: $(ECO_DIR)/eco.odb
	@for figure in utilization slvt_share; do \
	  $(CHECK_ENV) CHECK_DB=$(ECO_DIR)/eco.odb $(PNR_SCRIPT) scripts/$$figure.tcl > $(ECO_DIR)/reports/$$figure.txt 2>&1 \
	    || status=1; grep -v '^read ' $(ECO_DIR)/reports/$$figure.txt; done; exit $${status:-0}

# Each runs even when an earlier one fails, and the target fails if any did.
eco-checks:
	@status=0; for check in eco-scan-sim eco-four-state-sim eco-port-skew eco-figures check-banned-eco check-frozen; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; exit $$status
