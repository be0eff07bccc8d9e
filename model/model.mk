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

$(MODEL_BUILD)/hazard_reserve.m: model/tracker_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -E 's/^(  RESERVE: )true;/\1false;/' $< > $@

$(MODEL_BUILD)/hazard_owner.m: model/tracker_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -E 's/^(  OWNER_RULE: )true;/\1false;/; s/^(  WATCH: )[0-9]+;/\11;/' $< > $@

$(MODEL_BUILD)/hazard_one_take.m: model/tracker_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -E 's/^(  ONE_TAKE: )true;/\1false;/' $< > $@

$(MODEL_BUILD)/hazard_lag.m: model/tracker_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -E 's/^(  LAG_GUARD: )true;/\1false;/' $< > $@

$(MODEL_BUILD)/hazard_precedence.m: model/tracker_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -E 's/^(  PRECEDENCE: )true;/\1false;/; s/^(  WATCH: )[0-9]+;/\11;/' $< > $@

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
