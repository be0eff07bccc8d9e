ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/formal
PROOFS := sweep_bit4

.PHONY: run clean

run: $(PROOFS:%=$(BUILD)/%.done)

$(BUILD)/%.done: %.ys %.sv $(wildcard $(ROOT)/rtl/*.v)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/$*.log $*.ys
	touch $@

clean:
	rm -rf $(BUILD)
