# SETTINGS
DESIGN := urchin_dca
BUILD_DIR ?= build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
FLOW_SDC := constraints/func.sdc
THREADS ?= 8

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x64.lib
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# DFFHQx4 has no scan twin, and the scan swap expects flops with QN.
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_*

export DESIGN BUILD_DIR PLATFORM_DIR FLOW_SDC THREADS SLOW_LIBS FAST_LIBS DONT_USE_CELLS
export DESIGN_TOP := $(DESIGN)
export RTL_FILES
export SYNTH_LIBS := $(SLOW_LIBS)
export SYNTH_LEFS := $(CELL_LEFS)
export SYNTH_SDC := $(FLOW_SDC)
export SYNTH_EFFORT
export SYNTH_NETLIST := $(BUILD_DIR)/1_synth.v
export SYNTH_REPORTS := $(BUILD_DIR)/reports/synth

# CONTENT STAMPS
# A stage runs again only when the bytes of its inputs or settings change. The stamp is
# rewritten only then, so make sees a new date on it only then.
define content_stamp
@mkdir -p $(dir $(1))
@( sha256sum $(2); echo '$(3)' ) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FLOW_COMMON := flow/common.tcl flow/settings.tcl $(PNR_HOOK)

# STAGES
STAGES := 2_floorplan 3_power 4_scan_swap 5_global_place 6_scan_stitch 7_place 8_clock 9_global_route 10_detail_route 11_finish
2_floorplan_SCRIPT := flow/floorplan.tcl
3_power_SCRIPT := flow/power.tcl
4_scan_swap_SCRIPT := flow/scan_swap.tcl
5_global_place_SCRIPT := flow/global_place.tcl
6_scan_stitch_SCRIPT := flow/scan_stitch.tcl
7_place_SCRIPT := flow/place.tcl
8_clock_SCRIPT := flow/clock.tcl
8_clock_SOURCES := flow/scan_reorder.tcl scripts/clock_nets.tcl
10_detail_route_SOURCES := scripts/clock_nets.tcl scripts/clock_detours.tcl scripts/port_registers.tcl $(ECO_HOOK)
9_global_route_SCRIPT := flow/global_route.tcl
10_detail_route_SCRIPT := flow/detail_route.tcl
11_finish_SCRIPT := flow/finish.tcl
2_floorplan_INPUT := $(BUILD_DIR)/1_synth.v
3_power_INPUT := $(BUILD_DIR)/2_floorplan.odb
4_scan_swap_INPUT := $(BUILD_DIR)/3_power.odb
5_global_place_INPUT := $(BUILD_DIR)/4_scan_swap.odb
6_scan_stitch_INPUT := $(BUILD_DIR)/5_global_place.odb
7_place_INPUT := $(BUILD_DIR)/6_scan_stitch.odb
8_clock_INPUT := $(BUILD_DIR)/7_place.odb
9_global_route_INPUT := $(BUILD_DIR)/8_clock.odb
10_detail_route_INPUT := $(BUILD_DIR)/9_global_route.odb
11_finish_INPUT := $(BUILD_DIR)/10_detail_route.odb

$(BUILD_DIR)/1_synth.stamp: $(RTL_FILES) tools/synth.tcl $(FLOW_SDC) FORCE
	$(call content_stamp,$@,$(RTL_FILES) tools/synth.tcl $(FLOW_SDC),$(SYNTH_LIBS) $(DONT_USE_CELLS) $(SYNTH_EFFORT))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	@mkdir -p $(BUILD_DIR)/logs
	$(call synthesize,$(BUILD_DIR)/logs/1_synth.log)

define stage_rules
$(BUILD_DIR)/$(1).stamp: $($(1)_INPUT) $($(1)_SCRIPT) $($(1)_SOURCES) $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$$(call content_stamp,$$@,$($(1)_INPUT) $($(1)_SCRIPT) $($(1)_SOURCES) $(FLOW_COMMON) $(FLOW_SDC),$(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE_CELLS))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).stamp
	@mkdir -p $(BUILD_DIR)/logs
	$$(call pnr_run,$($(1)_SCRIPT),$(BUILD_DIR)/logs/$(1).log)

$(1): $(BUILD_DIR)/$(1).odb
.PHONY: $(1)
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

synth: $(BUILD_DIR)/1_synth.v

# Cells by unit, from a second synthesis that keeps the units as modules
UNITS := dca_port_front dca_affinity_table dca_tracker dca_crossbar dca_control
synth-units: $(BUILD_DIR)/1_synth.v
	@mkdir -p $(BUILD_DIR)/units
	SYNTH_UNITS="$(UNITS)" SYNTH_NETLIST=$(BUILD_DIR)/units/synth.v SYNTH_REPORTS=$(BUILD_DIR)/units \
	  $(call synthesize,$(BUILD_DIR)/units/synth.log)
	@grep -A4 '^===' $(BUILD_DIR)/units/cells.txt | grep '===\| cells$$' | paste - - | tee $(BUILD_DIR)/reports/units.txt
floorplan: 2_floorplan
place: 7_place
route: 10_detail_route
finish: 11_finish

.PHONY: synth synth-units floorplan place route finish FORCE
FORCE:

# FLOORPLAN AND SCAN CHECK
CHECK_ENV := PLATFORM_DIR=$(PLATFORM_DIR)
check-floorplan: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/7_place.odb
	$(CHECK_ENV) CHECK_STAGE=floorplan CHECK_DB=$(BUILD_DIR)/2_floorplan.odb $(PNR_SCRIPT) scripts/check_floorplan.tcl
	$(CHECK_ENV) CHECK_STAGE=placed CHECK_DB=$(BUILD_DIR)/7_place.odb $(PNR_SCRIPT) scripts/check_floorplan.tcl

