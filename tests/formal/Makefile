ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/formal

.PHONY: run clean

run: $(BUILD)/sweep_bit4.done $(BUILD)/tracker_claim.done

$(BUILD)/sweep_bit4.done: sweep_bit4.ys sweep_bit4.sv $(ROOT)/rtl/dca_init_sweep.v
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/sweep_bit4.log sweep_bit4.ys
	touch $@

# The checks go inside a copy of the tracker, so that they can name its registers
$(BUILD)/dca_tracker_checked.v: $(ROOT)/rtl/dca_tracker.v
	mkdir -p $(BUILD)
	sed 's/^endmodule/`include "tracker_claim.svh"\n\nendmodule/' $< > $@

$(BUILD)/tracker_claim.done: tracker_claim.sby tracker_claim.svh $(BUILD)/dca_tracker_checked.v $(ROOT)/rtl/dca_first_one.v
	sby -f -d $(BUILD)/tracker_claim tracker_claim.sby > $(BUILD)/tracker_claim.log
	touch $@

clean:
	rm -rf $(BUILD)
