# GRADE=1g: the 1 GHz grade, stepping B's RTL synthesized at 1.000 ns into build/synth-1g (STEPPING=C names
# stepping C's design file and folder of the grade first)
GRADE ?= 850
ifeq ($(GRADE),1g)
DESIGN ?= design_1g.json
SYNTH_DIR ?= build/synth-1g
SYNTH_SDC := constraints/func_1g.sdc
endif
DESIGN ?= design.json
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_RANGES ?=
SYNTH_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN)"))["files"])' 2>/dev/null || ls rtl/*.sv)

SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS := RVT LVT SLVT
SYNTH_MACROS := fakeregfile_128x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x256
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),\
	$(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(foreach macro,$(SYNTH_MACROS),$(SYNTH_LIB_DIR)/$(macro).lib)

# synthesis is redone only when an input's checksum changes, not its date; two syntheses may stamp one file
# at the same time, so each writes its own temporary file
SYNTH_STAMPS := build/stamps
synth_stamp = $(addprefix $(SYNTH_STAMPS)/,$(addsuffix .md5,$(1)))

$(SYNTH_STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: synth FORCE
FORCE:

synth: $(SYNTH_DIR)/tomato_sra.v

$(SYNTH_DIR)/tomato_sra.v: $(call synth_stamp,tools/synth.tcl tools/synth.mk $(SYNTH_SDC) constraints/tomato_sra.sdc constraints/grade_$(GRADE).sdc \
  $(DESIGN) $(SYNTH_FILES))
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) "$(SYNTH_RANGES)" $(SYNTH_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/threshold.rpt