# The check must fail on a placed database with a mirrored SRAM, an SRAM in the centre
# column, a root-port pin on the
# wrong edge and a cut scan chain, and name all four.
BAD_DB := $(BUILD_DIR)/cases/floorplan_bad.odb
check-floorplan-case: $(BUILD_DIR)/7_place.odb
	@mkdir -p $(dir $(BAD_DB))
	$(CHECK_ENV) CHECK_DB=$(BUILD_DIR)/7_place.odb BAD_DB=$(BAD_DB) $(PNR_SCRIPT) tests/cases/floorplan_bad.tcl > $(BUILD_DIR)/cases/floorplan_bad.log 2>&1
	@if $(CHECK_ENV) CHECK_STAGE=placed CHECK_DB=$(BAD_DB) $(PNR_SCRIPT) scripts/check_floorplan.tcl > $(BUILD_DIR)/cases/check.log 2>&1; then \
	  echo "floorplan check passed a broken database"; exit 1; fi
	@grep -q "MISS .* is MX, not upright" $(BUILD_DIR)/cases/check.log
	@grep -q "MISS .* stands in the centre column" $(BUILD_DIR)/cases/check.log
	@grep -q "MISS port rp0_valid is on the top edge" $(BUILD_DIR)/cases/check.log
	@grep -q "MISS scan chain 3 does not reach" $(BUILD_DIR)/cases/check.log
	@grep MISS $(BUILD_DIR)/cases/check.log
	@echo "floorplan check case: 1 passed, 0 failed"

.PHONY: check-floorplan check-floorplan-case

# FIGURES
define figure_script
@$(CHECK_ENV) CHECK_DB=$(BUILD_DIR)/7_place.odb $(PNR_SCRIPT) $(1) > $(BUILD_DIR)/reports/$(2).txt 2>&1; \
  status=$$?; grep -v '^read ' $(BUILD_DIR)/reports/$(2).txt; exit $$status
endef

figures: $(BUILD_DIR)/7_place.odb
	$(call figure_script,scripts/utilization.tcl,utilization)
	$(call figure_script,scripts/slvt_share.tcl,slvt_share)

# Median and spread of x for each unit's registers
unit-spread: $(BUILD_DIR)/7_place.odb
	$(call figure_script,scripts/unit_spread.tcl,unit_spread)

# Cell area against the free area, in bins over the die
cell-density: $(BUILD_DIR)/7_place.odb
	$(call figure_script,scripts/cell_density.tcl,cell_density)

# Nets across a vertical cut, grouped by the units that they join: make cut-nets CUT_X=294.6
cut-nets: export CUT_X := $(CUT_X)
cut-nets: $(BUILD_DIR)/7_place.odb
	@test -n "$(CUT_X)" || { echo "cut-nets: give CUT_X in um"; exit 1; }
	$(call figure_script,scripts/cut_nets.tcl,cut_nets_$(CUT_X))

.PHONY: unit-spread cell-density cut-nets

# Clock arrival of the port registers against the mean, behind the tree
port-skew: $(BUILD_DIR)/8_clock.odb
	@CHECK_STAGE=8_clock $(PNR_SCRIPT) scripts/port_skew.tcl > $(BUILD_DIR)/reports/port_skew.txt 2>&1; \
	  status=$$?; grep -v '^read \|INFO\|STA-11\|ODB-0' $(BUILD_DIR)/reports/port_skew.txt; exit $$status

# The check must fail on a tree in which one port register's clock is delayed
port-skew-case: $(BUILD_DIR)/8_clock.odb
	@mkdir -p $(BUILD_DIR)/cases
	@$(PNR_SCRIPT) tests/cases/port_skew_bad.tcl > $(BUILD_DIR)/cases/port_skew_bad.log 2>&1 || \
	  { tail -5 $(BUILD_DIR)/cases/port_skew_bad.log; exit 1; }
	@if CHECK_STAGE=cases/port_skew_bad $(PNR_SCRIPT) scripts/port_skew.tcl > $(BUILD_DIR)/cases/port_skew.log 2>&1; then \
	  echo "port skew check passed a delayed port register"; exit 1; fi
	@grep -q "port-register spread .* is over" $(BUILD_DIR)/cases/port_skew.log
	@grep "spread" $(BUILD_DIR)/cases/port_skew.log
	@echo "port skew case: 1 passed, 0 failed"

.PHONY: port-skew-case

# EARLY SIGN-OFF
PLACED_DEF := $(BUILD_DIR)/placed.def
EARLY_OUT := $(BUILD_DIR)/signoff_early

early: $(BUILD_DIR)/7_place.odb
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(EARLY_OUT)

.PHONY: figures port-skew early

# GDS AND PICTURE
LAYOUT_VIEWER := klayout
PICTURE_TOOL := openroad

$(BUILD_DIR)/11_finish.gds: $(BUILD_DIR)/11_finish.odb flow/merge_gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) MERGE_DEF=$(BUILD_DIR)/final.def MERGE_GDS=$@ DESIGN=$(DESIGN) \
	  $(LAYOUT_VIEWER) -zz -r flow/merge_gds.py > $(BUILD_DIR)/logs/12_gds.log 2>&1

$(BUILD_DIR)/final.png: $(BUILD_DIR)/11_finish.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_PNG=$@ \
	  $(PICTURE_TOOL) -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD_DIR)/logs/12_picture.log 2>&1

$(BUILD_DIR)/placed.png: $(BUILD_DIR)/7_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ \
	  $(PICTURE_TOOL) -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD_DIR)/logs/7_picture.log 2>&1

gds: $(BUILD_DIR)/11_finish.gds
picture: $(BUILD_DIR)/final.png

.PHONY: gds picture
