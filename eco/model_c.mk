C_SOURCE ?= build/stepping-c
MODEL_C_BUILD ?= build/model-c
MODEL_C_NAMES := stream_rules
MODEL_C_CHECKERS := $(MODEL_C_NAMES:%=$(MODEL_C_BUILD)/%)
MODEL_C_LOGS := $(MODEL_C_NAMES:%=$(MODEL_C_BUILD)/%.log)

.PHONY: model-c
model-c: $(MODEL_C_LOGS)

$(MODEL_C_BUILD):
	mkdir -p $@

# the copy is applied again when a released model changes, not only its SystemVerilog
$(C_SOURCE)/applied: $(wildcard model/*.m)

# same method as model/model.mk, on the patched copy
$(MODEL_C_BUILD)/%.c: $(C_SOURCE)/applied | $(MODEL_C_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off --output $@ $(C_SOURCE)/model/$*.m

$(MODEL_C_CHECKERS): $(MODEL_C_BUILD)/%: $(MODEL_C_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a long trace pushes the failed check out of the tail, so its line is printed again last
$(MODEL_C_LOGS): $(MODEL_C_BUILD)/%.log: $(MODEL_C_BUILD)/%
	rm -f $@
	$< > $@.run 2>&1 || { grep -v 'thread\|further liveness' $@.run | tail -n 80; grep -h 'failed\|violated\|not hit' $@.run; exit 1; }
	grep -q 'No error found' $@.run
	grep -h 'states,' $@.run
	mv $@.run $@
