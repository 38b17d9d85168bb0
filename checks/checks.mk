# The 1 GHz grade's layouts and stepping E's of both grades are drop-ins for the released 850 MHz layouts of
# stepping A of the same outline: they are held to their die, rows, pins and top supply grid, and to their mean
# clock arrival.
ifneq ($(DROPIN),)
CHECK_DIR ?= build/checks/$(OUTLINE)$(GRADE_SUFFIX)$(STEPPING_SUFFIX)
DROPIN_RESULTS := $(DROPIN_REFERENCE)
CHECK_DROPIN_DEF := $(DROPIN_RESULTS)/6_final.def
CLOCK_SDC ?= constraints/func$(GRADE_FILE_SUFFIX).sdc
CLOCK_REFERENCE_DEF ?= $(DROPIN_RESULTS)/6_final.def
CLOCK_REFERENCE_SPEF ?= $(DROPIN_RESULTS)/extracted.spef
RESET_NETLISTS ?= build/synth$(GRADE_SUFFIX)$(STEPPING_SUFFIX)/tomato_sra.v $(FLOW_RESULTS)/6_final.v
endif
CHECK_DIR ?= build/checks/$(OUTLINE)
CHECK_DROPIN_DEF ?=
CHECK_TOP := tomato_sra
OPENROAD_SCRIPT := openroad -no_init -no_splash -exit

SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_DIR ?= $(CHECK_DIR)/scan
SCAN_MAX_LENGTH ?= 500

RESET_NETLISTS ?= build/synth/tomato_sra.v $(FLOW_RESULTS)/6_final.v
RESET_ORDERS ?= core ring
RESET_DIR ?= $(CHECK_DIR)/reset_x

VT_DESIGN ?= $(FLOW_RESULTS)/6_final.v
VT_SLVT_LIMIT ?= 35

CLOCK_DESIGN ?= $(FLOW_RESULTS)/6_final.def
CLOCK_PARASITICS ?= $(FLOW_RESULTS)/extracted.spef
CLOCK_CTS_DB ?= $(FLOW_RESULTS)/3_cts.odb
CLOCK_SDC ?= constraints/func.sdc
CLOCK_CORNERS ?= SS TT FF
CLOCK_INSERTION_LIMIT ?= 350
CLOCK_SKEW_LIMIT ?= 80
CLOCK_ENV = CLOCK_SDC=$(CLOCK_SDC) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)

SPARE_DEF ?= $(FLOW_RESULTS)/6_final.def
SPARE_CASE ?=
SPARE_MIX ?= $(if $(filter D E,$(STEPPING)),D,A)

CELL_MODEL_DIR := build/checks/models
CELL_MODEL_SOURCES := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

CASES := tests/cases
EXPECT_FAILURE := bash checks/expect_failure.sh
CHECK_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

include tools/checks.mk

.PHONY: check-floorplan check-floorplan-final check-floorplan-cases check-floorplan-layout-cases \
	check-all check-scan check-scan-trace check-reset-x check-slvt check-clock-tree check-selftest \
	check-scan-selftest check-reset-x-selftest check-slvt-selftest check-clock-tree-selftest \
	check-spares check-spares-selftest check-floorplan-dropin-cases check-stepping-d \
	check-stepping-e

check-all: check-floorplan-final check-scan check-reset-x check-slvt check-clock-tree check-spares

# The layout of OUTLINE of stepping D, or of stepping E in GRADE, gets every own check of a final layout,
# against the released 850 MHz layout of stepping A of its outline and, for the revision, against the same
# stepping's base layout. The floorplan check reads the layout as it stands, so that no stage of the flow is run
# again from here.
ifneq ($(filter D E,$(STEPPING)),)
check-stepping-d check-stepping-e:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(FLOW_RESULTS)/6_final.def CHECK_BASE_DEF=$(BASE_RESULTS)/6_final.def CHECK_DROPIN_DEF=$(CHECK_DROPIN_DEF) \
	  $(FLOORPLAN_CHECK) > $(CHECK_DIR)/floorplan.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)|floorplan check" $(CHECK_DIR)/floorplan.log || tail -5 $(CHECK_DIR)/floorplan.log; \
	  [ $$status -eq 0 ] && grep -q "^floorplan check: all passed" $(CHECK_DIR)/floorplan.log
	$(CHECK_MAKE) check-scan check-reset-x check-slvt check-clock-tree check-spares
