# Layout flow: laypnr runs the scripts in flow/, openroad draws the picture and KLayout merges the GDS.
# Each stage is redone only when the content of one of its inputs changes: inputs are seen through md5 stamps,
# which are rewritten only when a checksum differs.

PNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT ?= klayout
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES := 8

# GRADE=1g lays out the 1 GHz grade from its own netlist and constraints into build/flow-1g and
# build/flow-narrow-1g, with the 850 MHz grade's floorplan
# stepping D exists in the 1 GHz grade alone
ifeq ($(STEPPING),D)
GRADE := 1g
endif
GRADE ?= 850
GRADE_SUFFIX := $(if $(filter 1g,$(GRADE)),-1g)
GRADE_FILE_SUFFIX := $(if $(filter 1g,$(GRADE)),_1g)
OUTLINE ?= base
# STEPPING=D lays out stepping D, new base layers of the 1 GHz grade, into build/flow-1g-d and
# build/flow-narrow-1g-d from its own netlist, with its own spare plan (flow/spares_d.tcl); STEPPING=E lays out
# stepping E in either grade (build/flow-e, build/flow-1g-e and their revisions) with the same spare plan
STEPPING_SUFFIX := $(if $(filter D,$(STEPPING)),-d,$(if $(filter E,$(STEPPING)),-e))
BASE_RESULTS := build/flow$(GRADE_SUFFIX)$(STEPPING_SUFFIX)
ifeq ($(OUTLINE),base)
FLOW_RESULTS := $(BASE_RESULTS)
else
FLOW_RESULTS := build/flow-$(OUTLINE)$(GRADE_SUFFIX)$(STEPPING_SUFFIX)
endif
# the released 850 MHz layout of stepping A of the same outline, which each 1 GHz layout and each layout of
# stepping E replaces
DROPIN_REFERENCE := $(if $(filter base,$(OUTLINE)),build/flow,build/flow-$(OUTLINE))
FLOW_REPORTS := $(FLOW_RESULTS)/reports
FLOW_LOGS := $(FLOW_RESULTS)/logs
FLOW_STAMPS := $(FLOW_RESULTS)/stamps

NETLIST ?= build/synth$(GRADE_SUFFIX)$(STEPPING_SUFFIX)/tomato_sra.v
SDC_FILE ?= constraints/func$(GRADE_FILE_SUFFIX).sdc
SDC_INPUTS := constraints/tomato_sra.sdc constraints/grade_$(GRADE).sdc $(foreach mode,func shift,constraints/$(mode)$(GRADE_FILE_SUFFIX).sdc)

# laypnr's tree builder spends skew on timing unless it is bounded
CTS_ARGS ?= -max_skew 60

FLOW_ENV := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) \
  NUM_CORES=$(NUM_CORES) NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) OUTLINE=$(OUTLINE) GRADE=$(GRADE) CTS_ARGS="$(CTS_ARGS)"

SPARE_PLAN_FILES :=
ifneq ($(filter D E,$(STEPPING)),)
FLOW_ENV += SPARE_PLAN=flow/spares_d.tcl ECO_ELECTRICAL=1
SPARE_PLAN_FILES := flow/spares_d.tcl
endif

stamp = $(addprefix $(FLOW_STAMPS)/,$(addsuffix .md5,$(1)))

.DELETE_ON_ERROR:
.PHONY: floorplan place cts route eco finish picture narrow flow-clean FORCE

