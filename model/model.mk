# MODELS
MODEL_BUILD   := build/model
MODEL_THREADS ?= 8
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck
MODEL_CFLAGS  := -O2 -mcx16

MODEL_RUNS := tracker_messages tracker_pipeline_port0 tracker_pipeline_port1

# SWITCHED-OFF RULES, EACH OF WHICH MUST FAIL
MODEL_HAZARDS := reserve owner one_take lag precedence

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

# Each hazard run switches one rule of the pipeline model off; the owner and precedence
# hazards show only in port 1's waits.
HAZARD_RULE_reserve    := RESERVE
HAZARD_RULE_owner      := OWNER_RULE
HAZARD_RULE_one_take   := ONE_TAKE
HAZARD_RULE_lag        := LAG_GUARD
HAZARD_RULE_precedence := PRECEDENCE
HAZARD_WATCH_owner      := ; s/^(  WATCH: )[0-9]+;/\11;/
HAZARD_WATCH_precedence := ; s/^(  WATCH: )[0-9]+;/\11;/

$(MODEL_BUILD)/hazard_%.m: model/tracker_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -E 's/^(  $(HAZARD_RULE_$*): )true;/\1false;/$(HAZARD_WATCH_$*)' $< > $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	gcc $(MODEL_CFLAGS) -o $@ $(MODEL_BUILD)/$*.c -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	/usr/bin/time -f '$* took %e s' ./$< > $(MODEL_BUILD)/$*.log 2>&1
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1
	tail -1 $(MODEL_BUILD)/$*.log
	touch $@

$(MODEL_BUILD)/hazard_%.fail: $(MODEL_BUILD)/hazard_%.verifier
	! ./$< > $(MODEL_BUILD)/hazard_$*.log 2>&1
	grep -A2 'error trace for the error' $(MODEL_BUILD)/hazard_$*.log | tail -1
	touch $@
