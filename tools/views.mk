# Hand-off views of both outlines: laypnr writes the abstract, the netlists, the clock references of the port
# budgets and the timing models from each outline's final database, openroad extracts the parasitics and tclsh
# writes the stand-alone constraints. A view is redone only when the content of one of its inputs changes:
# inputs are seen through md5 stamps in build/views/stamps, which are rewritten only when a checksum differs.

PNR ?= laypnr
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_HELPER ?= /opt/signoff/sdc.tcl

VIEWS_DIR := build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_STAMPS := $(VIEWS_DIR)/stamps
VIEWS_CHECK := build/views-check
# the layouts: both outlines of the 850 MHz grade, and of the 1 GHz grade (base-1g, narrow-1g), as first laid
# out, stepping D's new base layers of the 1 GHz grade (base-1g-d, narrow-1g-d), and stepping E's new base layers
# of both grades (base-e, narrow-e, base-1g-e, narrow-1g-e)
VIEW_EARLIER_OUTLINES := base narrow base-1g narrow-1g base-1g-d narrow-1g-d
VIEW_E_OUTLINES := base-e narrow-e base-1g-e narrow-1g-e
VIEW_OUTLINES := $(VIEW_EARLIER_OUTLINES) $(VIEW_E_OUTLINES)
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_MODEL_CORNERS_func := SS TT FF
VIEW_MODEL_CORNERS_shift := SS FF
VIEW_THREADS := 4
VIEW_SDC_INPUTS := $(wildcard constraints/*.sdc)

# laypnr's sessions take the timing settings of tools/views_timing.tcl
VIEW_SETTINGS := tools/views_timing.tcl
PNR_VIEW = VIEW_SETTINGS=$(VIEW_SETTINGS) $(PNR)

view_results = $(patsubst build/flow-base%,build/flow%,build/flow-$(1))
# each grade's constraint files: func.sdc and shift.sdc, or func_1g.sdc and shift_1g.sdc
view_sdc_suffix = $(if $(findstring -1g,$(1)),_1g)
# which stepping, grade and outline a layout is: the 850 MHz grade's first layouts are stepping A's, the 1 GHz
# grade's stepping B's, and steppings D and E have their own
view_layout = stepping $(if $(filter %-e,$(1)),E,$(if $(filter %-d,$(1)),D,$(if $(findstring -1g,$(1)),B,A))), \
  $(if $(findstring -1g,$(1)),1 GHz,850 MHz) grade, $(firstword $(subst -, ,$(1))) outline
view_stamp = $(addprefix $(VIEWS_STAMPS)/,$(addsuffix .md5,$(1)))
# timing model of mode $(1) at corner $(2); the functional ones keep the plain names
view_liberty = tomato_sra$(if $(filter func,$(1)),,_$(1))_$(2).lib

.DELETE_ON_ERROR:
.PHONY: view-files views-readback views-readback-selftest FORCE

# Only the stamps name the revision's final layout here, so make took it for an intermediate file and removed
# it at the end of a run that was given -o for it. The final layouts are inputs and are always kept.
.NOTINTERMEDIATE: $(foreach outline,$(VIEW_OUTLINES),$(addprefix $(call view_results,$(outline))/6_final,.odb .def .gds))

$(VIEWS_STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run one step into its log, and show the end of the log if it fails; $(1) outline, $(2) step, $(3) command
define run_view
	@mkdir -p $(VIEWS_WORK)/$(1)/logs $(VIEWS_DIR)/$(1)
	@echo "views: $(2) ($(1) outline)"
	@$(3) > $(VIEWS_WORK)/$(1)/logs/$(2).log 2>&1 \
	  || (grep -v -e '^read ' -e 'STA-11[24][02]' $(VIEWS_WORK)/$(1)/logs/$(2).log | tail -30; false)
endef

# the rules of one outline, $(1)
define view_rules
$(1)_RESULTS := $(call view_results,$(1))
$(1)_VIEWS := $(VIEWS_DIR)/$(1)
$(1)_WORK := $(VIEWS_WORK)/$(1)
$(1)_ENV := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_RESULTS) VIEW_THREADS=$(VIEW_THREADS)

$$($(1)_VIEWS)/tomato_sra.gds: $$(call view_stamp,$$($(1)_RESULTS)/6_final.gds)
	@mkdir -p $$(dir $$@)
	cp $$($(1)_RESULTS)/6_final.gds $$@

# The parasitics are extracted as sign-off extracts them, by openroad from the final DEF with the platform's
# rules and via resistances; laypnr's own extractor gave 9% more wire capacitance on the base outline. The
# kit has one rule set, so the three corners share one extraction, as at sign-off.
$$($(1)_WORK)/extracted.spef: $$(call view_stamp,$$($(1)_RESULTS)/6_final.def flow/views.tcl)
	$$(call run_view,$(1),extract,$$($(1)_ENV) VIEW_STEP=extract VIEW_DEF=$$($(1)_RESULTS)/6_final.def \
	  VIEW_SPEF=$$@ $(OPENROAD) -no_init -no_splash -threads $(VIEW_THREADS) -exit flow/views.tcl)

$$($(1)_VIEWS)/tomato_sra_%.spef: $$(call view_stamp,$$($(1)_WORK)/extracted.spef)
	cp $$($(1)_WORK)/extracted.spef $$@

$$($(1)_VIEWS)/tomato_sra.lef $$($(1)_VIEWS)/tomato_sra.v $$($(1)_VIEWS)/tomato_sra.pg.v &: \
  $$(call view_stamp,$$($(1)_RESULTS)/6_final.odb flow/views.tcl $(VIEW_SETTINGS))
	$$(call run_view,$(1),abstract,$$($(1)_ENV) VIEW_STEP=abstract VIEW_LEF=$$($(1)_VIEWS)/tomato_sra.lef \
	  VIEW_NETLIST=$$($(1)_VIEWS)/tomato_sra.v VIEW_SUPPLY_NETLIST=$$($(1)_VIEWS)/tomato_sra.pg.v \
	  $(PNR_VIEW) -exit flow/views.tcl)

# register nearest the mean clock arrival, for the budgets of each mode
$$($(1)_WORK)/%_reference.tcl: $$(call view_stamp,$$($(1)_RESULTS)/6_final.odb $$($(1)_WORK)/extracted.spef \
  flow/views.tcl $(VIEW_SETTINGS) $(VIEW_SDC_INPUTS))
	$$(call run_view,$(1),$$*_reference,$$($(1)_ENV) VIEW_STEP=reference VIEW_CORNERS="$(VIEW_CORNERS)" \
	  VIEW_SPEF=$$($(1)_WORK)/extracted.spef VIEW_SDC=constraints/$$*$(call view_sdc_suffix,$(1)).sdc VIEW_REFERENCE=$$@ \
	  $(PNR_VIEW) -exit flow/views.tcl)

$$($(1)_VIEWS)/tomato_sra_%.sdc: $$(call view_stamp,$$($(1)_WORK)/%_reference.tcl flow/views_sdc.tcl $(VIEW_SDC_INPUTS))
	tclsh flow/views_sdc.tcl -helper $(SDC_HELPER) -outline $(1) -layout "$(call view_layout,$(1))" \
	  -reference $$($(1)_WORK)/$$*_reference.tcl \
	  constraints/$$*$(call view_sdc_suffix,$(1)).sdc $$@

.NOTINTERMEDIATE: $$(foreach mode,$(VIEW_MODES),$$($(1)_WORK)/$$(mode)_reference.tcl \
  $$(call view_stamp,$$($(1)_WORK)/$$(mode)_reference.tcl))

# what the views are written from: the stepping, grade and outline, and the final layout with its checksums
$$($(1)_VIEWS)/tomato_sra.manifest: $$(call view_stamp,$$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.gds)
	@mkdir -p $$(dir $$@)
	{ echo "tomato_sra hand-off views: $(call view_layout,$(1))"; \
	  echo "written from $$($(1)_RESULTS)/6_final.def and 6_final.gds"; \
	  md5sum $$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.gds; } > $$@

$(1)_VIEW_FILES := $$(addprefix $$($(1)_VIEWS)/tomato_sra,.manifest .gds .lef .v .pg.v \
  $$(foreach corner,$(VIEW_CORNERS),_$$(corner).spef) $$(foreach mode,$(VIEW_MODES),_$$(mode).sdc))
VIEW_FILES += $$($(1)_VIEW_FILES)

# the views of this layout alone, and their read-back
.PHONY: view-files-$(1) views-readback-$(1)
view-files-$(1): $$($(1)_VIEW_FILES)

views-readback-$(1): view-files-$(1)
	@status=0; for mode in $(VIEW_MODES); do \
	  $$(VIEWS_READBACK) --outline $(1) --mode $$$$mode --views $$($(1)_VIEWS) --def $$($(1)_RESULTS)/6_final.def \
	    --work $(VIEWS_CHECK)/$(1)/$$$$mode --corners $$$$(case $$$$mode in func) echo $(VIEW_MODEL_CORNERS_func);; \
	    *) echo $(VIEW_MODEL_CORNERS_shift);; esac) || status=1; \
	done; exit $$$$status
endef

# the timing models of one outline $(1) and mode $(2)
define model_rules
$$($(1)_WORK)/$(2)_model.sdc: $$(call view_stamp,$$($(1)_WORK)/$(2)_reference.tcl flow/views_sdc.tcl $(VIEW_SDC_INPUTS))
	tclsh flow/views_sdc.tcl -helper $(SDC_HELPER) -outline $(1) -variant model \
	  -reference $$($(1)_WORK)/$(2)_reference.tcl constraints/$(2)$(call view_sdc_suffix,$(1)).sdc $$@

# One session a corner. laypnr's model leaves the derates out of its clock-to-output arcs, and counts the clock
# latency into the checks of the resets, whose bound ignores it; flow/views_liberty.py puts both right.
$(1)_$(2)_MODELS := $$(foreach corner,$(VIEW_MODEL_CORNERS_$(2)),$$($(1)_VIEWS)/$$(call view_liberty,$(2),$$(corner)))

$$($(1)_$(2)_MODELS): $$($(1)_VIEWS)/$$(call view_liberty,$(2),%): $$(call view_stamp,$$($(1)_RESULTS)/6_final.odb \
  $$($(1)_WORK)/extracted.spef $$($(1)_WORK)/$(2)_model.sdc flow/views.tcl $(VIEW_SETTINGS) flow/views_liberty.py)
	$$(call run_view,$(1),$(2)_model_$$*,$$($(1)_ENV) VIEW_STEP=model VIEW_CORNER=$$* \
	  VIEW_LIBRARY=$$(basename $$(@F)) VIEW_SPEF=$$($(1)_WORK)/extracted.spef VIEW_SDC=$$($(1)_WORK)/$(2)_model.sdc \
	  VIEW_LIBERTY=$$($(1)_WORK)/$(2)_model_$$*.lib VIEW_LATENCIES=$$($(1)_WORK)/$(2)_latencies_$$*.txt \
	  $(PNR_VIEW) -exit flow/views.tcl)
	python3 flow/views_liberty.py $$($(1)_WORK)/$(2)_model_$$*.lib $$($(1)_WORK)/$(2)_model.sdc \
	  $$($(1)_WORK)/$(2)_latencies_$$*.txt $$@

VIEW_FILES += $$($(1)_$(2)_MODELS)
view-files-$(1): $$($(1)_$(2)_MODELS)
endef

$(foreach outline,$(VIEW_OUTLINES),$(eval $(call view_rules,$(outline))))
$(foreach outline,$(VIEW_OUTLINES),$(foreach mode,$(VIEW_MODES),$(eval $(call model_rules,$(outline),$(mode)))))

view-files: $(VIEW_FILES)

# the views read back against the final DEF and the flat block, one openroad session a side, mode and corner, at
# every corner that has a model
VIEWS_READBACK = python3 checks/views_readback.py --openroad "$(OPENROAD) -no_init -no_splash -threads $(VIEW_THREADS) -exit"

views-readback: view-files
	@status=0; for entry in $(foreach outline,$(VIEW_OUTLINES),$(outline):$(call view_results,$(outline))); do \
	  outline=$${entry%%:*}; results=$${entry#*:}; \
	  for mode in $(VIEW_MODES); do \
	    $(VIEWS_READBACK) --outline $$outline --mode $$mode --views $(VIEWS_DIR)/$$outline --def $$results/6_final.def \
	      --work $(VIEWS_CHECK)/$$outline/$$mode --corners $$(case $$mode in func) echo $(VIEW_MODEL_CORNERS_func);; \
	      *) echo $(VIEW_MODEL_CORNERS_shift);; esac) || status=1; \
	  done; \
	done; exit $$status

# bad views of the base outline that the read-back must refuse: a pin moved in the abstract, the timing models
# of both modes as laypnr writes them, and one written from constraints that keep the clocks' driving cell
VIEWS_SELFTEST := $(VIEWS_CHECK)/selftest
VIEWS_SELFTEST_READBACK = $(VIEWS_READBACK) --outline base --views $(base_VIEWS) --def $(base_RESULTS)/6_final.def

views-readback-selftest: view-files-base view-files-base-1g
	@rm -rf $(VIEWS_SELFTEST)
	@mkdir -p $(VIEWS_SELFTEST)/moved_pin $(VIEWS_SELFTEST)/raw_model $(VIEWS_SELFTEST)/raw_shift_model \
	  $(VIEWS_SELFTEST)/clock_driver
	$(base_ENV) VIEW_STEP=abstract VIEW_CASE=tests/cases/views_moved_pin.tcl \
	  VIEW_LEF=$(VIEWS_SELFTEST)/moved_pin/tomato_sra.lef VIEW_NETLIST=$(VIEWS_SELFTEST)/moved_pin/tomato_sra.v \
	  VIEW_SUPPLY_NETLIST=$(VIEWS_SELFTEST)/moved_pin/tomato_sra.pg.v \
	  $(PNR_VIEW) -exit flow/views.tcl > $(VIEWS_SELFTEST)/moved_pin/abstract.log 2>&1
	bash checks/expect_failure.sh "pin frm_valid differs" $(VIEWS_SELFTEST_READBACK) \
	  --work $(VIEWS_SELFTEST)/moved_pin --lef $(VIEWS_SELFTEST)/moved_pin/tomato_sra.lef --corners
	bash checks/expect_failure.sh "port rst_n setup differs" $(VIEWS_SELFTEST_READBACK) \
	  --work $(VIEWS_SELFTEST)/raw_model --liberty $(base_WORK)/func_model_SS.lib --corners SS
	bash checks/expect_failure.sh "shift: SS: port rst_n setup differs" $(VIEWS_SELFTEST_READBACK) --mode shift \
	  --work $(VIEWS_SELFTEST)/raw_shift_model --liberty $(base_WORK)/shift_model_SS.lib --corners SS
	cat $(base_WORK)/func_model.sdc tests/cases/views_clock_driver.sdc > $(VIEWS_SELFTEST)/clock_driver/model.sdc
	$(base_ENV) VIEW_STEP=model VIEW_CORNER=SS VIEW_LIBRARY=tomato_sra_SS VIEW_SPEF=$(base_WORK)/extracted.spef \
	  VIEW_SDC=$(VIEWS_SELFTEST)/clock_driver/model.sdc VIEW_LIBERTY=$(VIEWS_SELFTEST)/clock_driver/model_SS.lib \
	  VIEW_LATENCIES=$(VIEWS_SELFTEST)/clock_driver/latencies_SS.txt \
	  $(PNR_VIEW) -exit flow/views.tcl > $(VIEWS_SELFTEST)/clock_driver/model_SS.log 2>&1
	python3 flow/views_liberty.py $(VIEWS_SELFTEST)/clock_driver/model_SS.lib $(VIEWS_SELFTEST)/clock_driver/model.sdc \
	  $(VIEWS_SELFTEST)/clock_driver/latencies_SS.txt $(VIEWS_SELFTEST)/clock_driver/tomato_sra_SS.lib
	bash checks/expect_failure.sh "port ring_rst_n setup differs" $(VIEWS_SELFTEST_READBACK) \
	  --work $(VIEWS_SELFTEST)/clock_driver --liberty $(VIEWS_SELFTEST)/clock_driver/tomato_sra_SS.lib --corners SS
# the Liberty fix-up refuses a model whose late clock-to-output arc comes first, with the two arcs on the same
# table indices (850 MHz base, SS) and on different ones (1 GHz base, TT)
	@mkdir -p $(VIEWS_SELFTEST)/swapped_arcs
	python3 tests/cases/views_swap_arcs.py $(base_WORK)/func_model_SS.lib "rel_desc[122]" \
	  $(VIEWS_SELFTEST)/swapped_arcs/model_SS.lib
	bash checks/expect_failure.sh "the first cell_rise arc from clk is not the early one" python3 flow/views_liberty.py \
	  $(VIEWS_SELFTEST)/swapped_arcs/model_SS.lib $(base_WORK)/func_model.sdc $(base_WORK)/func_latencies_SS.txt \
	  $(VIEWS_SELFTEST)/swapped_arcs/tomato_sra_SS.lib
	python3 tests/cases/views_swap_arcs.py $(base-1g_WORK)/func_model_TT.lib "rel_desc[122]" \
	  $(VIEWS_SELFTEST)/swapped_arcs/model_1g_TT.lib
	bash checks/expect_failure.sh "the first cell_rise arc from clk is not the early one" python3 flow/views_liberty.py \
	  $(VIEWS_SELFTEST)/swapped_arcs/model_1g_TT.lib $(base-1g_WORK)/func_model.sdc $(base-1g_WORK)/func_latencies_TT.txt \
	  $(VIEWS_SELFTEST)/swapped_arcs/tomato_sra_1g_TT.lib
