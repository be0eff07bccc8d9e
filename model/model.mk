# MODELS
MODEL_BUILD   := build/model
MODEL_THREADS ?= 4
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck
MODEL_CFLAGS  := -O2 -mcx16

MODEL_RUNS := tracker_messages tracker_pipeline_port0 tracker_pipeline_port1 tracker_claims

# SWITCHED-OFF RULES, EACH OF WHICH MUST FAIL
MODEL_HAZARDS := reserve owner one_handle lag precedence claim_owner entry_order order_pairs choice_compact \
                 reserve_confirmed given_miss

.PHONY: model model-hazards

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

model-hazards: $(MODEL_HAZARDS:%=$(MODEL_BUILD)/hazard_%.fail)

$(MODEL_BUILD)/tracker_messages.m: model/tracker_messages.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# the pipeline model counts the waits of one port per run
$(MODEL_BUILD)/tracker_pipeline_port%.m: model/tracker_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -E 's/^(  WATCH: )[0-9]+;/\1$*;/' $< > $@

# Three ports write one queue through one entry while the learner moves it over three targets, and
# the highest port is watched. Two ports and two targets cannot show the claim order.
CLAIM_SIZES := s/^(  PORTS: )[0-9]+;/\13;/; s/^(  ENTRIES: )[0-9]+;/\11;/; s/^(  QUEUES: )[0-9]+;/\11;/; \
               s/^(  TARGETS: )[0-9]+;/\13;/; s/^(  COUNT_MAX: )[0-9]+;/\16;/; s/^(  WATCH: )[0-9]+;/\12;/; \
               s/^(  ACK_WAIT_MAX: )[0-9]+;/\10;/

$(MODEL_BUILD)/tracker_claims.m: model/tracker_pipeline.m model/tracker_three_ports.m
	mkdir -p $(MODEL_BUILD)
	sed -E '$(CLAIM_SIZES)' $< | cat - model/tracker_three_ports.m > $@

# Each hazard run switches one rule of the pipeline model off. The owner and precedence hazards
# show only in port 1's waits, and the claim owner only at the three-port size.
HAZARD_RULE_reserve     := RESERVE
HAZARD_RULE_owner       := OWNER_RULE
HAZARD_RULE_one_handle  := ONE_HANDLE
HAZARD_RULE_lag         := LAG_GUARD
HAZARD_RULE_precedence  := PRECEDENCE
HAZARD_RULE_claim_owner := CLAIM_ROTATE
HAZARD_RULE_entry_order := ORDER_ROTATE
HAZARD_RULE_order_pairs := ORDER_LEAD
HAZARD_RULE_take_order  := TAKE_POINTER
HAZARD_RULE_choice_compact := CHOICE_COMPACT
HAZARD_RULE_reserve_confirmed := RESERVE_CONFIRMED
HAZARD_RULE_given_miss  := GIVEN_MISS
HAZARD_EDIT_owner       := ; s/^(  WATCH: )[0-9]+;/\11;/
HAZARD_EDIT_precedence  := ; s/^(  WATCH: )[0-9]+;/\11;/

# Two free choices need two ports and two entries. One port's two new queues to one target show the order.
HAZARD_EDIT_choice_compact := ; s/^(  QUEUES: )[0-9]+;/\12;/; s/^(  TARGETS: )[0-9]+;/\11;/

HAZARD_EDIT_claim_owner := ; $(CLAIM_SIZES)
HAZARD_EDIT_entry_order := ; $(CLAIM_SIZES)
HAZARD_EDIT_order_pairs := ; $(CLAIM_SIZES)
HAZARD_PORTS_claim_owner := model/tracker_three_ports.m
HAZARD_PORTS_entry_order := model/tracker_three_ports.m
HAZARD_PORTS_order_pairs := model/tracker_three_ports.m

$(MODEL_BUILD)/hazard_%.m: model/tracker_pipeline.m model/tracker_three_ports.m
	mkdir -p $(MODEL_BUILD)
	sed -E 's/^(  $(HAZARD_RULE_$*): )true;/\1false;/$(HAZARD_EDIT_$*)' $< | cat - $(HAZARD_PORTS_$*) > $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	gcc $(MODEL_CFLAGS) -o $@ $(MODEL_BUILD)/$*.c -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	/usr/bin/time -f '$* took %e s' ./$< > $(MODEL_BUILD)/$*.log 2>&1
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1
	tail -1 $(MODEL_BUILD)/$*.log
	touch $@

$(MODEL_BUILD)/hazard_%.fail: $(MODEL_BUILD)/hazard_%.verifier
	! /usr/bin/time -f 'hazard $* took %e s' ./$< > $(MODEL_BUILD)/hazard_$*.log 2>&1
	grep -q 'error trace for the error' $(MODEL_BUILD)/hazard_$*.log
	grep -A2 'error trace for the error' $(MODEL_BUILD)/hazard_$*.log | tail -1
	tail -1 $(MODEL_BUILD)/hazard_$*.log
	touch $@
