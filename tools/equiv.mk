# EQUIVALENCE
EQUIV_NETLIST ?= $(BUILD_DIR)/10_detail_route.v
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_HINTS = $(BUILD_DIR)/1_synth_stages
EQUIV_BUDGET_S ?= 1200
EQUIV_CASE_PORT := rp0_ready

# The RTL ties the scan outputs to zero and the stitched chains drive them, so they are
# taken off the reference and off the netlist copy.
EQUIV_REMOVED_PORTS := scan_out

comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(SYNTH_LIBS))))

# ROUTED NETLIST
# Detailed routing leaves only a database, so its netlist is written here.
$(BUILD_DIR)/10_detail_route.v: $(BUILD_DIR)/10_detail_route.odb flow/write_netlist.tcl
	@mkdir -p $(BUILD_DIR)/logs
	NETLIST_STAGE=10_detail_route NETLIST_FILE=$@ $(PNR_SCRIPT) flow/write_netlist.tcl > $(BUILD_DIR)/logs/10_netlist.log 2>&1

# Placement's netlist, proved as well, since the clock tree and routing stages change the
# netlist further
$(BUILD_DIR)/7_place.v: $(BUILD_DIR)/7_place.odb flow/write_netlist.tcl
	@mkdir -p $(BUILD_DIR)/logs
	NETLIST_STAGE=7_place NETLIST_FILE=$@ $(PNR_SCRIPT) flow/write_netlist.tcl > $(BUILD_DIR)/logs/7_netlist.log 2>&1

# SYNTHESIS STAGES
# A build synthesized before the stages were kept has none. Synthesis then runs again,
# which gives the same netlist.
$(EQUIV_HINTS)/ladder.txt: $(BUILD_DIR)/1_synth.v
	@if [ ! -f $@ ]; then $(call synthesize,$(BUILD_DIR)/logs/1_synth.log); fi
	@test -f $@

# REFERENCE
$(EQUIV_DIR)/in/ref.v: $(RTL_FILES) tools/equiv.mk
	@mkdir -p $(dir $@)
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(THREADS) \
	  --findings $(EQUIV_DIR)/ref.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1

# NETLIST COPY
# Copied at every call, because EQUIV_NETLIST can name another netlist from one call to the next.
$(EQUIV_DIR)/in/net.v: $(EQUIV_NETLIST) scripts/strip_ports.py FORCE
	@mkdir -p $(dir $@)
	python3 scripts/strip_ports.py $< $@ $(EQUIV_REMOVED_PORTS)

# CHECK
# $(call equiv_job,netlist in in/,job name) leaves the exit code in status.
# The checker refuses a path through a link and inputs in its own folder, so it runs in the
# resolved folder with the inputs one below.
define equiv_job
work=$$(readlink -f $(EQUIV_DIR)); \
sed -e "s#@NETLIST@#$(1)#" -e "s#@TOP@#$(DESIGN)#" -e "s#@LIBS@#$(EQUIV_LIB_LIST)#" \
  -e "s#@HINTS@#$$(readlink -f $(EQUIV_HINTS))#" -e "s#@THREADS@#$(THREADS)#" \
  -e "s#@BUDGET@#$(EQUIV_BUDGET_S)#" -e "s#@NAME@#$(2)#" tools/equiv_job.yaml > $$work/$(2).yaml; \
cd $$work && $(EQUIV_TOOL) --config $(2).yaml > $(2).out 2>&1; status=$$?; \
grep -h 'Verdict' $(2).out || tail -5 $(2).out
endef

EQUIV_INPUTS = $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(EQUIV_HINTS)/ladder.txt

# Only exit 0 is a proof. Exit 2 (no answer) can hide a real fault, so it fails as well,
# unless signoff/pending lists the proof as open under EQUIV_PENDING_KEY (the routed
# netlist's, equiv_proof); an empty key allows no listing.
EQUIV_PENDING_KEY ?= equiv_proof
equiv: $(EQUIV_INPUTS)
	@$(call equiv_job,net.v,proof); \
	if [ $$status -eq 0 ]; then echo "equivalence: $(EQUIV_NETLIST) equals the RTL"; exit 0; fi; \
	echo "equivalence: no proof (exit $$status), see $(EQUIV_DIR)/proof.out"; \
	if [ $$status -eq 2 ] && [ -n "$(EQUIV_PENDING_KEY)" ] && \
	  grep -q '^$(EQUIV_PENDING_KEY) ' $(CURDIR)/signoff/pending; then echo "listed  $(EQUIV_PENDING_KEY)"; exit 0; fi; \
	exit 1

# The placed netlist must be proved, with no listing
equiv-placed: $(BUILD_DIR)/7_place.v
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD_DIR)/7_place.v EQUIV_PENDING_KEY=

# The case runs on the placed netlist, which the checker proves
equiv-placed-case: $(BUILD_DIR)/7_place.v
	@$(MAKE) --no-print-directory equiv-case EQUIV_NETLIST=$(BUILD_DIR)/7_place.v

# CASE
equiv-case: $(EQUIV_INPUTS)
	python3 tests/cases/equiv_flip.py $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/flipped.v $(EQUIV_CASE_PORT)
	@$(call equiv_job,flipped.v,case); \
	if [ $$status -ne 1 ] || ! grep -q "difference for PO: $(EQUIV_CASE_PORT) " case.out; then \
	  echo "equivalence case: exit $$status, a difference at $(EQUIV_CASE_PORT) was expected"; exit 1; fi
	@echo "equivalence case: the flipped driver of $(EQUIV_CASE_PORT) was found"
	@echo "equivalence case: 1 passed, 0 failed"

.PHONY: equiv equiv-case equiv-placed equiv-placed-case
