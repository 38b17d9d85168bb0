SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

CONFIG := signoff/tomato_sra.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 8

# stepping B is stepping A with the metal-only change; each has its own design file and netlist
STEPPING ?= A
ifeq ($(STEPPING),B)
DESIGN := design_b.json
SYNTH_DIR := build/synth-b
endif

# stepping C is stepping B with the patches of eco/stepping_c/ applied to a copy of rtl/, tb/ and model/ in
# build/stepping-c; it has a design file and a netlist for each grade
C_SOURCE := build/stepping-c
C_PATCHES := $(sort $(wildcard eco/stepping_c/*.patch))
C_ORIGINALS := $(wildcard rtl/*.sv rtl/stepping/*.sv tb/*.sv model/*.sv)
ifeq ($(STEPPING),C)
ifeq ($(GRADE),1g)
DESIGN := design_1g_c.json
SYNTH_DIR := build/synth-1g-c
else
DESIGN := design_c.json
SYNTH_DIR := build/synth-c
endif
endif

# stepping D is stepping C's function in new base layers of the 1 GHz grade: the patches of eco/stepping_d/ applied
# to a copy after stepping C's, in build/stepping-d, synthesized at 1.000 ns and laid out anew in both outlines
D_SOURCE := build/stepping-d
D_PATCHES := $(C_PATCHES) $(sort $(wildcard eco/stepping_d/*.patch))
ifeq ($(STEPPING),D)
GRADE := 1g
DESIGN := design_1g_d.json
SYNTH_DIR := build/synth-1g-d
endif

# stepping E is stepping D's function with the connection's limit and total held in 62 bits: the patches of
# eco/stepping_e/ applied to a copy after stepping D's, in build/stepping-e, laid out anew in both grades and both
# outlines
E_SOURCE := build/stepping-e
E_PATCHES := $(D_PATCHES) $(sort $(wildcard eco/stepping_e/*.patch))
ifeq ($(STEPPING),E)
ifeq ($(GRADE),1g)
DESIGN := design_1g_e.json
SYNTH_DIR := build/synth-1g-e
else
DESIGN := design_e.json
SYNTH_DIR := build/synth-e
endif
endif

include tools/synth.mk
include tools/equivalence.mk
include tools/ranges.mk
include tools/views.mk
include tools/tools.mk
include tools/mutants.mk
include checks/checks.mk
include model/model.mk
include eco/model_c.mk
include eco/stepping_d.mk
include eco/stepping_e.mk

.PHONY: stepping-c-source stepping-d-source help bench mutants early ci signoff signoff-run grade-1g spare-picture views \
	port-margins pin-map clean ci-function ci-bench-b ci-synth ci-place ci-equivalence ci-early ci-floorplan ci-checks \
	ci-bench-1g ci-place-1g ci-bench-c

help:
	@echo "make bench      lock, design and testbench checks on the RTL"
	@echo "make mutants    the same with the mutation run"
	@echo "make synth      synthesis into build/synth"
	@echo "make place      floorplan, scan and placement into build/flow"
	@echo "make finish     clock tree, routing, ECO, final database and GDS"
	@echo "make narrow     the narrowed revision from the base netlist into build/flow-narrow"
	@echo "make grade-1g   the 1 GHz grade: its netlist and both outlines into build/synth-1g and build/flow*-1g"
	@echo "make stepping-d stepping D: its netlist and both outlines of the 1 GHz grade into build/synth-1g-d and"
	@echo "                build/flow*-1g-d"
	@echo "make stepping-e stepping E: its netlist of each grade and both outlines of both grades into"
	@echo "                build/synth-e, build/synth-1g-e, build/flow*-e and build/flow*-1g-e"
	@echo "make views      hand-off views of every layout into build/views, and their read-back"
	@echo "make early      early sign-off of the placed design (GRADE=1g: of the 1 GHz grade; STEPPING=D or E:"
	@echo "                of that stepping, by its own configuration)"
	@echo "make signoff    every layout from a clean checkout, the six earlier ones compared with release 1.5's,"
	@echo "                then sign-off, the own checks and the views of stepping E's four configurations"
	@echo "make signoff-all  the same, with sign-off and the own checks of all ten configurations and every view"
	@echo "make ci         what continuous integration runs"
	@echo "make model      protocol and pipeline models"
	@echo "make model-c    stepping C's protocol model on the patched copy (model-d: on stepping D's)"
	@echo "make ranges     the testbench at four and five ranges (not in CI)"
	@echo "make spare-picture  the spare groups of a final layout in build/flow*/spares.png"
	@echo "make pin-map    the pin map of both outlines in doc/pin_map.rst, from the final layouts"
	@echo "make port-margins  setup and hold left at each interface's ports, both outlines, SS and FF"

# GRADE=1g selects the 1 GHz grade's configuration
GRADE_CONFIG := signoff/tomato_sra_1g.toml
NARROW_GRADE_CONFIG := signoff/tomato_sra_narrow_1g.toml
# a stepping laid out anew is judged early by its own configuration of the grade
EARLY_CONFIGS_A := $(CONFIG) $(GRADE_CONFIG)
EARLY_CONFIGS_D := signoff/tomato_sra_1g_d.toml signoff/tomato_sra_1g_d.toml
EARLY_CONFIGS_E := signoff/tomato_sra_e.toml signoff/tomato_sra_1g_e.toml
EARLY_CONFIGS := $(or $(EARLY_CONFIGS_$(STEPPING)),$(EARLY_CONFIGS_A))
EARLY_CONFIG := $(word $(if $(filter 1g,$(GRADE)),2,1),$(EARLY_CONFIGS))

$(C_SOURCE)/applied: eco/apply.sh $(C_PATCHES) $(C_ORIGINALS)
	bash eco/apply.sh $(C_SOURCE) $(C_PATCHES)

$(C_SOURCE)/%: $(C_SOURCE)/applied ;

stepping-c-source: $(C_SOURCE)/applied

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j 4

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants -j 4

early: $(FLOW_RESULTS)/2_place.odb
	signoff run $(EARLY_CONFIG) --early $(FLOW_RESULTS)/2_place.def --out $(SIGNOFF_OUT)/early$(GRADE_SUFFIX)$(STEPPING_SUFFIX) -j 4

# continuous integration: each step is counted, and the last line gives the totals. The steps run in two lanes
# side by side, one of the sign-off command's function checks and one of the layout steps, each step into its
# log in build/ci, whose end is shown when it fails.
CI_FUNCTION_STEPS := ci-function ci-bench-b ci-bench-1g ci-bench-c ci-bench-d ci-bench-e
CI_LAYOUT_STEPS := ci-synth ci-place ci-equivalence ci-early ci-floorplan ci-checks ci-place-1g ci-place-d ci-place-e
CI_LANES := ci-lane-function ci-lane-layout
.PHONY: $(CI_LANES) ci-bench-d ci-place-d ci-bench-e ci-place-e

define ci_lane
	@passed=0; failed=0; \
	for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then passed=$$((passed + 1)); \
	    echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else failed=$$((failed + 1)); tail -40 build/ci/$$step.log; echo "ci: $$step failed, see build/ci/$$step.log"; fi; \
	done; \
	echo "$$passed $$failed" > build/ci/$@.count
endef

ci-lane-function:
	$(call ci_lane,$(CI_FUNCTION_STEPS))

ci-lane-layout:
	$(call ci_lane,$(CI_LAYOUT_STEPS))

ci:
	@mkdir -p build/ci
	@rm -f $(addprefix build/ci/,$(addsuffix .count,$(CI_LANES)))
	@$(MAKE) --no-print-directory stepping-c-source stepping-d-source stepping-e-source
	@$(MAKE) --no-print-directory -j 2 $(CI_LANES)
	@passed=0; failed=0; \
	for lane in $(CI_LANES); do \
	  if [ -f build/ci/$$lane.count ]; then read p f < build/ci/$$lane.count; passed=$$((passed + p)); failed=$$((failed + f)); \
	  else echo "ci: lane $$lane left no count"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function -j 4

# stepping B's testbench, which checks its identity
ci-bench-b:
	signoff run $(B_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-bench-b -j 4

# stepping C's bench on the patched copy at both grades, its reservation assertion seen to fire, and the
# proofs that two survivors of its seed-3 mutants are equivalent
C_CONFIG := signoff/tomato_sra_c.toml
C_GRADE_CONFIG := signoff/tomato_sra_1g_c.toml

ci-bench-c: stepping-c-source
	signoff run $(C_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-bench-c -j 4
	signoff run $(C_GRADE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-bench-1g-c -j 4
	$(MAKE) --no-print-directory check-assertion-c check-mutant-equivalence

# stepping D's bench at the 1 GHz grade's periods, and its base outline placed with its spare plan, with the
# equivalence of the placed netlist to its RTL, its early sign-off by its own configuration, and the floorplan
# and scan check of the placement
ci-bench-d: stepping-d-source
	signoff run $(D_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-bench-d -j 4

ci-place-d: stepping-d-source
	$(MAKE) --no-print-directory synth STEPPING=D
	$(MAKE) --no-print-directory place STEPPING=D
	$(MAKE) --no-print-directory equivalence STEPPING=D EQUIV_NETLIST=build/flow-1g-d/2_place.v
	$(MAKE) --no-print-directory early check-floorplan STEPPING=D

# stepping E's bench at both grades' periods, and its base outline of each grade placed as stepping D's is,
# with the same checks
E_CONFIG := signoff/tomato_sra_e.toml
E_NARROW_CONFIG := signoff/tomato_sra_narrow_e.toml
E_GRADE_CONFIG := signoff/tomato_sra_1g_e.toml
E_NARROW_GRADE_CONFIG := signoff/tomato_sra_narrow_1g_e.toml

ci-bench-e: stepping-e-source
	signoff run $(E_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-bench-e -j 4
	signoff run $(E_GRADE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-bench-1g-e -j 4

ci-place-e: stepping-e-source
	for grade in 850 1g; do \
	  $(MAKE) --no-print-directory synth place STEPPING=E GRADE=$$grade && \
	  $(MAKE) --no-print-directory equivalence STEPPING=E GRADE=$$grade \
	    EQUIV_NETLIST=build/flow$$([ $$grade = 1g ] && echo -1g)-e/2_place.v && \
	  $(MAKE) --no-print-directory early check-floorplan STEPPING=E GRADE=$$grade || exit 1; \
	done

ci-synth: synth

ci-place: place

ci-equivalence: place
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(FLOW_RESULTS)/2_place.v

ci-early: early

ci-floorplan: check-floorplan check-floorplan-cases

# the spare self-test reads the placed design, which CI builds
ci-checks: $(FLOW_RESULTS)/2_place.odb
	$(MAKE) --no-print-directory check-selftest SPARE_DEF=$(FLOW_RESULTS)/2_place.def

# the 1 GHz grade's bench at its own periods, then its base outline through global placement, with its early
# sign-off and the equivalence of its placed netlist
ci-bench-1g:
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-bench-1g -j 4

ci-place-1g:
	$(MAKE) --no-print-directory place early GRADE=1g
	$(MAKE) --no-print-directory equivalence GRADE=1g EQUIV_NETLIST=build/flow-1g/2_place.v

# Sign-off from a clean checkout: every layout rebuilt, the six earlier ones compared with release 1.5's, then the
# command and the own checks on stepping E's four configurations (on all ten with signoff-all), and the hand-off
# views with their read-back. The target passes when every own check passes and each configuration gives
# SIGNOFF PASS. The metal-only changes of steppings B and C are not rebuilt here.
NARROW_CONFIG := signoff/tomato_sra_narrow.toml
B_CONFIG := signoff/tomato_sra_b.toml
SIGNOFF_FLAGS ?=

signoff signoff-all:
	$(MAKE) --no-print-directory finish picture
	$(MAKE) --no-print-directory narrow
	$(MAKE) --no-print-directory grade-1g
	$(MAKE) --no-print-directory stepping-d
	$(MAKE) --no-print-directory stepping-e
	$(MAKE) --no-print-directory check-earlier-layouts
	$(MAKE) --no-print-directory signoff-run $(if $(filter signoff-all,$@),SIGNOFF_ALL=1)

# stepping D: its netlist at 1.000 ns, then both outlines laid out anew as drop-ins for the 850 MHz layouts
stepping-d: stepping-d-source
	$(MAKE) --no-print-directory synth STEPPING=D
	$(MAKE) --no-print-directory finish picture STEPPING=D
	$(MAKE) --no-print-directory narrow STEPPING=D

# stepping E: its netlist of each grade, then both outlines of both grades laid out anew as drop-ins for the
# 850 MHz layouts
.PHONY: stepping-e
stepping-e: stepping-e-source
	$(MAKE) --no-print-directory synth STEPPING=E
	$(MAKE) --no-print-directory synth STEPPING=E GRADE=1g
	$(MAKE) --no-print-directory finish picture STEPPING=E
	$(MAKE) --no-print-directory narrow STEPPING=E
	$(MAKE) --no-print-directory finish picture STEPPING=E GRADE=1g
	$(MAKE) --no-print-directory narrow STEPPING=E GRADE=1g

# The six earlier layouts that make still builds rebuild byte for byte: their final DEFs and netlists and the
# synthesized netlists against the full checksums of release 1.5's. The GDS merge stamps the time, so GDS files
# are not compared. 'make release-checksums RELEASE_BUILD=folder' writes the list from a release's build folder.
RELEASE=1.5
RELEASE_CHECKSUMS := runs/release-$(RELEASE).md5
EARLIER_LAYOUTS := flow flow-narrow flow-1g flow-narrow-1g flow-1g-d flow-narrow-1g-d
EARLIER_NETLISTS := synth synth-1g synth-1g-d
EARLIER_FILES := $(foreach layout,$(EARLIER_LAYOUTS),$(layout)/6_final.def $(layout)/6_final.v) \
  $(addsuffix /tomato_sra.v,$(EARLIER_NETLISTS))
RELEASE_BUILD ?=
.PHONY: check-earlier-layouts release-checksums stepping-d signoff-all

check-earlier-layouts:
	@cd build && md5sum --strict -c $(CURDIR)/$(RELEASE_CHECKSUMS) > earlier-layouts.log 2>&1; status=$$?; \
	  cat earlier-layouts.log; \
	  [ $$(grep -c ': OK$$' earlier-layouts.log) -eq $(words $(EARLIER_FILES)) ] || status=1; \
	  if [ $$status -eq 0 ]; then echo "earlier layouts: all $(words $(EARLIER_FILES)) files equal release $(RELEASE)'s"; \
	  else echo "earlier layouts: FAIL, a file differs from release $(RELEASE)'s or is missing"; fi; exit $$status

release-checksums:
	@test -n "$(RELEASE_BUILD)" || { echo "release checksums: give RELEASE_BUILD, a release's build folder"; exit 1; }
	{ echo "# full MD5 checksums of release $(RELEASE)'s final DEFs and netlists, relative to build/;"; \
	  echo "# written by 'make release-checksums' from a build folder of that release's layouts"; \
	  cd $(RELEASE_BUILD) && md5sum $(EARLIER_FILES); } > $(RELEASE_CHECKSUMS).new
	mv $(RELEASE_CHECKSUMS).new $(RELEASE_CHECKSUMS)

# the 1 GHz grade: stepping B's RTL synthesized at 1.000 ns, laid out in both outlines as drop-ins for the
# 850 MHz layouts
grade-1g:
	$(MAKE) --no-print-directory synth GRADE=1g
	$(MAKE) --no-print-directory finish picture GRADE=1g
	$(MAKE) --no-print-directory narrow GRADE=1g

# stepping D's closure record: the routed worst endpoints and the final clock arrivals of both layouts copied
# into runs/stepping-d/, with the layout and spare pictures into runs/
D_RECORD_REPORTS := 4_route_endpoints.rpt 6_final_latency.rpt
D_RECORD_RESULTS := base:build/flow-1g-d:1g-d narrow:build/flow-narrow-1g-d:narrow-1g-d
.PHONY: stepping-d-record

RECORD_FOLDER ?= runs/stepping-d

stepping-d-record:
	@for entry in $(D_RECORD_RESULTS); do \
	  IFS=: read -r layout results picture <<< "$$entry"; mkdir -p $(RECORD_FOLDER)/$$layout; \
	  for file in $(addprefix reports/,$(D_RECORD_REPORTS)) layout.png spares.png; do \
	    test -f $$results/$$file || { echo "record: no $$results/$$file"; exit 1; }; \
	  done; \
	  cp $(addprefix $$results/reports/,$(D_RECORD_REPORTS)) $(RECORD_FOLDER)/$$layout/; \
	  cp $$results/layout.png runs/layout-$$picture.png; cp $$results/spares.png runs/spares-$$picture.png; \
	done

# stepping E's closure record, as stepping D's: the four layouts' reports into runs/stepping-e/ and their
# pictures into runs/
E_RECORD_RESULTS := base:build/flow-e:e narrow:build/flow-narrow-e:narrow-e base-1g:build/flow-1g-e:1g-e \
  narrow-1g:build/flow-narrow-1g-e:narrow-1g-e
.PHONY: stepping-e-record

stepping-e-record:
	@$(MAKE) --no-print-directory stepping-d-record D_RECORD_RESULTS="$(E_RECORD_RESULTS)" RECORD_FOLDER=runs/stepping-e

# One configuration's sign-off into its log, then its own checks into theirs; a lane fails if either fails.
# A configuration given "open" as its last argument may end SIGNOFF OPEN: it is then listed as not signed
# off, with its open items in signoff/pending, and does not fail the lane.
define signoff_outline
	signoff run $(2) --out $(SIGNOFF_OUT)/$(1) -j $(SIGNOFF_JOBS) $(6) > $(SIGNOFF_OUT)/$(1).log 2>&1; \
	verdict=$$(tail -1 $(SIGNOFF_OUT)/$(1).log); echo "signoff: $(1): $$verdict"; \
	case "$$verdict" in \
	  "SIGNOFF PASS"*) ;; \
	  "SIGNOFF OPEN"*) echo "signoff: $(1) is not signed off, its open items stand in signoff/pending"; \
	    echo $(1) >> $(SIGNOFF_OUT)/open.list; [ "$(7)" = open ] || status=1 ;; \
	  *) echo "signoff: $(1) is not signed off"; status=1 ;; \
	esac; \
	$(MAKE) --no-print-directory $(4) OUTLINE=$(3) $(5) > $(SIGNOFF_OUT)/$(1)_checks.log 2>&1 \
	  && echo "signoff: $(1): own checks pass" \
	  || { tail -30 $(SIGNOFF_OUT)/$(1)_checks.log; echo "signoff: own checks fail on $(1), see $(SIGNOFF_OUT)/$(1)_checks.log"; status=1; };
endef

SIGNOFF_LANES := signoff-lane-base signoff-lane-narrow
.PHONY: $(SIGNOFF_LANES)

# The configurations run in two lanes side by side, one an outline, each run at SIGNOFF_JOBS threads; a lane's
# status file tells the whole target whether it passed. Stepping E's two configurations of the outline open each
# lane, and SIGNOFF_ALL=1 adds the three earlier ones. Recording runs rewrite runs/signoff.csv, so the two lanes
# take the grades in opposite orders, to keep their ends apart in time.
D_CONFIG := signoff/tomato_sra_1g_d.toml
D_NARROW_CONFIG := signoff/tomato_sra_narrow_1g_d.toml
SIGNOFF_ALL ?=

signoff-lane-base: $(CELL_MODEL_DIR)/cells.f
	@status=0; \
	$(call signoff_outline,tomato_sra_e,$(E_CONFIG),base,check-stepping-e,STEPPING=E,$(SIGNOFF_FLAGS)) \
	$(call signoff_outline,tomato_sra_1g_e,$(E_GRADE_CONFIG),base,check-stepping-e,STEPPING=E GRADE=1g,$(SIGNOFF_FLAGS)) \
	$(if $(SIGNOFF_ALL), \
	$(call signoff_outline,tomato_sra_1g_d,$(D_CONFIG),base,check-stepping-d,STEPPING=D,$(SIGNOFF_FLAGS)) \
	$(call signoff_outline,tomato_sra,$(CONFIG),base,check-all,,$(SIGNOFF_FLAGS)) \
	$(call signoff_outline,tomato_sra_1g,$(GRADE_CONFIG),base,check-all,GRADE=1g,$(SIGNOFF_FLAGS))) \
	echo $$status > $(SIGNOFF_OUT)/$@.status

signoff-lane-narrow: $(CELL_MODEL_DIR)/cells.f
	@status=0; \
	$(call signoff_outline,tomato_sra_narrow_1g_e,$(E_NARROW_GRADE_CONFIG),narrow,check-stepping-e,STEPPING=E GRADE=1g,$(SIGNOFF_FLAGS)) \
	$(call signoff_outline,tomato_sra_narrow_e,$(E_NARROW_CONFIG),narrow,check-stepping-e,STEPPING=E,$(SIGNOFF_FLAGS)) \
	$(if $(SIGNOFF_ALL), \
	$(call signoff_outline,tomato_sra_narrow,$(NARROW_CONFIG),narrow,check-all,,$(SIGNOFF_FLAGS)) \
	$(call signoff_outline,tomato_sra_narrow_1g,$(NARROW_GRADE_CONFIG),narrow,check-all,GRADE=1g,$(SIGNOFF_FLAGS)) \
	$(call signoff_outline,tomato_sra_narrow_1g_d,$(D_NARROW_CONFIG),narrow,check-stepping-d,STEPPING=D,$(SIGNOFF_FLAGS))) \
	echo $$status > $(SIGNOFF_OUT)/$@.status

# The views are stepping E's alone, or with SIGNOFF_ALL=1 those of every layout; the read-back's self-test reads
# the views of both grades' first base layouts.
SIGNOFF_VIEWS := $(if $(SIGNOFF_ALL),view-files views-readback,$(foreach outline,$(VIEW_E_OUTLINES),views-readback-$(outline)))
SIGNOFF_COUNT := $(if $(SIGNOFF_ALL),all ten,stepping E's four)

signoff-run:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(addprefix $(SIGNOFF_OUT)/,$(addsuffix .status,$(SIGNOFF_LANES))) $(SIGNOFF_OUT)/open.list
	@$(MAKE) --no-print-directory $(CELL_MODEL_DIR)/cells.f
	@$(MAKE) --no-print-directory -j 2 $(SIGNOFF_LANES)
	@status=0; \
	for lane in $(SIGNOFF_LANES); do [ "$$(cat $(SIGNOFF_OUT)/$$lane.status 2>/dev/null)" = 0 ] || status=1; done; \
	$(MAKE) --no-print-directory check-selftest check-floorplan-layout-cases || status=1; \
	$(MAKE) --no-print-directory check-floorplan-dropin-cases STEPPING=E GRADE=1g || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_VIEWS) views-readback-selftest \
	  || { echo "signoff: the hand-off views fail"; status=1; }; \
	if [ -s $(SIGNOFF_OUT)/open.list ]; then \
	  echo "signoff: not signed off, open items in signoff/pending: $$(sort $(SIGNOFF_OUT)/open.list | tr '\n' ' ')"; \
	fi; \
	if [ $$status -eq 0 ] && [ ! -s $(SIGNOFF_OUT)/open.list ]; then \
	  echo "signoff: $(SIGNOFF_COUNT) configurations signed off, own checks pass"; \
	elif [ $$status -eq 0 ]; then \
	  echo "signoff: every other configuration signed off, own checks pass on $(SIGNOFF_COUNT)"; \
	fi; \
	exit $$status

# hand-off views of every layout that make builds, read back against the layouts and the flat blocks
views:
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory narrow
	$(MAKE) --no-print-directory grade-1g
	$(MAKE) --no-print-directory stepping-d
	$(MAKE) --no-print-directory stepping-e
	$(MAKE) --no-print-directory view-files
	$(MAKE) --no-print-directory views-readback views-readback-selftest

# margins left at the ports of each interface, at SS and FF, for the integration notes: both outlines of both
# grades, each with its grade's constraints
MARGIN_LAYOUTS := base:build/flow:func narrow:build/flow-narrow:func base-1g:build/flow-1g:func_1g \
  narrow-1g:build/flow-narrow-1g:func_1g

port-margins: view-files
	@mkdir -p build/margins
	@for entry in $(MARGIN_LAYOUTS); do \
	  outline=$${entry%%:*}; rest=$${entry#*:}; results=$${rest%%:*}; sdc=$${rest#*:}; \
	  for corner in SS FF; do \
	    MARGIN_CORNER=$$corner MARGIN_DEF=$$results/6_final.def MARGIN_SPEF=build/views/$$outline/tomato_sra_$$corner.spef \
	      MARGIN_SDC=constraints/$$sdc.sdc openroad -no_init -no_splash -exit flow/port_margins.tcl \
	      > build/margins/$${outline}_$$corner.log 2>&1 || { tail -5 build/margins/$${outline}_$$corner.log; exit 1; }; \
	    echo "$$outline:"; grep "^margins:" build/margins/$${outline}_$$corner.log; \
	  done; \
	done

# the spare groups of a final layout, with the 25 um bound around each
SPARE_PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x256,$(PLATFORM_DIR)/lef/$(macro).lef)

# SPARE_PICTURE_DEF draws a layout that make does not build here, such as a metal-only change, as it stands;
# FLOW_RESULTS set to such a folder would run the flow into it
SPARE_PICTURE_DEF ?=
SPARE_PICTURE_EDITS ?=

spare-picture: $(if $(SPARE_PICTURE_DEF),,$(FLOW_RESULTS)/6_final.odb)
	$(KLAYOUT) -zz -r flow/spare_picture.py -rd def_file=$(or $(SPARE_PICTURE_DEF),$(FLOW_RESULTS)/6_final.def) \
	  -rd "lef_files=$(SPARE_PICTURE_LEFS)" $(if $(SPARE_PICTURE_EDITS),-rd edits_file=$(SPARE_PICTURE_EDITS)) \
	  -rd out_file=$(dir $(or $(SPARE_PICTURE_DEF),$(FLOW_RESULTS)/6_final.def))spares.png

# the pin map in the integration notes is generated from both final layouts
pin-map:
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory narrow
	python3 flow/pin_map.py build/flow/6_final.def build/flow-narrow/6_final.def doc/pin_map.rst

clean:
	rm -rf build/*