else
check-stepping-d:
	$(CHECK_MAKE) check-stepping-d STEPPING=D

check-stepping-e:
	$(CHECK_MAKE) check-stepping-e STEPPING=E
endif

# floorplan, pins and scan targets, on the placed design and on the routed layout; the revision is also held to
# the base layout's pins
FLOORPLAN_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) OUTLINE=$(OUTLINE) $(OPENROAD_SCRIPT) checks/floorplan_check.tcl
FLOORPLAN_CASES := $(filter-out $(CASES)/floorplan_revision_% $(CASES)/floorplan_final_% $(CASES)/floorplan_dropin_%,\
  $(wildcard $(CASES)/floorplan_*.tcl))

check-floorplan: $(FLOW_RESULTS)/2_place.odb
	CHECK_DEF=$(FLOW_RESULTS)/2_place.def CHECK_BASE_DEF=$(BASE_RESULTS)/2_place.def $(FLOORPLAN_CHECK)

check-floorplan-final: $(FLOW_RESULTS)/6_final.odb
	CHECK_DEF=$(FLOW_RESULTS)/6_final.def CHECK_BASE_DEF=$(BASE_RESULTS)/6_final.def CHECK_DROPIN_DEF=$(CHECK_DROPIN_DEF) \
	  $(FLOORPLAN_CHECK)

# each case is sourced after the layout is read, and must make the check fail
FLOORPLAN_CASE = run_case() { \
	  CHECK_CASE=$$1 CHECK_DEF=$$2 CHECK_BASE_DEF=$$3 PLATFORM_DIR=$(PLATFORM_DIR) OUTLINE=$$4 CHECK_DROPIN_DEF=$$5 \
	    $(OPENROAD_SCRIPT) checks/floorplan_check.tcl > $(CHECK_DIR)/case.log 2>&1; \
	  if grep -q '^FAIL' $(CHECK_DIR)/case.log && grep -q 'floorplan check: [0-9]* failed' $(CHECK_DIR)/case.log; then \
	    echo "$$1: rejected: $$(grep -m1 '^FAIL' $(CHECK_DIR)/case.log)"; \
	  else \
	    tail -5 $(CHECK_DIR)/case.log; echo "$$1: not rejected by the check"; return 1; \
	  fi; \
	}

check-floorplan-cases: $(FLOW_RESULTS)/2_place.odb
	@mkdir -p $(CHECK_DIR)
	@$(FLOORPLAN_CASE); for case in $(FLOORPLAN_CASES); do \
	  run_case $$case $(FLOW_RESULTS)/2_place.def "" $(OUTLINE) || exit 1; \
	done

check-floorplan-layout-cases:
	@mkdir -p $(CHECK_DIR)
	@$(FLOORPLAN_CASE); run_case $(CASES)/floorplan_final_utilization.tcl $(BASE_RESULTS)/6_final.def "" base || exit 1; \
	for case in $(wildcard $(CASES)/floorplan_revision_*.tcl); do \
	  run_case $$case build/flow-narrow/6_final.def $(BASE_RESULTS)/6_final.def narrow || exit 1; \
	done

