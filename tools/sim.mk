# SIMULATION
SIM_TOOL := poppy
SIM_THREADS ?= 4
SIM_TIME_LIMIT ?= 1800

# $(call simulate,file list,top,include folders,log) leaves the exit code in status.
# The simulator runs in four states. Cell models run without their specify blocks, so a
# netlist runs at zero delay, and a run cut off at the time limit fails like any other.
define simulate
timeout $(SIM_TIME_LIMIT) $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(SIM_SEED) \
  --threads $(SIM_THREADS) -nospecify $(addprefix -I ,$(3)) > $(4) 2>&1; status=$$?
endef
