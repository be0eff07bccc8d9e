# HAND-OFF VIEWS
# Each database's views go to build/handoff/NAME/. The frozen views come from this checkout's
# own build unless HANDOFF_SOURCE_DIR names another folder, the ECO views from the ECO stage's
# database, timed with the patched kit.
HANDOFF := $(BUILD)/handoff
HANDOFF_SOURCE_DIR ?= $(BUILD_DIR)
HANDOFF_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
HANDOFF_LEF_DIR ?= $(PLATFORM_DIR)/lef
HANDOFF_DB_FILE ?= 11_finish.odb
HANDOFF_DEF_FILE ?= final.def
HANDOFF_ECO_SOURCE ?= $(BUILD)/eco
HANDOFF_ECO_DB_FILE ?= eco.odb
HANDOFF_ECO_DEF_FILE ?= eco.def
HANDOFF_ECO_RULES ?= $(KIT_ECO)/rcx_patterns.rules
HANDOFF_ECO_LIB_DIR ?= $(KIT_ECO)/lib
HANDOFF_ECO_LEF_DIR ?= $(KIT_ECO)/lef

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_DROP_CORNER := TT
HANDOFF_VDD ?= 0.7
# Each bump site is a source square as wide as an M9 strap (um)
HANDOFF_BUMP_SIZE ?= 2.0
HANDOFF_OBS_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8
HANDOFF_CONFIG := signoff/$(DESIGN).toml
# The router refuses to extract a layout with shorts, so extraction runs in OpenROAD on the DEF.
HANDOFF_EXTRACTOR := openroad -no_init -no_splash -threads $(THREADS) -exit

