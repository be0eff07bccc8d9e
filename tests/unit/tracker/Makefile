ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/tracker
SIZES := 16 48 96

.PHONY: run clean

run: $(SIZES:%=$(BUILD)/%/done)

$(BUILD)/%/done: $(ROOT)/rtl/dca_tracker.v $(ROOT)/rtl/dca_first_one.v $(ROOT)/rtl/dca_first_two.v tracker_tb.sv
	mkdir -p $(BUILD)/$*
	verilator --binary --timing -j 4 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
		-GENTRIES=$* --top-module tracker_tb --Mdir $(BUILD)/$*/obj \
		$(ROOT)/rtl/dca_tracker.v $(ROOT)/rtl/dca_first_one.v $(ROOT)/rtl/dca_first_two.v tracker_tb.sv > $(BUILD)/$*/build.log 2>&1
	cd $(BUILD)/$* && ./obj/Vtracker_tb +verilator+seed+1 | tee run.log
	grep -q ' 0 failed' $(BUILD)/$*/run.log
	touch $@

clean:
	rm -rf $(BUILD)
