MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_NAMES := stream_rules pipeline
MODEL_CHECKERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
MODEL_LOGS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.PHONY: model
model: $(MODEL_LOGS)

$(MODEL_BUILD):
	mkdir -p $@

# the clock and the peer can always fire, so deadlock detection is off and progress is
# checked by the models' own properties
$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off --output $@ $<

$(MODEL_CHECKERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# an error, a violated property or a cover that was never hit fails the run
$(MODEL_LOGS): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	rm -f $@
	$< > $@.run 2>&1 || { grep -v 'thread\|further liveness' $@.run | tail -n 80; exit 1; }
	grep -q 'No error found' $@.run
	grep -h 'states,' $@.run
	mv $@.run $@
