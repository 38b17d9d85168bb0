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

include tools/synth.mk
include tools/equivalence.mk
include tools/ranges.mk
include tools/views.mk
include tools/tools.mk
include tools/eco.mk
include tools/mutants.mk
include checks/checks.mk
include model/model.mk
include eco/model_c.mk
include eco/stepping_d.mk

.PHONY: stepping-c stepping-c-source stepping-d-source check-stepping-c help bench mutants early ci signoff signoff-run stepping-b grade-1g check-stepping-b spare-picture views port-margins \
	pin-map clean ci-function ci-bench-b ci-synth ci-place ci-equivalence ci-early ci-floorplan ci-checks ci-bench-1g \
	ci-place-1g ci-bench-c

help:
	@echo "make bench      lock, design and testbench checks on the RTL"
	@echo "make mutants    the same with the mutation run"
	@echo "make synth      synthesis into build/synth"
	@echo "make place      floorplan, scan and placement into build/flow"
	@echo "make finish     clock tree, routing, ECO, final database and GDS"
	@echo "make narrow     the narrowed revision from the base netlist into build/flow-narrow"
	@echo "make stepping-b stepping B: its netlist, and the metal-only change of both outlines into build/flow*-b"
	@echo "make stepping-c stepping C: its netlist of each grade, and the metal-only change of the four layouts"
	@echo "                that ship into build/flow*-c"
	@echo "make grade-1g   the 1 GHz grade: its netlist and both outlines into build/synth-1g and build/flow*-1g"
	@echo "make stepping-d stepping D: its netlist and both outlines of the 1 GHz grade into build/synth-1g-d and"
	@echo "                build/flow*-1g-d"
	@echo "make views      hand-off views of both outlines of both grades into build/views, and their read-back"
	@echo "make early      early sign-off of the placed design (GRADE=1g: of the 1 GHz grade)"
	@echo "make signoff    every layout from a clean checkout, the ten earlier ones compared with release 1.4's,"
	@echo "                then sign-off, the own checks and the views of stepping D's two configurations"
	@echo "make signoff-all  the same, with sign-off and the own checks of all twelve configurations and every view"
	@echo "make ci         what continuous integration runs"
	@echo "make model      protocol and pipeline models"
	@echo "make model-c    stepping C's protocol model on the patched copy"
	@echo "make ranges     the testbench at four and five ranges (not in CI)"
	@echo "make spare-picture  the spare groups of a final layout in build/flow*/spares.png"
	@echo "make pin-map    the pin map of both outlines in doc/pin_map.rst, from the final layouts"
	@echo "make port-margins  setup and hold left at each interface's ports, both outlines, SS and FF"

# GRADE=1g selects the 1 GHz grade's configuration
GRADE_CONFIG := signoff/tomato_sra_1g.toml
NARROW_GRADE_CONFIG := signoff/tomato_sra_narrow_1g.toml
EARLY_CONFIG := $(if $(filter 1g,$(GRADE)),$(GRADE_CONFIG),$(CONFIG))

$(C_SOURCE)/applied: eco/apply.sh $(C_PATCHES) $(C_ORIGINALS)
	bash eco/apply.sh $(C_SOURCE) $(C_PATCHES)

$(C_SOURCE)/%: $(C_SOURCE)/applied ;

stepping-c-source: $(C_SOURCE)/applied

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j 4

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants -j 4

early: $(FLOW_RESULTS)/2_place.odb
	signoff run $(EARLY_CONFIG) --early $(FLOW_RESULTS)/2_place.def --out $(SIGNOFF_OUT)/early$(GRADE_SUFFIX) -j 4

# continuous integration: each step is counted, and the last line gives the totals. The steps run in two lanes
# side by side, one of the sign-off command's function checks and one of the layout steps, each step into its
# log in build/ci, whose end is shown when it fails.
CI_FUNCTION_STEPS := ci-function ci-bench-b ci-bench-1g ci-bench-c ci-bench-d
CI_LAYOUT_STEPS := ci-synth ci-place ci-equivalence ci-early ci-floorplan ci-checks ci-place-1g ci-eco-c ci-place-d
CI_LANES := ci-lane-function ci-lane-layout
.PHONY: $(CI_LANES) ci-eco-c ci-bench-d ci-place-d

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
	@$(MAKE) --no-print-directory stepping-c-source stepping-d-source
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