# $(call handoff_libs,corner,folder): the cells of every threshold at one corner, and the SRAM
handoff_libs = $(foreach vt,$(VTS),$(2)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(2)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(2)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(2)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(2)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x64.lib
handoff_lefs = $(foreach vt,L R SL,$(1)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# $(call handoff_step,folder,view,command) runs one step and adds its time to the folder's list.
# It is called inside handoff_views, whose text make reads once more, hence the doubled escapes.
define handoff_step
start=$$$$(date +%s); \
if ! ( $(3) ); then echo "handoff: $(2) failed in $(1), see $(1)/logs"; exit 1; fi; \
echo "$(2) $$$$(( $$$$(date +%s) - start ))" >> $(1)/times.txt
endef

# $(call handoff_views,name,database folder,rules file,Liberty folder,LEF folder,database,DEF)
define handoff_views
HANDOFF_OUT_$(1) := $(HANDOFF)/$(1)

# A database of this checkout's own flow is built first
handoff-$(1): $(HANDOFF_CONFIG) constraints/func.sdc constraints/shift.sdc scripts/ring_map.py \
  $(filter $(BUILD_DIR)/%,$(2)/$(6))
	@for file in $(2)/$(6) $(2)/$(7) $(3) $(4) $(5); do \
	  if [ ! -e $$$$file ]; then echo "handoff-$(1): $$$$file is missing"; exit 1; fi; done
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)/logs $(HANDOFF)/$(1)/work $(HANDOFF)/$(1)/timing $(HANDOFF)/$(1)/drop
	@echo "database $(abspath $(2)), rules $(3), Liberty $(4), LEF $(5)" > $(HANDOFF)/$(1)/source.txt
	@cd $(2) && ls -l --time-style=+%FT%T $(6) $(7) >> $(abspath $(HANDOFF)/$(1))/source.txt

	@# CONSTRAINTS AND RING MAP
	@$(call handoff_step,$(HANDOFF)/$(1),sdc,cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/$(1)/ && \
	  grep -v '^set_driving_cell' constraints/func.sdc > $(HANDOFF)/$(1)/work/model.sdc && \
	  test $$$$(diff constraints/func.sdc $(HANDOFF)/$(1)/work/model.sdc | grep -c '^<') = 1)
	@$(call handoff_step,$(HANDOFF)/$(1),ring_map,python3 scripts/ring_map.py --rtl rtl --out $(HANDOFF)/$(1) > $(HANDOFF)/$(1)/logs/ring_map.log)

	@# GDS
	@$(call handoff_step,$(HANDOFF)/$(1),gds,\
	  PLATFORM_DIR=$(PLATFORM_DIR) MERGE_DEF=$(2)/$(7) MERGE_GDS=$(HANDOFF)/$(1)/work/merged.gds DESIGN=$(DESIGN) \
	    $(LAYOUT_VIEWER) -zz -r flow/merge_gds.py > $(HANDOFF)/$(1)/logs/gds.log 2>&1 && \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_GDS_IN=$(HANDOFF)/$(1)/work/merged.gds SRAM_GDS_OUT=$(HANDOFF)/$(1)/$(DESIGN).gds DESIGN=$(DESIGN) \
	    SRAM_LEF=$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(LAYOUT_VIEWER) -zz -r flow/handoff/sram_layout.py \
	    >> $(HANDOFF)/$(1)/logs/gds.log 2>&1 && rm $(HANDOFF)/$(1)/work/merged.gds)

	@# ABSTRACT AND NETLISTS
	@$(call handoff_step,$(HANDOFF)/$(1),lef_verilog,\
	  PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_DB=$(2)/$(6) \
	    HANDOFF_LEFS="$(call handoff_lefs,$(5))" $(call pnr_run,flow/handoff/abstract.tcl,$(HANDOFF)/$(1)/logs/abstract.log) && \
	  python3 flow/handoff/abstract_lef.py $(HANDOFF)/$(1)/work/abstract_raw.lef $(HANDOFF)/$(1)/$(DESIGN).lef \
	    $(HANDOFF_OBS_LAYERS) >> $(HANDOFF)/$(1)/logs/abstract.log && \
	  PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_LEF=$(HANDOFF)/$(1)/$(DESIGN).lef ABSTRACT_PORTS=$(HANDOFF)/$(1)/work/ports.txt \
	    ABSTRACT_MACRO=$(DESIGN) ABSTRACT_OBS_LAYERS="$(HANDOFF_OBS_LAYERS)" \
	    $(call pnr_run,flow/handoff/check_abstract.tcl,$(HANDOFF)/$(1)/logs/check_abstract.log); \
	  status=$$$$?; grep '^MISS\|^abstract check' $(HANDOFF)/$(1)/logs/check_abstract.log; exit $$$$status)

	@# PARASITICS
	@$(call handoff_step,$(HANDOFF)/$(1),spef,\
	  PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_DEF=$(2)/$(7) HANDOFF_RULES=$(3) \
	    HANDOFF_LEFS="$(call handoff_lefs,$(5))" $(HANDOFF_EXTRACTOR) flow/handoff/extract.tcl \
	    > $(HANDOFF)/$(1)/logs/extract.log 2>&1 && \
	  for corner in $(HANDOFF_CORNERS); do ln -f $(HANDOFF)/$(1)/$(DESIGN).spef $(HANDOFF)/$(1)/$(DESIGN)_$$$$corner.spef; done && \
	  rm $(HANDOFF)/$(1)/$(DESIGN).spef)

	@# TIMING MODELS
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_step,$(HANDOFF)/$(1),lib_$(corner),\
	  PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_DB=$(2)/$(6) HANDOFF_CORNER=$(corner) \
	    HANDOFF_LEFS="$(call handoff_lefs,$(5))" HANDOFF_LIBS="$(call handoff_libs,$(corner),$(4))" \
	    HANDOFF_SPEF=$(HANDOFF)/$(1)/$(DESIGN)_$(corner).spef HANDOFF_SDC=$(HANDOFF)/$(1)/work/model.sdc \
	    $(call pnr_run,flow/handoff/model.tcl,$(HANDOFF)/$(1)/logs/model_$(corner).log));)

	@python3 flow/handoff/model_summary.py $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/$(1)/$(DESIGN)_$(corner).lib) \
	  > $(HANDOFF)/$(1)/models.txt || { cat $(HANDOFF)/$(1)/models.txt; exit 1; }

	@# TIMING REPORTS
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_step,$(HANDOFF)/$(1),timing_$(mode)_$(corner),\
	  PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_DB=$(2)/$(6) HANDOFF_CORNER=$(corner) \
	    HANDOFF_MODE=$(mode) HANDOFF_LEFS="$(call handoff_lefs,$(5))" HANDOFF_LIBS="$(call handoff_libs,$(corner),$(4))" \
	    HANDOFF_SPEF=$(HANDOFF)/$(1)/$(DESIGN)_$(corner).spef HANDOFF_SDC=constraints/$(mode).sdc \
	    $(call pnr_run,flow/handoff/timing.tcl,$(HANDOFF)/$(1)/logs/timing_$(mode)_$(corner).log));))
	@cat $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/timing/$(mode)_$(corner)_summary.txt)) \
	  > $(HANDOFF)/$(1)/timing_summary.txt

	@# STATIC DROP
	@$(call handoff_step,$(HANDOFF)/$(1),drop,\
	  python3 flow/handoff/bump_sources.py $(HANDOFF_CONFIG) VDD $(HANDOFF_VDD) $(HANDOFF_BUMP_SIZE) \
	    $(HANDOFF)/$(1)/drop/VDD.vsrc > $(HANDOFF)/$(1)/logs/drop.log && \
	  python3 flow/handoff/bump_sources.py $(HANDOFF_CONFIG) VSS 0.0 $(HANDOFF_BUMP_SIZE) \
	    $(HANDOFF)/$(1)/drop/VSS.vsrc >> $(HANDOFF)/$(1)/logs/drop.log && \
	  PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_DB=$(2)/$(6) HANDOFF_RULES=$(3) \
	    HANDOFF_SETRC=$(dir $(3))setRC.tcl HANDOFF_VDD=$(HANDOFF_VDD) HANDOFF_SDC=constraints/func.sdc \
	    HANDOFF_LEFS="$(call handoff_lefs,$(5))" HANDOFF_LIBS="$(call handoff_libs,$(HANDOFF_DROP_CORNER),$(4))" \
	    HANDOFF_SPEF=$(HANDOFF)/$(1)/$(DESIGN)_$(HANDOFF_DROP_CORNER).spef \
	    $(call pnr_run,flow/handoff/drop.tcl,$(HANDOFF)/$(1)/logs/drop_analysis.log) && \
	  python3 flow/handoff/drop_report.py $(HANDOFF)/$(1)/logs/drop_analysis.log $(HANDOFF)/$(1)/drop $(HANDOFF_VDD) \
	    $(HANDOFF)/$(1)/drop_report.txt > /dev/null)

	@cat $(HANDOFF)/$(1)/timing_summary.txt $(HANDOFF)/$(1)/models.txt
	@head -1 $(HANDOFF)/$(1)/drop_report.txt; grep '^VSS' $(HANDOFF)/$(1)/drop_report.txt
	@awk '{ total += $$$$2; printf "%-20s %6d s\n", $$$$1, $$$$2 } END { printf "%-20s %6d s\n", "total", total }' \
	  $(HANDOFF)/$(1)/times.txt | tee $(HANDOFF)/$(1)/times_table.txt