# the drop-in comparison of a 1 GHz layout with a signal pin, an M8 strap and a macro's M5 strap moved; the pin
# must fail the pin comparison and each strap the supply comparison
check-floorplan-dropin-cases:
	@mkdir -p $(CHECK_DIR)
	@$(FLOORPLAN_CASE); for case in moved_pin moved_m8_strap moved_macro_strap; do \
	  run_case $(CASES)/floorplan_dropin_$$case.tcl $(FLOW_RESULTS)/6_final.def $(BASE_RESULTS)/6_final.def $(OUTLINE) \
	    $(CHECK_DROPIN_DEF) || exit 1; \
	  verdict=$$([ $$case = moved_pin ] && echo drop-in || echo "drop-in supply"); \
	  grep -q "^FAIL $$verdict:" $(CHECK_DIR)/case.log || { echo "$$case: not failed by the $$verdict comparison"; exit 1; }; \
	done

# scan chains traced, then shifted
check-scan: check-scan-flush

check-scan-trace:
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@SCAN_NETLIST=$(SCAN_NETLIST) SCAN_TOP=$(CHECK_TOP) SCAN_DIR=$(SCAN_DIR) SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) \
		$(OPENROAD_SCRIPT) checks/scan_chains.tcl > $(SCAN_DIR)/trace.log 2>&1; status=$$?; \
		grep -E "^scan:|^chain |^[0-9]+ " $(SCAN_DIR)/trace.log; \
		if [ $$status -ne 0 ] || ! grep -q "^scan: structure passes" $(SCAN_DIR)/trace.log; then \
			tail -5 $(SCAN_DIR)/trace.log; echo "scan: FAIL, see $(SCAN_DIR)/trace.log"; exit 1; fi

