# Metal-only ECO of stepping B on stepping A's final layout, and of stepping C on stepping B's and the 1 GHz
# grade's final layouts: flow/eco_patch.py or flow/eco_root_patch.py derives the logic patch,
# flow/eco_spares.py maps it onto free spare cells, laypnr routes the changed nets with every other wire held
# (flow/eco_route.tcl), flow/eco_splice.py writes stepping B's DEF and KLayout its GDS. laypnr times both
# steppings (flow/eco_timing.tcl). Each step is redone only when the content of one of its inputs changes.
# Stepping A's layout and stepping B's netlist are taken as they stand ('make finish', 'make narrow' and
# 'make synth STEPPING=B' build them).

ECO_BASE ?= $(FLOW_RESULTS)
ECO_RESULTS ?= $(FLOW_RESULTS)-b
ECO_NEW_NETLIST ?= build/synth-b/tomato_sra.v
ECO_PATCH ?= $(ECO_RESULTS)/eco_patch.json
# stepping B patches each changed register at its input, stepping C above the trees of the registers it changes
ECO_PATCHER ?= flow/eco_patch.py
ECO_STEPPING ?= B
ECO_THREADS := 4
# the route is tried with each of these as its top layer, and the one that changes the fewest layers is kept
ECO_LAYERS := M3 M4 M5 M6 M7

ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_STAMPS := $(ECO_RESULTS)/stamps
ECO_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO_ENV := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
  NUM_CORES=$(ECO_THREADS) SDC_FILE=$(SDC_FILE) OUTLINE=$(OUTLINE)

# Stepping A's layout and stepping B's netlist are stamped without a prerequisite on themselves, so that
# this stage never rebuilds them; the stage's own files are stamped as the flow stamps its stages.
eco_input = $(addprefix $(ECO_STAMPS)/input/,$(addsuffix .md5,$(1)))
eco_stamp = $(addprefix $(ECO_STAMPS)/,$(addsuffix .md5,$(1)))

$(ECO_STAMPS)/input/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run one step into its log with its wall time, and show the end of the log if it fails
define run_eco
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "eco: $(1) ($(OUTLINE) outline)"
	@/usr/bin/time -f "%e" -o $(ECO_LOGS)/$(1).time env $(2) > $(ECO_LOGS)/$(1).log 2>&1 \
	  || (grep -v -e '^read ' -e 'STA-11[24][02]' $(ECO_LOGS)/$(1).log | tail -30; false)
endef

.PHONY: eco-b eco-c eco-b-cases

# stepping C's patch also gets a readable table of its gates and moved pins
ECO_PATCH_ARGS = $(if $(filter C,$(ECO_STEPPING)),--report $(ECO_REPORTS)/eco_patch.rpt)