$(FLOW_STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run one stage of the flow into its log, and show the end of the log if it fails
define run_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: $(1) ($(OUTLINE) outline)"
	@$(FLOW_ENV) /usr/bin/time -f "flow: $(1) took %e s, %M kB" $(PNR) -exit flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 \
	  || (grep -v -e '^read ' -e 'STA-11[24][02]' $(FLOW_LOGS)/$(1).log | tail -40; false)
	@tail -1 $(FLOW_LOGS)/$(1).log
endef

SETUP_INPUTS := $(NETLIST) flow/setup.tcl $(SDC_INPUTS)

$(FLOW_RESULTS)/1_floorplan.odb: $(call stamp,$(SETUP_INPUTS) flow/floorplan.tcl flow/pdn.tcl)
	$(call run_stage,floorplan)

# The narrowed floorplan must keep the base floorplan's outline and pins, but for the east edge, and the
# revision's placement stitches the base's scan chains.
ifeq ($(OUTLINE),narrow)
SCAN_CHAINS := $(BASE_RESULTS)/scan_chains.txt
FLOW_ENV += SCAN_CHAINS=$(SCAN_CHAINS)
REVISION_REPORT := $(FLOW_REPORTS)/1_revision.rpt
$(REVISION_REPORT): $(call stamp,flow/revision.py $(BASE_RESULTS)/1_floorplan.def $(FLOW_RESULTS)/1_floorplan.def)
	@echo "flow: revision (narrow outline)"
	@python3 flow/revision.py $(BASE_RESULTS)/1_floorplan.def $(FLOW_RESULTS)/1_floorplan.def $@
endif

$(FLOW_RESULTS)/1_floorplan.def: $(FLOW_RESULTS)/1_floorplan.odb

$(FLOW_RESULTS)/2_place.odb: \
  $(call stamp,$(SETUP_INPUTS) flow/place.tcl flow/spares.tcl flow/spare_groups.tcl flow/scan.tcl $(SPARE_PLAN_FILES) $(FLOW_RESULTS)/1_floorplan.odb $(REVISION_REPORT) $(SCAN_CHAINS))
	$(call run_stage,place)

# The 1 GHz grade and stepping E are drop-ins for the 850 MHz layout of the same outline, and their trees aim at
# that layout's mean clock arrival at this stage, and at the ECO stage on the routed layout.
DROPIN := $(filter 1g,$(GRADE))$(filter E,$(STEPPING))
ifneq ($(DROPIN),)
CLOCK_REFERENCE := $(DROPIN_REFERENCE)/reports/3_cts_latency.rpt
CLOCK_REFERENCE_FINAL := $(DROPIN_REFERENCE)/reports/6_final_latency.rpt
FLOW_ENV += CLOCK_REFERENCE=$(CLOCK_REFERENCE) CLOCK_REFERENCE_FINAL=$(CLOCK_REFERENCE_FINAL)
$(CLOCK_REFERENCE) $(CLOCK_REFERENCE_FINAL):
	$(MAKE) --no-print-directory -f tools/tools.mk GRADE=850 STEPPING=A OUTLINE=base place
	$(MAKE) --no-print-directory -f tools/tools.mk GRADE=850 STEPPING=A OUTLINE=$(OUTLINE) finish
endif

$(FLOW_RESULTS)/3_cts.odb: $(call stamp,$(SETUP_INPUTS) flow/cts.tcl flow/clock_arrival.tcl $(FLOW_RESULTS)/2_place.odb \
  $(CLOCK_REFERENCE))
	$(call run_stage,cts)

$(FLOW_RESULTS)/4_route.odb: $(call stamp,$(SETUP_INPUTS) flow/route.tcl $(FLOW_RESULTS)/3_cts.odb)
	$(call run_stage,route)

$(FLOW_RESULTS)/5_eco.odb: $(call stamp,$(SETUP_INPUTS) flow/eco.tcl flow/clock_arrival.tcl $(FLOW_RESULTS)/4_route.odb \
  $(CLOCK_REFERENCE_FINAL))
	$(call run_stage,eco)

$(FLOW_RESULTS)/6_final.odb: $(call stamp,$(SETUP_INPUTS) flow/finish.tcl $(FLOW_RESULTS)/5_eco.odb)
	$(call run_stage,finish)

$(FLOW_RESULTS)/2_place.def $(FLOW_RESULTS)/2_place.v $(FLOW_RESULTS)/scan_chains.txt: $(FLOW_RESULTS)/2_place.odb
$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v: $(FLOW_RESULTS)/6_final.odb

GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x256,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# the SRAM abstracts have no layout
$(FLOW_RESULTS)/6_final.gds: $(call stamp,$(FLOW_RESULTS)/6_final.def flow/gds_merge.py)
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(FLOW_RESULTS)/6_final.def -rd out_file=$@ -rd "lef_files=$(GDS_LEFS)" \
	  -rd "gds_files=$(GDS_CELLS)" -rd "allow_empty=fake.*" > $(FLOW_LOGS)/gds.log 2>&1 \
	  || (tail -20 $(FLOW_LOGS)/gds.log; false)

PICTURE_DEF ?= $(FLOW_RESULTS)/6_final.def
$(FLOW_RESULTS)/layout.png: $(call stamp,$(PICTURE_DEF) flow/picture.tcl)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PICTURE_DEF) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1 \
	  || (tail -20 $(FLOW_LOGS)/picture.log; false)

floorplan: $(FLOW_RESULTS)/1_floorplan.odb
place: $(FLOW_RESULTS)/2_place.odb
cts: $(FLOW_RESULTS)/3_cts.odb
route: $(FLOW_RESULTS)/4_route.odb
eco: $(FLOW_RESULTS)/5_eco.odb
finish: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds
picture: $(FLOW_RESULTS)/layout.png

# The revision is laid out again from the base's synthesized netlist, with the base's floorplan and scan chains
# as references. Its own make runs without the synthesis rules, so that the netlist is taken as it stands and
# never synthesized anew.
narrow:
	$(MAKE) --no-print-directory -f tools/tools.mk OUTLINE=base place
	$(MAKE) --no-print-directory -f tools/tools.mk OUTLINE=narrow finish picture

flow-clean:
	rm -rf $(FLOW_RESULTS)