.PHONY: handoff-$(1)
endef

$(eval $(call handoff_views,frozen,$(HANDOFF_SOURCE_DIR),$(HANDOFF_RULES),$(HANDOFF_LIB_DIR),$(HANDOFF_LEF_DIR),$(HANDOFF_DB_FILE),$(HANDOFF_DEF_FILE)))
$(eval $(call handoff_views,eco,$(HANDOFF_ECO_SOURCE),$(HANDOFF_ECO_RULES),$(HANDOFF_ECO_LIB_DIR),$(HANDOFF_ECO_LEF_DIR),$(HANDOFF_ECO_DB_FILE),$(HANDOFF_ECO_DEF_FILE)))

# The ECO views need the patched kit, which make kit-eco writes
handoff-eco: $(KIT_ECO)/banned_cells.txt

# One call after the other, since each holds a whole layout in memory
handoff:
	$(MAKE) --no-print-directory handoff-frozen
	$(MAKE) --no-print-directory handoff-eco

.PHONY: handoff

# RING MAP CHECK
# The map written from the RTL must agree with the interface document's register table.
RING_MAP_DIR := $(HANDOFF)/ring_map
check-ring-map: scripts/ring_map.py scripts/check_ring_map.py doc/interface.rst
	@mkdir -p $(RING_MAP_DIR)
	@python3 scripts/ring_map.py --rtl rtl --out $(RING_MAP_DIR) > $(RING_MAP_DIR)/ring_map.log || \
	  { cat $(RING_MAP_DIR)/ring_map.log; exit 1; }
	python3 scripts/check_ring_map.py $(RING_MAP_DIR)/ring_map.json doc/interface.rst

