# Urchin-DCA build: RTL checks, the layout flow, sign-off and hand-off views

SHELL := /bin/bash
TOP := urchin_dca
BUILD := build
THREADS ?= 8
export THREADS

.PHONY: all test bench model signoff-fast signoff early clean

all: test

# TOOL COMMANDS AND FLOW STAGES
-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include tb/bench.mk
-include scripts/kit.mk

# SIGN-OFF
signoff-fast:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants

signoff:
	signoff run signoff/$(TOP).toml

clean:
	rm -rf $(BUILD)/*