# cell models for every threshold, from the kit's RVT models
$(CELL_MODEL_DIR)/cells.f: checks/checks.mk
	@test -n "$(CELL_MODEL_SOURCES)" || { echo "no cell models under $(FLOW_HOME)"; exit 1; }
	rm -rf $(CELL_MODEL_DIR)
	mkdir -p $(CELL_MODEL_DIR)
	for source in $(CELL_MODEL_SOURCES); do \
		echo $$source >> $@.new; \
		for vt in L SL; do \
			target=$(CELL_MODEL_DIR)/$$(basename $$source .v)_$$vt.v; \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $$target; \
			echo $$target >> $@.new; \
		done; \
	done
	ls tb/macros/*.sv >> $@.new
	mv $@.new $@

# threshold mix
check-slvt:
	@mkdir -p $(CHECK_DIR)
	@VT_DESIGN=$(VT_DESIGN) VT_TOP=$(CHECK_TOP) VT_SLVT_LIMIT=$(VT_SLVT_LIMIT) \
		$(OPENROAD_SCRIPT) checks/threshold_share.tcl > $(CHECK_DIR)/threshold.log 2>&1 || status=$$?; \
		grep "^threshold:" $(CHECK_DIR)/threshold.log || tail -5 $(CHECK_DIR)/threshold.log; \
		[ -z "$$status" ] && grep -q "^threshold: PASS" $(CHECK_DIR)/threshold.log

# clock tree on the routed layout, one corner a run
# A drop-in layout is also held to the mean arrival of each clock in the layout that it replaces
# (CLOCK_REFERENCE_DEF with CLOCK_REFERENCE_SPEF), measured the same way at the same corner.
CLOCK_REFERENCE_DEF ?=
CLOCK_REFERENCE_SPEF ?=
CLOCK_REFERENCE_SDC ?= constraints/func.sdc
CLOCK_MEAN_LIMIT ?= 10

check-clock-tree:
	@mkdir -p $(CHECK_DIR)/clock_tree
	@status=0; for corner in $(CLOCK_CORNERS); do \
		log=$(CHECK_DIR)/clock_tree/routed_$$corner.log; \
		means=""; \
		if [ -n "$(CLOCK_REFERENCE_DEF)" ]; then \
			reference_log=$(CHECK_DIR)/clock_tree/reference_$$corner.log; \
			CLOCK_SDC=$(CLOCK_REFERENCE_SDC) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
			CLOCK_DESIGN=$(CLOCK_REFERENCE_DEF) CLOCK_PARASITICS=$(CLOCK_REFERENCE_SPEF) \
			CLOCK_CORNER=$$corner $(OPENROAD_SCRIPT) checks/clock_tree.tcl > $$reference_log 2>&1; \
			means=$$(sed -n "s/^clock tree: $$corner \(\S*\) mean arrival \([-0-9.]*\) ps$$/\1 \2/p" $$reference_log | tr '\n' ' '); \
			echo "clock tree: $$corner reference $(CLOCK_REFERENCE_DEF): $$means"; \
			[ -n "$$means" ] || { echo "clock tree: FAIL, no reference mean arrival at $$corner, see $$reference_log"; status=1; continue; }; \
		fi; \
		$(CLOCK_ENV) CLOCK_DESIGN=$(CLOCK_DESIGN) CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_CORNER=$$corner \
			CLOCK_REFERENCE_MEANS="$$means" CLOCK_MEAN_LIMIT=$(CLOCK_MEAN_LIMIT) $(OPENROAD_SCRIPT) checks/clock_tree.tcl > $$log 2>&1 || status=1; \
		grep "^clock tree:" $$log || { grep -v STA-1212 $$log | tail -3; status=1; }; \
		grep -q "^clock tree: $$corner " $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock tree: FAIL, logs in $(CHECK_DIR)/clock_tree"; fi; exit $$status

# spare cells on the routed layout
check-spares:
	@mkdir -p $(CHECK_DIR)
	@SPARE_DEF=$(SPARE_DEF) SPARE_CASE=$(SPARE_CASE) SPARE_MIX=$(SPARE_MIX) $(OPENROAD_SCRIPT) checks/spare_check.tcl \
		> $(CHECK_DIR)/spares.log 2>&1; status=$$?; \
		grep "^spares:" $(CHECK_DIR)/spares.log; \
		if [ $$status -ne 0 ] || ! grep -q "^spares: PASS$$" $(CHECK_DIR)/spares.log; then \
			grep -q "^spares: FAIL" $(CHECK_DIR)/spares.log || { tail -3 $(CHECK_DIR)/spares.log; echo "spares: FAIL, did not run"; }; \
			echo "spares: see $(CHECK_DIR)/spares.log"; exit 1; fi

# each check seen to fail on a bad input of its own
check-selftest: check-scan-selftest check-reset-x-selftest check-slvt-selftest check-clock-tree-selftest \
	check-spares-selftest

# a plain spare flip-flop of the placed netlist made a scan spare: left off its chain, stitched into a chain
# of the other clock, and stitched as the flow does, which must pass
SCAN_SPARE_SOURCE ?= $(FLOW_RESULTS)/2_place.v
SCAN_SPARE_DIR = $(CHECK_DIR)/selftest/scan_spare

check-scan-selftest:
	$(EXPECT_FAILURE) "ends on the synchronizer first stage u_core_reset.first_stage" \
		$(CHECK_MAKE) check-scan SCAN_NETLIST=$(CASES)/scan_synchronizer_end.v SCAN_DIR=$(CHECK_DIR)/selftest/scan_end
	$(EXPECT_FAILURE) "chain 0 mixes clocks clk, ring_clk" \
		$(CHECK_MAKE) check-scan SCAN_NETLIST=$(CASES)/scan_mixed_clocks.v SCAN_DIR=$(CHECK_DIR)/selftest/scan_mixed
	$(EXPECT_FAILURE) "chain 0 is broken after second_word" \
		$(CHECK_MAKE) check-scan SCAN_NETLIST=$(CASES)/scan_broken.v SCAN_DIR=$(CHECK_DIR)/selftest/scan_broken
	$(EXPECT_FAILURE) "chain 0 (clk) FAILS" \
		$(CHECK_MAKE) check-scan SCAN_NETLIST=$(CASES)/scan_gated.v SCAN_DIR=$(CHECK_DIR)/selftest/scan_gated
	@mkdir -p $(SCAN_SPARE_DIR)
	for mode in off foreign stitched; do \
		python3 $(CASES)/scan_spare.py $$mode $(SCAN_SPARE_SOURCE) $(SCAN_SPARE_DIR)/$$mode.v || exit 1; done
	$(EXPECT_FAILURE) "scan spare spare_00_sdff_0 of clock 'clk' is on no chain" \
		$(CHECK_MAKE) check-scan SCAN_NETLIST=$(SCAN_SPARE_DIR)/off.v SCAN_DIR=$(SCAN_SPARE_DIR)/off
	$(EXPECT_FAILURE) "scan spare spare_00_sdff_0 of clock 'ring_clk' is on a chain of clk" \
		$(CHECK_MAKE) check-scan SCAN_NETLIST=$(SCAN_SPARE_DIR)/foreign.v SCAN_DIR=$(SCAN_SPARE_DIR)/foreign
	$(CHECK_MAKE) check-scan SCAN_NETLIST=$(SCAN_SPARE_DIR)/stitched.v SCAN_DIR=$(SCAN_SPARE_DIR)/stitched

check-reset-x-selftest:
	$(EXPECT_FAILURE) "reset X: hret_ready is x" \
		$(CHECK_MAKE) check-reset-x RESET_NETLISTS=$(CASES)/reset_x_hold.v RESET_DIR=$(CHECK_DIR)/selftest/reset_x

check-slvt-selftest:
	$(EXPECT_FAILURE) "SLVT share 40.0% is above 35%" \
		$(CHECK_MAKE) check-slvt VT_DESIGN=$(CASES)/slvt_heavy.v CHECK_DIR=$(CHECK_DIR)/selftest

check-clock-tree-selftest:
	$(EXPECT_FAILURE) "FAIL, clk skew" \
		$(CHECK_MAKE) check-clock-tree CLOCK_DESIGN=$(CASES)/clock_skew.def \
		CLOCK_PARASITICS=$(CASES)/clock_skew.spef CLOCK_SDC=$(CASES)/clock_skew.sdc CLOCK_CORNERS=TT \
		CHECK_DIR=$(CHECK_DIR)/selftest
	$(EXPECT_FAILURE) "FAIL, clk mean arrival differs from the reference" \
		$(CHECK_MAKE) check-clock-tree CLOCK_DESIGN=$(CASES)/clock_mean.def \
		CLOCK_PARASITICS=$(CASES)/clock_skew.spef CLOCK_SDC=$(CASES)/clock_skew.sdc CLOCK_CORNERS=TT \
		CLOCK_REFERENCE_DEF=$(CASES)/clock_skew.def CLOCK_REFERENCE_SPEF=$(CASES)/clock_skew.spef \
		CLOCK_REFERENCE_SDC=$(CASES)/clock_skew.sdc \
		CHECK_DIR=$(CHECK_DIR)/selftest

# stepping D's rules on a layout of the released mix, which has no strong group, with a spare flip-flop on the
# ring clock, and with a mouth group deep in a channel
check-spares-selftest:
	$(EXPECT_FAILURE) "spares: spread FAIL" \
		$(CHECK_MAKE) check-spares SPARE_CASE=$(CASES)/spares_region_removed.tcl CHECK_DIR=$(CHECK_DIR)/selftest/spares
	$(EXPECT_FAILURE) "no inv_x2 in spare_strong_0" \
		$(CHECK_MAKE) check-spares SPARE_MIX=D CHECK_DIR=$(CHECK_DIR)/selftest/spares_strong
	$(EXPECT_FAILURE) "spare_00_dff_0 on ring_clk outside spare_ring" \
		$(CHECK_MAKE) check-spares SPARE_MIX=D SPARE_CASE=$(CASES)/spares_ring_outside.tcl \
		CHECK_DIR=$(CHECK_DIR)/selftest/spares_ring
	$(EXPECT_FAILURE) "um deep in the blockage at" \
		$(CHECK_MAKE) check-spares SPARE_MIX=D SPARE_CASE=$(CASES)/spares_mouth_deep.tcl \
		CHECK_DIR=$(CHECK_DIR)/selftest/spares_mouth