# stepping C's base patch written from stepping B's base layout and proven on it, and refused with the credit
# counter's pins left on their old nets
ci-eco-c: stepping-c-source
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory synth STEPPING=B
	$(MAKE) --no-print-directory build/flow-b/6_final.v build/flow-b/6_final.def
	$(MAKE) --no-print-directory synth STEPPING=C
	$(MAKE) --no-print-directory build/flow-c/reports/eco_proof.rpt build/flow-c/reports/eco_refusal.rpt \
	  $(C_VARIABLES_base) $(C_ECO_VARIABLES)

# stepping D's bench at the 1 GHz grade's periods, and its base outline placed with its spare plan, with the
# equivalence of the placed netlist to its RTL
ci-bench-d: stepping-d-source
	signoff run $(D_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-bench-d -j 4

ci-place-d: stepping-d-source
	$(MAKE) --no-print-directory synth STEPPING=D
	$(MAKE) --no-print-directory place STEPPING=D
	$(MAKE) --no-print-directory equivalence STEPPING=D EQUIV_NETLIST=build/flow-1g-d/2_place.v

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

# Sign-off from a clean checkout: every layout rebuilt, the ten earlier ones compared with release 1.4's, then the
# command and the own checks on stepping D's two configurations (on all twelve with signoff-all), and the hand-off
# views with their read-back. The target passes when every own check passes and each configuration gives
# SIGNOFF PASS, but stepping C's 1 GHz configurations may end SIGNOFF OPEN on the items of signoff/pending, and
# are then listed as not signed off.
NARROW_CONFIG := signoff/tomato_sra_narrow.toml
B_CONFIG := signoff/tomato_sra_b.toml
NARROW_B_CONFIG := signoff/tomato_sra_narrow_b.toml
SIGNOFF_FLAGS ?=

signoff signoff-all:
	$(MAKE) --no-print-directory finish picture
	$(MAKE) --no-print-directory narrow
	$(MAKE) --no-print-directory stepping-b
	$(MAKE) --no-print-directory grade-1g
	$(MAKE) --no-print-directory stepping-c
	$(MAKE) --no-print-directory stepping-d
	$(MAKE) --no-print-directory check-earlier-layouts
	$(MAKE) --no-print-directory signoff-run $(if $(filter signoff-all,$@),SIGNOFF_ALL=1)

# stepping D: its netlist at 1.000 ns, then both outlines laid out anew as drop-ins for the 850 MHz layouts
stepping-d: stepping-d-source
	$(MAKE) --no-print-directory synth STEPPING=D
	$(MAKE) --no-print-directory finish picture STEPPING=D
	$(MAKE) --no-print-directory narrow STEPPING=D

# The ten earlier layouts rebuild byte for byte: their final DEFs and netlists and the synthesized netlists
# against the full checksums of release 1.4's build. The GDS merge stamps the time, so GDS files are not
# compared. 'make release-checksums RELEASE_BUILD=folder' writes the list from a release's build folder.
RELEASE_CHECKSUMS := runs/release-1.4.md5
EARLIER_LAYOUTS := flow flow-narrow flow-b flow-narrow-b flow-1g flow-narrow-1g flow-c flow-narrow-c flow-1g-c \
  flow-narrow-1g-c
EARLIER_NETLISTS := synth synth-b synth-1g synth-c synth-1g-c
EARLIER_FILES := $(foreach layout,$(EARLIER_LAYOUTS),$(layout)/6_final.def $(layout)/6_final.v) \
  $(addsuffix /tomato_sra.v,$(EARLIER_NETLISTS))
RELEASE_BUILD ?=
.PHONY: check-earlier-layouts release-checksums stepping-d signoff-all

check-earlier-layouts:
	@cd build && md5sum --strict -c $(CURDIR)/$(RELEASE_CHECKSUMS) > earlier-layouts.log 2>&1; status=$$?; \
	  cat earlier-layouts.log; \
	  [ $$(grep -c ': OK$$' earlier-layouts.log) -eq $(words $(EARLIER_FILES)) ] || status=1; \
	  if [ $$status -eq 0 ]; then echo "earlier layouts: all $(words $(EARLIER_FILES)) files equal release 1.4's"; \
	  else echo "earlier layouts: FAIL, a file differs from release 1.4's or is missing"; fi; exit $$status

release-checksums:
	@test -n "$(RELEASE_BUILD)" || { echo "release checksums: give RELEASE_BUILD, a release's build folder"; exit 1; }
	{ echo "# full MD5 checksums of release 1.4's final DEFs and netlists, relative to build/;"; \
	  echo "# written by 'make release-checksums' from the build folder of that release's sign-off run"; \
	  cd $(RELEASE_BUILD) && md5sum $(EARLIER_FILES); } > $(RELEASE_CHECKSUMS).new
	mv $(RELEASE_CHECKSUMS).new $(RELEASE_CHECKSUMS)

# the 1 GHz grade: stepping B's RTL synthesized at 1.000 ns, laid out in both outlines as drop-ins for the
# 850 MHz layouts
grade-1g:
	$(MAKE) --no-print-directory synth GRADE=1g
	$(MAKE) --no-print-directory finish picture GRADE=1g
	$(MAKE) --no-print-directory narrow GRADE=1g

# stepping B: its own netlist, then the metal-only change of each outline's stepping A layout
stepping-b:
	$(MAKE) --no-print-directory synth STEPPING=B
	$(MAKE) --no-print-directory eco-b
	$(MAKE) --no-print-directory eco-b OUTLINE=narrow

# stepping C: its netlist of each grade, then the metal-only change of stepping B's two layouts and of the
# 1 GHz grade's two layouts, the four side by side (the route of each runs on four threads)
C_ECO_VARIABLES := ECO_STEPPING=C ECO_PATCHER=flow/eco_root_patch.py
C_ECO = $(MAKE) --no-print-directory eco-c $(C_ECO_VARIABLES)
C_LAYOUTS := base narrow base-1g narrow-1g
C_LAYOUT_TARGETS := $(addprefix stepping-c-,$(C_LAYOUTS))
.PHONY: $(C_LAYOUT_TARGETS)

# the make variables of each layout: outline and grade, the final layout changed, the results and the new netlist
C_VARIABLES_base := ECO_BASE=build/flow-b ECO_RESULTS=build/flow-c ECO_NEW_NETLIST=build/synth-c/tomato_sra.v
C_VARIABLES_narrow := OUTLINE=narrow ECO_BASE=build/flow-narrow-b ECO_RESULTS=build/flow-narrow-c \
  ECO_NEW_NETLIST=build/synth-c/tomato_sra.v
C_VARIABLES_base-1g := GRADE=1g ECO_BASE=build/flow-1g ECO_RESULTS=build/flow-1g-c \
  ECO_NEW_NETLIST=build/synth-1g-c/tomato_sra.v
C_VARIABLES_narrow-1g := GRADE=1g OUTLINE=narrow ECO_BASE=build/flow-narrow-1g ECO_RESULTS=build/flow-narrow-1g-c \
  ECO_NEW_NETLIST=build/synth-1g-c/tomato_sra.v

# Each layout's patch is written from the layout by flow/eco_root_patch.py, which finds the registers that the
# change names and their trees by query, proves the patch and writes it with a readable table
# (reports/eco_patch.rpt); the stage proves it again before spares are given to it, and the whole patched
# netlist after routing.
stepping-c: stepping-c-source
	$(MAKE) --no-print-directory synth STEPPING=C
	$(MAKE) --no-print-directory synth STEPPING=C GRADE=1g
	$(MAKE) --no-print-directory -j 4 $(C_LAYOUT_TARGETS)

$(C_LAYOUT_TARGETS): stepping-c-%:
	$(C_ECO) $(C_VARIABLES_$*)

# stepping C's patch record: the stage reports of the four layouts copied into runs/stepping-c/
C_RECORD_REPORTS := eco_patch.rpt eco_spares.rpt eco_wires.rpt eco_nets.rpt eco_masks.rpt eco_paths.rpt eco_timing.rpt
C_RECORD_RESULTS := base:build/flow-c narrow:build/flow-narrow-c base-1g:build/flow-1g-c narrow-1g:build/flow-narrow-1g-c
.PHONY: stepping-c-record

stepping-c-record:
	@for entry in $(C_RECORD_RESULTS); do \
	  layout=$${entry%%:*}; results=$${entry#*:}; mkdir -p runs/stepping-c/$$layout; \
	  for report in $(C_RECORD_REPORTS); do \
	    test -f $$results/reports/$$report || { echo "stepping C record: no $$results/reports/$$report"; exit 1; }; \
	    cp $$results/reports/$$report runs/stepping-c/$$layout/; \
	  done; \
	done

# stepping D's closure record: the routed worst endpoints and the final clock arrivals of both layouts copied
# into runs/stepping-d/, with the layout and spare pictures into runs/
D_RECORD_REPORTS := 4_route_endpoints.rpt 6_final_latency.rpt
D_RECORD_RESULTS := base:build/flow-1g-d:1g-d narrow:build/flow-narrow-1g-d:narrow-1g-d
.PHONY: stepping-d-record

stepping-d-record:
	@for entry in $(D_RECORD_RESULTS); do \
	  IFS=: read -r layout results picture <<< "$$entry"; mkdir -p runs/stepping-d/$$layout; \
	  for file in $(addprefix reports/,$(D_RECORD_REPORTS)) layout.png spares.png; do \
	    test -f $$results/$$file || { echo "stepping D record: no $$results/$$file"; exit 1; }; \
	  done; \
	  cp $(addprefix $$results/reports/,$(D_RECORD_REPORTS)) runs/stepping-d/$$layout/; \
	  cp $$results/layout.png runs/layout-$$picture.png; cp $$results/spares.png runs/spares-$$picture.png; \
	done

# The own checks that a metal-only change can affect: spares, scan chains and the state after reset. Placement,
# pins and the clock tree are those of stepping A, since the cells and the clock nets are unchanged.
check-stepping-b:
	$(MAKE) --no-print-directory check-spares check-scan check-reset-x FLOW_RESULTS=$(FLOW_RESULTS)-b \
	  CHECK_DIR=build/checks/$(OUTLINE)-b RESET_NETLISTS="build/synth-b/tomato_sra.v $(FLOW_RESULTS)-b/6_final.v"

# Stepping C's layouts get every own check of a final layout, read from the patched DEF, its netlist and its own
# extraction. Its spares are counted with the patch's gates as used. A 1 GHz layout is held, as a drop-in, to
# stepping C's 850 MHz layout of its outline, and the narrowed revision to the base outline's pins.
C_RESULTS = $(FLOW_RESULTS)-c
C_BASE_RESULTS = build/flow$(GRADE_SUFFIX)-c
C_DROPIN_RESULTS = $(patsubst %-1g,%,$(FLOW_RESULTS))-c
C_CHECK_DIR = build/checks/$(OUTLINE)$(GRADE_SUFFIX)-c
C_CHECK_VARIABLES = CHECK_DIR=$(C_CHECK_DIR) SCAN_NETLIST=$(C_RESULTS)/6_final.v VT_DESIGN=$(C_RESULTS)/6_final.v \
  SPARE_DEF=$(C_RESULTS)/6_final.def CLOCK_DESIGN=$(C_RESULTS)/6_final.def CLOCK_PARASITICS=$(C_RESULTS)/after.spef \
  RESET_NETLISTS="build/synth$(GRADE_SUFFIX)-c/tomato_sra.v $(C_RESULTS)/6_final.v" \
  $(if $(filter 1g,$(GRADE)),CLOCK_REFERENCE_DEF=$(C_DROPIN_RESULTS)/6_final.def \
    CLOCK_REFERENCE_SPEF=$(C_DROPIN_RESULTS)/after.spef)

check-stepping-c:
	@mkdir -p $(C_CHECK_DIR)
	CHECK_DEF=$(C_RESULTS)/6_final.def CHECK_BASE_DEF=$(C_BASE_RESULTS)/6_final.def \
	  CHECK_DROPIN_DEF=$(if $(filter 1g,$(GRADE)),$(C_DROPIN_RESULTS)/6_final.def) $(FLOORPLAN_CHECK) \
	  > $(C_CHECK_DIR)/floorplan.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)|floorplan check" $(C_CHECK_DIR)/floorplan.log; \
	  [ $$status -eq 0 ] && grep -q "^floorplan check: all passed" $(C_CHECK_DIR)/floorplan.log
	$(MAKE) --no-print-directory check-scan check-reset-x check-slvt check-clock-tree check-spares $(C_CHECK_VARIABLES)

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

# Stepping C's 1 GHz configurations are recorded rather than judged by the release bars, which allow no open
# item; the two flags can't be combined.
C_SIGNOFF_FLAGS := $(patsubst --release,--record,$(SIGNOFF_FLAGS))

C_NARROW_CONFIG := signoff/tomato_sra_narrow_c.toml
C_NARROW_GRADE_CONFIG := signoff/tomato_sra_narrow_1g_c.toml
SIGNOFF_LANES := signoff-lane-base signoff-lane-narrow
.PHONY: $(SIGNOFF_LANES)

# The ten configurations run in two lanes side by side, one an outline, each run at SIGNOFF_JOBS threads; a
# lane's status file tells the whole target whether it passed. Recording runs rewrite runs/signoff.csv, so
# the base lane takes stepping C's 1 GHz layout first and the narrow lane last, to keep them apart in time.
# Stepping D's configuration opens each lane. SIGNOFF_ALL=1 adds the five earlier configurations of the outline;
# recording runs rewrite runs/signoff.csv, so the base lane takes stepping C's 1 GHz layout second and the
# narrow lane last, to keep them apart in time.
D_CONFIG := signoff/tomato_sra_1g_d.toml
D_NARROW_CONFIG := signoff/tomato_sra_narrow_1g_d.toml
SIGNOFF_ALL ?=

signoff-lane-base: $(CELL_MODEL_DIR)/cells.f
	@status=0; \
	$(call signoff_outline,tomato_sra_1g_d,$(D_CONFIG),base,check-stepping-d,STEPPING=D,$(SIGNOFF_FLAGS)) \
	$(if $(SIGNOFF_ALL), \
	$(call signoff_outline,tomato_sra_1g_c,$(C_GRADE_CONFIG),base,check-stepping-c,GRADE=1g,$(C_SIGNOFF_FLAGS),open) \
	$(call signoff_outline,tomato_sra_c,$(C_CONFIG),base,check-stepping-c,,$(SIGNOFF_FLAGS)) \
	$(call signoff_outline,tomato_sra,$(CONFIG),base,check-all,,$(SIGNOFF_FLAGS)) \
	$(call signoff_outline,tomato_sra_b,$(B_CONFIG),base,check-stepping-b,,$(SIGNOFF_FLAGS)) \
	$(call signoff_outline,tomato_sra_1g,$(GRADE_CONFIG),base,check-all,GRADE=1g,$(SIGNOFF_FLAGS))) \
	echo $$status > $(SIGNOFF_OUT)/$@.status

signoff-lane-narrow: $(CELL_MODEL_DIR)/cells.f
	@status=0; \
	$(call signoff_outline,tomato_sra_narrow_1g_d,$(D_NARROW_CONFIG),narrow,check-stepping-d,STEPPING=D,$(SIGNOFF_FLAGS)) \
	$(if $(SIGNOFF_ALL), \
	$(call signoff_outline,tomato_sra_narrow,$(NARROW_CONFIG),narrow,check-all,,$(SIGNOFF_FLAGS)) \
	$(call signoff_outline,tomato_sra_narrow_b,$(NARROW_B_CONFIG),narrow,check-stepping-b,,$(SIGNOFF_FLAGS)) \
	$(call signoff_outline,tomato_sra_narrow_1g,$(NARROW_GRADE_CONFIG),narrow,check-all,GRADE=1g,$(SIGNOFF_FLAGS)) \
	$(call signoff_outline,tomato_sra_narrow_c,$(C_NARROW_CONFIG),narrow,check-stepping-c,,$(SIGNOFF_FLAGS)) \
	$(call signoff_outline,tomato_sra_narrow_1g_c,$(C_NARROW_GRADE_CONFIG),narrow,check-stepping-c,GRADE=1g,$(C_SIGNOFF_FLAGS),open)) \
	echo $$status > $(SIGNOFF_OUT)/$@.status

# The views are stepping D's alone, or with SIGNOFF_ALL=1 those of every layout; the read-back's self-test reads
# the views of both grades' base outline.
SIGNOFF_VIEWS := $(if $(SIGNOFF_ALL),view-files views-readback,$(foreach outline,$(VIEW_D_OUTLINES),views-readback-$(outline)))
SIGNOFF_COUNT := $(if $(SIGNOFF_ALL),all twelve,both)

signoff-run:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(addprefix $(SIGNOFF_OUT)/,$(addsuffix .status,$(SIGNOFF_LANES))) $(SIGNOFF_OUT)/open.list
	@$(MAKE) --no-print-directory $(CELL_MODEL_DIR)/cells.f
	@$(MAKE) --no-print-directory -j 2 $(SIGNOFF_LANES)
	@status=0; \
	for lane in $(SIGNOFF_LANES); do [ "$$(cat $(SIGNOFF_OUT)/$$lane.status 2>/dev/null)" = 0 ] || status=1; done; \
	$(MAKE) --no-print-directory check-selftest check-floorplan-layout-cases eco-b-cases || status=1; \
	$(MAKE) --no-print-directory check-floorplan-dropin-cases GRADE=1g || status=1; \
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

# hand-off views of both outlines of both grades, as first laid out, as changed for stepping C and of stepping D,
# read back against the layouts and the flat blocks
views:
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory narrow
	$(MAKE) --no-print-directory stepping-b
	$(MAKE) --no-print-directory grade-1g
	$(MAKE) --no-print-directory stepping-c
	$(MAKE) --no-print-directory stepping-d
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