$(ECO_RESULTS)/eco_patch.json: $(call eco_stamp,flow/eco_patch.py flow/eco_spares.py $(ECO_PATCHER)) \
  $(call eco_input,$(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.def $(ECO_NEW_NETLIST))
	$(call run_eco,patch,python3 $(ECO_PATCHER) --final $(ECO_BASE)/6_final.v --new $(ECO_NEW_NETLIST) \
	  --liberty-dir $(PLATFORM_DIR)/lib/NLDM --def $(ECO_BASE)/6_final.def --out $@ $(ECO_PATCH_ARGS))

# Stepping C's committed patch is proven on the layout that it changes before spares are given to it.
ECO_PROOF := $(if $(filter C,$(ECO_STEPPING)),$(ECO_REPORTS)/eco_proof.rpt)

$(ECO_RESULTS)/eco_edits.txt: $(call eco_stamp,flow/eco_spares.py $(ECO_PATCH)) $(call eco_input,$(ECO_BASE)/6_final.def) \
  $(ECO_PROOF)
	$(call run_eco,spares,python3 flow/eco_spares.py $(ECO_BASE)/6_final.def $(ECO_PATCH) $(ECO_RESULTS) $(GDS_LEFS))
	@tail -1 $(ECO_LOGS)/spares.log

$(ECO_RESULTS)/eco_pins.txt: $(ECO_RESULTS)/eco_edits.txt

# Each top layer routes in a session of its own, from the base layout's DEF. Exit status 2 marks a route that
# does not close up to that layer. Where no layer closes, the spares under the violations left are given up
# (flow/eco_avoid.py, into eco_avoid.txt), the spare step assigns the patch again without them, and the routes
# are tried again, three attempts at most; each attempt's tries and logs are kept under attempts/.
$(ECO_RESULTS)/6_final.def: $(call eco_stamp,flow/eco_route.tcl flow/eco_splice.py flow/eco_avoid.py flow/setup.tcl \
  $(SDC_INPUTS) $(ECO_RESULTS)/eco_edits.txt) $(call eco_input,$(ECO_BASE)/6_final.def)
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@rm -rf $(ECO_RESULTS)/tries $(ECO_RESULTS)/attempts $(ECO_RESULTS)/eco_avoid.txt
	@edits=$(ECO_RESULTS)/eco_edits.txt; \
	for attempt in 1 2 3; do \
	  for layer in $(ECO_LAYERS); do \
	    try=$(ECO_RESULTS)/tries/$$layer; \
	    mkdir -p $$try/reports; \
	    echo "eco: route up to $$layer ($(OUTLINE) outline, attempt $$attempt)"; \
	    $(ECO_ENV) RESULTS_DIR=$$try REPORTS_DIR=$$try/reports ECO_BASE_DEF=$(ECO_BASE)/6_final.def \
	      ECO_EDITS=$$edits ECO_TOP_LAYER=$$layer \
	      /usr/bin/time -f "%e" -o $(ECO_LOGS)/route_$$layer.time $(PNR) -exit flow/eco_route.tcl \
	      > $(ECO_LOGS)/route_$$layer.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 2 ]; then grep '^eco:' $(ECO_LOGS)/route_$$layer.log | tail -1; \
	    elif [ $$status -ne 0 ]; then grep -v -e '^read ' -e 'STA-11[24][02]' $(ECO_LOGS)/route_$$layer.log | tail -30; \
	      exit 1; fi; \
	  done; \
	  ls $(ECO_RESULTS)/tries/*/eco_routed.def > /dev/null 2>&1 && break; \
	  [ $$attempt -eq 3 ] && break; \
	  kept=$(ECO_RESULTS)/attempts/$$attempt; mkdir -p $$kept; \
	  mv $(ECO_RESULTS)/tries $$kept/tries; cp $(ECO_LOGS)/route_*.log $$kept/; \
	  python3 flow/eco_avoid.py $(ECO_BASE)/6_final.def $$edits $(ECO_RESULTS)/eco_avoid.txt --lef $(GDS_LEFS) \
	    --reports $$(ls $$kept/tries/*/reports/eco_drc.rpt 2>/dev/null) || exit 1; \
	  next=$(ECO_RESULTS)/attempts/$$((attempt + 1)); \
	  python3 flow/eco_spares.py $(ECO_BASE)/6_final.def $(ECO_PATCH) $$next $(GDS_LEFS) \
	    --avoid $(ECO_RESULTS)/eco_avoid.txt || exit 1; \
	  cp $$next/reports/eco_spares.rpt $(ECO_REPORTS)/eco_spares.rpt; \
	  edits=$$next/eco_edits.txt; \
	done; \
	cp $$edits $(ECO_RESULTS)/eco_edits_routed.txt
	$(call run_eco,splice,python3 flow/eco_splice.py $(ECO_BASE)/6_final.def $(ECO_TECH_LEF) $@ \
	  $(ECO_REPORTS)/eco_nets.rpt $(addprefix $(ECO_RESULTS)/tries/,$(ECO_LAYERS)))
	@tail -1 $(ECO_LOGS)/splice.log

$(ECO_RESULTS)/6_final.gds: $(call eco_stamp,$(ECO_RESULTS)/6_final.def flow/gds_merge.py)
	$(call run_eco,gds,$(KLAYOUT) -zz -r flow/gds_merge.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(ECO_RESULTS)/6_final.def -rd out_file=$@ -rd "lef_files=$(GDS_LEFS)" \
	  -rd "gds_files=$(GDS_CELLS)" -rd "allow_empty=fake.*")

# laypnr's database of the patched layout, read from its DEF, for the hand-off views
$(ECO_RESULTS)/6_final.odb: $(call eco_stamp,$(ECO_RESULTS)/6_final.def flow/eco_database.tcl flow/setup.tcl)
	$(call run_eco,database,$(ECO_ENV) ECO_DEF=$(ECO_RESULTS)/6_final.def ECO_ODB=$@ $(PNR) -exit flow/eco_database.tcl)

# Setup at SS and hold at FF of both steppings on extracted wires, with each layout checked for violations
# in the same session. laypnr's check counts opens and dead ends of wiring apart (DRT-9953), which sign-off
# can fail, so stepping B may have no more of them than stepping A.
wiring_faults = $$(sed -n 's/.*DRT-9953.*: \([0-9]*\) open.*/\1/p' $(ECO_LOGS)/$(1).log | tail -1)

