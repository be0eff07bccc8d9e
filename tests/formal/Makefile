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

$(BUILD)/tracker_claim.done: tracker_claim.sby tracker_claim.svh $(BUILD)/dca_tracker_checked.v $(ROOT)/rtl/dca_first_one.v $(ROOT)/rtl/dca_first_two.v
	sby -f -d $(BUILD)/tracker_claim tracker_claim.sby > $(BUILD)/tracker_claim.log
	touch $@

clean:
	rm -rf $(BUILD)

# BAD INPUTS
# Each proof must fail on a copy with a known fault: the sweep's copy with bit 5 inverted in place of
# bit 4, or with done one edge early, and a tracker that no longer drains an entry it reserves.
CASES := $(BUILD)/cases

.PHONY: cases

cases: $(CASES)/sweep_bit5.failed $(CASES)/sweep_done_early.failed $(CASES)/tracker_no_drain.failed

$(CASES)/sweep_bit5.sv: sweep_bit4.sv
	mkdir -p $(CASES)
	sed "s/count_next ^ 9'd16/count_next ^ 9'd32/" $< > $@
	! cmp -s $< $@

$(CASES)/sweep_done_early.sv: sweep_bit4.sv
	mkdir -p $(CASES)
	sed "s/changed_done <= count\[8\]/changed_done <= count_next[8]/" $< > $@
	! cmp -s $< $@

$(CASES)/sweep_%.failed: $(CASES)/sweep_%.sv sweep_bit4.ys $(ROOT)/rtl/dca_init_sweep.v
	sed "s|sweep_bit4.sv|$<|" sweep_bit4.ys > $(CASES)/sweep_$*.ys
	if yosys -q -l $(CASES)/sweep_$*.log $(CASES)/sweep_$*.ys; then \
	  echo "sweep_bit4 passed on the bad copy sweep_$*"; exit 1; fi
	grep -q "proof did fail" $(CASES)/sweep_$*.log
	@echo "sweep_bit4 case sweep_$*: failed as it must"
	touch $@

$(CASES)/tracker_no_drain/dca_tracker_checked.v: $(BUILD)/dca_tracker_checked.v
	mkdir -p $(dir $@)
	sed 's/drain\[e\]\( *\)<= reserving\[e\] | claimed\[e\]/drain[e]\1<= claimed[e]/' $< > $@
	! cmp -s $< $@

$(CASES)/tracker_no_drain.failed: $(CASES)/tracker_no_drain/dca_tracker_checked.v tracker_claim.sby tracker_claim.svh
	sed -e "s|^\.\./\.\./build/formal/|$(CASES)/tracker_no_drain/|" -e "s|^\.\./\.\./|$(ROOT)/|" \
	  -e "s|^tracker_claim.svh|$(CURDIR)/tracker_claim.svh|" tracker_claim.sby > $(CASES)/tracker_no_drain.sby
	if sby -f -d $(CASES)/tracker_no_drain/run $(CASES)/tracker_no_drain.sby > $(CASES)/tracker_no_drain.log; then \
	  echo "tracker_claim passed on a tracker that does not drain a reserved entry"; exit 1; fi
	grep -E "DONE \((FAIL|UNKNOWN)" $(CASES)/tracker_no_drain.log
	grep -q "Assert failed in dca_tracker" $(CASES)/tracker_no_drain.log
	@echo "tracker_claim case tracker_no_drain: failed as it must"
	touch $@
