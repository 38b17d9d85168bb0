$(D_SOURCE)/applied: eco/apply.sh $(D_PATCHES) $(C_ORIGINALS) $(wildcard model/*.m)
	bash eco/apply.sh $(D_SOURCE) $(D_PATCHES)

$(D_SOURCE)/%: $(D_SOURCE)/applied ;

stepping-d-source: $(D_SOURCE)/applied

# protocol model on stepping D's copy, by the rules of model-c
MODEL_D_BUILD ?= build/model-d
MODEL_D_CHECKERS := $(MODEL_C_NAMES:%=$(MODEL_D_BUILD)/%)
MODEL_D_LOGS := $(MODEL_C_NAMES:%=$(MODEL_D_BUILD)/%.log)

.PHONY: model-d
model-d: $(MODEL_D_LOGS)

$(MODEL_D_BUILD):
	mkdir -p $@

$(MODEL_D_BUILD)/%.c: $(D_SOURCE)/applied | $(MODEL_D_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off --output $@ $(D_SOURCE)/model/$*.m

$(MODEL_D_CHECKERS): $(MODEL_D_BUILD)/%: $(MODEL_D_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_D_LOGS): $(MODEL_D_BUILD)/%.log: $(MODEL_D_BUILD)/%
	rm -f $@
	$< > $@.run 2>&1 || { grep -v 'thread\|further liveness' $@.run | tail -n 80; grep -h 'failed\|violated\|not hit' $@.run; exit 1; }
	grep -q 'No error found' $@.run
	grep -h 'states,' $@.run
	mv $@.run $@