$(ECO_REPORTS)/eco_timing.rpt: $(call eco_stamp,flow/eco_timing.tcl flow/setup.tcl $(SDC_INPUTS) \
  $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/eco_pins.txt) $(call eco_input,$(ECO_BASE)/6_final.def)
	@rm -f $@.new $(ECO_REPORTS)/eco_endpoints.rpt.new
	$(call run_eco,timing_a,$(ECO_ENV) ECO_TIMING_DEF=$(ECO_BASE)/6_final.def ECO_TIMING_LABEL=before \
	  ECO_TIMING_REPORT=$@.new ECO_TIMING_PINS=$(ECO_RESULTS)/eco_pins.txt \
	  ECO_TIMING_ENDPOINTS=$(ECO_REPORTS)/eco_endpoints.rpt.new ECO_DRC_REPORT=$(ECO_REPORTS)/eco_base_drc.rpt $(PNR) -exit flow/eco_timing.tcl)
	$(call run_eco,timing_b,$(ECO_ENV) ECO_TIMING_DEF=$(ECO_RESULTS)/6_final.def ECO_TIMING_LABEL=after \
	  ECO_TIMING_REPORT=$@.new ECO_TIMING_PINS=$(ECO_RESULTS)/eco_pins.txt \
	  ECO_TIMING_ENDPOINTS=$(ECO_REPORTS)/eco_endpoints.rpt.new ECO_DRC_REPORT=$(ECO_REPORTS)/eco_final_drc.rpt $(PNR) -exit flow/eco_timing.tcl)
	@before=$(call wiring_faults,timing_a); after=$(call wiring_faults,timing_b); \
	echo "wiring faults: $${before:-0} before, $${after:-0} after" >> $@.new; \
	if [ "$${after:-0}" -gt "$${before:-0}" ]; then \
	  echo "eco: the new layout has $${after} opens or dead ends of wiring, the base layout $${before:-0}"; exit 1; fi
	@mv $(ECO_REPORTS)/eco_endpoints.rpt.new $(ECO_REPORTS)/eco_endpoints.rpt
	@mv $@.new $@

# masks that differ from stepping A's GDS around the rerouted nets
$(ECO_REPORTS)/eco_masks.rpt: $(call eco_stamp,$(ECO_RESULTS)/6_final.gds flow/eco_masks.py) \
  $(call eco_input,$(ECO_BASE)/6_final.gds)
	$(call run_eco,masks,$(KLAYOUT) -zz -r flow/eco_masks.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd base_gds=$(ECO_BASE)/6_final.gds -rd new_gds=$(ECO_RESULTS)/6_final.gds \
	  -rd nets_report=$(ECO_REPORTS)/eco_nets.rpt -rd out_file=$@)
	@tail -1 $(ECO_LOGS)/masks.log

