# SYNTHESIS AND LAYOUT TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
SYNTH_EFFORT ?= high

# $(call synthesize,log)
define synthesize
$(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1
endef

# Router settings that are the router's own, read by every layout stage
export PNR_HOOK := tools/pnr_hook.tcl

# The router's own commands that the ECO calls: extraction of a route with faults and a bound
# on a net's length
export ECO_HOOK := tools/eco_hook.tcl

# $(call pnr_run,script,log)
define pnr_run
$(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1
endef

# A script whose output goes to the terminal
PNR_SCRIPT = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# VERSIONS
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@$(EQUIV_TOOL) --version
	@$(SIM_TOOL) --version

.PHONY: tool-versions