# The check must fail on a copy of the table in which one reset value is changed, and name it
check-ring-map-case: scripts/ring_map.py scripts/check_ring_map.py tests/cases/ring_map_bad.rst
	@mkdir -p $(RING_MAP_DIR)
	@python3 scripts/ring_map.py --rtl rtl --out $(RING_MAP_DIR) > $(RING_MAP_DIR)/ring_map.log || \
	  { cat $(RING_MAP_DIR)/ring_map.log; exit 1; }
	@if python3 scripts/check_ring_map.py $(RING_MAP_DIR)/ring_map.json tests/cases/ring_map_bad.rst \
	  > $(RING_MAP_DIR)/case.log; then cat $(RING_MAP_DIR)/case.log; echo "ring map check passed a changed reset value"; exit 1; fi
	@cat $(RING_MAP_DIR)/case.log
	@grep -qx 'MISS LEARN_CTRL (line [0-9]*) reset: document 0x3, RTL 0x103' $(RING_MAP_DIR)/case.log
	@test $$(grep -c '^MISS' $(RING_MAP_DIR)/case.log) = 1
	@echo "ring map case: 1 passed, 0 failed"

# The abstract check must fail on a LEF with a supply pin off M9, a missing pin, an M9
# obstruction and signal layers left open
check-abstract-case: flow/handoff/check_abstract.tcl tests/cases/abstract_bad/block.lef tests/cases/abstract_bad/ports.txt
	@mkdir -p $(HANDOFF)/cases
	@if PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_LEF=tests/cases/abstract_bad/block.lef \
	  ABSTRACT_PORTS=tests/cases/abstract_bad/ports.txt ABSTRACT_MACRO=$(DESIGN) ABSTRACT_OBS_LAYERS="$(HANDOFF_OBS_LAYERS)" \
	  $(call pnr_run,flow/handoff/check_abstract.tcl,$(HANDOFF)/cases/abstract.log); then \
	  echo "abstract check passed a broken abstract"; exit 1; fi
	@grep '^MISS\|^abstract check' $(HANDOFF)/cases/abstract.log
	@grep -qx 'MISS supply pin VDD is on M8, not on M9 only' $(HANDOFF)/cases/abstract.log
	@grep -qx 'MISS port rp0_valid has no pin' $(HANDOFF)/cases/abstract.log
	@grep -qx 'MISS obstruction on M9' $(HANDOFF)/cases/abstract.log
	@grep -qx 'MISS no obstruction on M7' $(HANDOFF)/cases/abstract.log
	@echo "abstract check case: 1 passed, 0 failed"

.PHONY: check-ring-map check-ring-map-case check-abstract-case
