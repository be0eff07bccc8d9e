# EQUIVALENCE
EQUIV_NETLIST ?= $(BUILD_DIR)/7_place.v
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

# Only exit 0 is a proof. Exit 2 (no answer) can hide a real fault, so it fails as well.
equiv-one: $(EQUIV_INPUTS)
	@$(call equiv_job,net.v,proof); \
	if [ $$status -eq 0 ]; then echo "equivalence: $(EQUIV_NETLIST) equals the RTL"; exit 0; fi; \
	echo "equivalence: no proof (exit $$status), see $(EQUIV_DIR)/proof.out"; exit 1

# ROUTED NETLIST AGAINST THE PLACED ONE
# Against the RTL the checker gives no answer once the clock tree has copied clock gates
# (5,423 registers without partner on acc6b14). The routed netlist is therefore proved
# equal to the placed netlist register by register, with copies of a clock gate taken as
# that gate, and the placed netlist equal to the RTL; the two proofs together prove the
# routed netlist.
PAIR_DIR = $(BUILD_DIR)/equiv_pair
PAIR_NETLIST ?= $(BUILD_DIR)/10_detail_route.v

$(PAIR_DIR)/in/placed.v: $(BUILD_DIR)/7_place.v scripts/strip_ports.py
	@mkdir -p $(dir $@)
	python3 scripts/strip_ports.py $< $@ $(EQUIV_REMOVED_PORTS)

# Copied at every call, because PAIR_NETLIST can name another netlist from one call to the next.
$(PAIR_DIR)/in/routed.v: $(PAIR_NETLIST) scripts/strip_ports.py FORCE
	@mkdir -p $(dir $@)
	python3 scripts/strip_ports.py $< $@ $(EQUIV_REMOVED_PORTS)

$(PAIR_DIR)/in/boxes.v:
	@mkdir -p $(dir $@)
	touch $@

# $(call pair_job,candidate in in/,job name) leaves the exit code in status.
define pair_job
work=$$(readlink -f $(PAIR_DIR)); \
sed -e "s#@NETLIST@#$(1)#" -e "s#@TOP@#$(DESIGN)#" -e "s#@LIBS@#$(EQUIV_LIB_LIST)#" -e "s#@THREADS@#$(THREADS)#" \
  -e "s#@BUDGET@#$(EQUIV_BUDGET_S)#" -e "s#@NAME@#$(2)#" tools/equiv_pair.yaml > $$work/$(2).yaml; \
cd $$work && $(EQUIV_TOOL) --config $(2).yaml > $(2).out 2>&1; status=$$?; \
grep -h 'Verdict' $(2).out || tail -5 $(2).out
endef

PAIR_INPUTS = $(PAIR_DIR)/in/placed.v $(PAIR_DIR)/in/routed.v $(PAIR_DIR)/in/boxes.v

equiv-pair: $(PAIR_INPUTS)
	@$(call pair_job,routed.v,pair); \
	if [ $$status -eq 0 ]; then echo "equivalence: $(PAIR_NETLIST) equals the placed netlist"; exit 0; fi; \
	echo "equivalence: no proof (exit $$status), see $(PAIR_DIR)/pair.out"; exit 1

# The routed netlist is proved in two steps, and both must pass.
equiv: equiv-placed equiv-pair

# The pair case flips the driver of one output in a copy of the routed netlist. The checker
# names the output that differs but ends without a verdict (exit 2), since the flipped cone
# also rests on copied clock gates, so any exit but 0 with that output named passes the case.
equiv-pair-case: $(PAIR_INPUTS)
	python3 tests/cases/equiv_flip.py $(PAIR_DIR)/in/routed.v $(PAIR_DIR)/in/flipped.v $(EQUIV_CASE_PORT)
	@$(call pair_job,flipped.v,case); \
	if [ $$status -eq 0 ] || ! grep -qE "(difference for PO: $(EQUIV_CASE_PORT) |points that differ[^:]*: $(EQUIV_CASE_PORT)$$)" case.out; then \
	  echo "equivalence pair case: exit $$status, a difference at $(EQUIV_CASE_PORT) was expected"; exit 1; fi
	@echo "equivalence pair case: the flipped driver of $(EQUIV_CASE_PORT) was found"
	@echo "equivalence pair case: 1 passed, 0 failed"

# The placed netlist against the RTL
equiv-placed: $(BUILD_DIR)/7_place.v
	@$(MAKE) --no-print-directory equiv-one EQUIV_NETLIST=$(BUILD_DIR)/7_place.v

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

.PHONY: equiv equiv-one equiv-pair equiv-pair-case equiv-case equiv-placed equiv-placed-case

# ECO NETLIST
# The ECO netlist is proved in the same two steps, against the placed netlist of the frozen
# build, which is itself proved against the RTL. The frozen build is only read: -o keeps the
# sub-make from rebuilding the files of BUILD_DIR that the generic rules name.
ECO_EQUIV = $(ECO_DIR)/equiv
ECO_PLACED = $(ECO_EQUIV)/7_place.v

$(ECO_PLACED): $(ECO_DIR)/eco.stamp flow/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$(FROZEN_DIR)/7_place.odb NETLIST_FILE=$@ $(PNR_SCRIPT) flow/write_netlist.tcl > $(ECO_EQUIV)/7_place.log 2>&1

eco-equiv: $(ECO_PLACED) $(ECO_DIR)/eco.odb
	@status=0; \
	$(MAKE) --no-print-directory equiv-one EQUIV_NETLIST=$(ECO_PLACED) EQUIV_DIR=$(ECO_EQUIV)/placed \
	  EQUIV_HINTS=$(FROZEN_DIR)/1_synth_stages -o $(BUILD_DIR)/1_synth.v || status=1; \
	mkdir -p $(ECO_EQUIV)/pair/in; \
	python3 scripts/strip_ports.py $(ECO_PLACED) $(ECO_EQUIV)/pair/in/placed.v $(EQUIV_REMOVED_PORTS) || status=1; \
	$(MAKE) --no-print-directory equiv-pair PAIR_NETLIST=$(ECO_DIR)/eco.v PAIR_DIR=$(ECO_EQUIV)/pair \
	  -o $(BUILD_DIR)/7_place.v || status=1; \
	exit $$status

# The pair case flips the driver of rp0_ready in a copy of the ECO netlist.
eco-equiv-case: $(ECO_DIR)/eco.odb
	@test -f $(ECO_EQUIV)/pair/in/placed.v || { echo "eco-equiv-case: run eco-equiv first"; exit 1; }
	@$(MAKE) --no-print-directory equiv-pair-case PAIR_NETLIST=$(ECO_DIR)/eco.v PAIR_DIR=$(ECO_EQUIV)/pair \
	  -o $(BUILD_DIR)/7_place.v

.PHONY: eco-equiv eco-equiv-case