$(ECO_REPORTS)/eco.rpt: $(ECO_REPORTS)/eco_masks.rpt $(ECO_REPORTS)/eco_timing.rpt
	@{ echo "Stepping $(ECO_STEPPING) from $(ECO_BASE)/6_final.def with $(ECO_PATCH)"; echo; \
	  echo "Spares"; cat $(ECO_REPORTS)/eco_spares.rpt; echo; \
	  echo "Route"; cat $(ECO_REPORTS)/eco_nets.rpt; echo; \
	  echo "Masks against the base layout's GDS"; cat $(ECO_REPORTS)/eco_masks.rpt; echo; \
	  echo "Router violations"; \
	  for layer in $(ECO_LAYERS); do \
	    report=$(ECO_RESULTS)/tries/$$layer/reports/eco_route.rpt; \
	    if [ -f $$report ]; then sed "s/^/$$layer try, /" $$report; else echo "$$layer try, no route"; fi; \
	  done; \
	  echo "final layout: $$(grep -c '^violation type:' $(ECO_REPORTS)/eco_final_drc.rpt) markers"; echo; \
	  echo "Timing, extracted with the platform's rules as in the final stage"; \
	  cat $(ECO_REPORTS)/eco_timing.rpt; echo; \
	  echo "Run time"; \
	  for step in $(ECO_LOGS)/*.time; do printf '%-12s %8.1f s\n' $$(basename $$step .time) $$(tail -1 $$step); done; \
	  cat $(ECO_LOGS)/*.time | awk '{ total += $$1 } END { printf "%-12s %8.1f s\n", "total", total }'; \
	} > $@
	@cat $@

$(ECO_RESULTS)/6_final.v: $(ECO_REPORTS)/eco_timing.rpt

eco-b: $(ECO_RESULTS)/6_final.gds $(ECO_REPORTS)/eco.rpt

# Stepping C's patch must be refused by its own proof when the pins that reach only the update credit counter
# stay on their old nets (the give-back left at zero), and the patched layout's netlist is proven equal to the
# new netlist by eqcheck.
ECO_REFUSE ?= u_update_queue\.credits
ECO_CHECK_ARGS = --final $(ECO_BASE)/6_final.v --new $(ECO_NEW_NETLIST) --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
  --def $(ECO_BASE)/6_final.def

$(ECO_REPORTS)/eco_proof.rpt: $(call eco_stamp,$(ECO_PATCH) $(ECO_PATCHER)) \
  $(call eco_input,$(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.def $(ECO_NEW_NETLIST))
	$(call run_eco,proof,python3 $(ECO_PATCHER) --check $(ECO_PATCH) $(ECO_CHECK_ARGS))
	@tail -1 $(ECO_LOGS)/proof.log
	@cp $(ECO_LOGS)/proof.log $@

$(ECO_REPORTS)/eco_refusal.rpt: $(call eco_stamp,$(ECO_PATCH) $(ECO_PATCHER))
	@mkdir -p $(ECO_REPORTS)
	bash checks/expect_failure.sh "differs from the new netlist" python3 $(ECO_PATCHER) --check $(ECO_PATCH) \
	  --leave-out '$(ECO_REFUSE)' $(ECO_CHECK_ARGS) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(ECO_REPORTS)/eco_equivalence.rpt: $(call eco_stamp,$(ECO_RESULTS)/6_final.v $(ECO_NEW_NETLIST))
	@mkdir -p $(ECO_REPORTS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence STEPPING=C GRADE=$(GRADE) \
	  EQUIV_NETLIST=$(ECO_RESULTS)/6_final.v EQUIV_GOLDEN=$(ECO_NEW_NETLIST) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# the worst setup paths at SS through the moved pins, stage by stage, on the base layout and on the patched one
$(ECO_REPORTS)/eco_paths.rpt: $(call eco_stamp,flow/eco_path.tcl $(ECO_REPORTS)/eco_timing.rpt)
	$(call run_eco,paths_a,$(ECO_ENV) ECO_PATH_DEF=$(ECO_BASE)/6_final.def ECO_PATH_SPEF=$(ECO_RESULTS)/before.spef \
	  ECO_PATH_PINS=$(ECO_RESULTS)/eco_pins.txt ECO_PATH_LABEL=before ECO_PATH_REPORT=$@.before $(PNR) -exit flow/eco_path.tcl)
	$(call run_eco,paths_b,$(ECO_ENV) ECO_PATH_DEF=$(ECO_RESULTS)/6_final.def ECO_PATH_SPEF=$(ECO_RESULTS)/after.spef \
	  ECO_PATH_PINS=$(ECO_RESULTS)/eco_pins.txt ECO_PATH_LABEL=after ECO_PATH_REPORT=$@.after $(PNR) -exit flow/eco_path.tcl)
	@cat $@.before $@.after > $@
	@rm -f $@.before $@.after

eco-c: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.odb $(ECO_REPORTS)/eco.rpt $(ECO_REPORTS)/eco_refusal.rpt \
  $(ECO_REPORTS)/eco_equivalence.rpt $(ECO_REPORTS)/eco_paths.rpt

# each bad patch must stop the stage with its message; the last one reaches the routing session
ECO_CASE_DIR ?= build/eco-cases
ECO_CASES := eco_spares_unknown_kind:eco_edits.txt:"which no spare provides" \
  eco_spares_missing_net:eco_edits.txt:"which does not exist" \
  eco_spares_no_free_spare:eco_edits.txt:"and none is free" \
  eco_spares_clock_net:6_final.def:"the patch changes clock net clk"
ECO_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

eco-b-cases:
	@for entry in $(ECO_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; target=$${rest%%:*}; message=$${rest#*:}; \
	  rm -rf $(ECO_CASE_DIR)/$$name; \
	  bash checks/expect_failure.sh "$$message" $(ECO_MAKE) $(ECO_CASE_DIR)/$$name/$$target \
	    ECO_RESULTS=$(ECO_CASE_DIR)/$$name ECO_PATCH=tests/cases/$$name.json || exit 1; \
	done
