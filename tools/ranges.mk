# bench runs at four and five ranges
RANGES_VALUES ?= 4 5
RANGES_DIR ?= build/ranges
RANGES_TIMEOUT ?= 600
FLOW_HOME ?= /opt/orfs/flow

# the RTL instantiates the kit's clock gate cell, so its model comes from the platform
RANGES_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RANGES_SIM := poppy sim -nospecify --threads 4 --build-threads 4 --timescale 1ns/1ps --cache $(RANGES_DIR)/cache

# fields of design.json
RANGES_DESIGN := python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'

.PHONY: ranges

# a run passes when poppy exits 0, its last line is BENCH PASS and it printed no failure or error
ranges:
	@test -f $(RANGES_CELLS) || { echo "ranges: no cell model file $(RANGES_CELLS)"; exit 1; }
	@mkdir -p $(RANGES_DIR)
	@$(RANGES_DESIGN) '"\n".join(d["files"] + d["bench"]["files"])' > $(RANGES_DIR)/files.f
	@$(RANGES_DESIGN) '"\n".join(d["bench"]["plusargs"])' > $(RANGES_DIR)/runs.txt
	@top=$$($(RANGES_DESIGN) 'd["bench"]["top"]'); \
	period=$$($(RANGES_DESIGN) 'd["clocks"][0]["period_ns"]'); \
	test -s $(RANGES_DIR)/runs.txt || { echo "ranges: design.json lists no bench runs"; exit 1; }; \
	missed=0; \
	for value in $(RANGES_VALUES); do \
	  mkdir -p $(RANGES_DIR)/$$value; passed=0; failed=0; \
	  while read -r run; do \
	    log=$(RANGES_DIR)/$$value/$$(echo $$run | tr -d '+' | tr ' ' ',').log; \
	    status=0; \
	    timeout $(RANGES_TIMEOUT) $(RANGES_SIM) -DSRA_RANGES=$$value -f $(RANGES_DIR)/files.f -v $(RANGES_CELLS) \
	      --top $$top $$run +period_ns=$$period > $$log 2>&1 < /dev/null || status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ] && \
	       ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e 'Assertion' $$log; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); \
	      echo "RANGES $$value: $$run failed (exit $$status): $$(grep -m 1 -e 'BENCH FAIL' -e '^ERROR' $$log || tail -n 1 $$log)"; \
	    fi; \
	  done < $(RANGES_DIR)/runs.txt; \
	  echo "RANGES $$value: $$passed passed, $$failed failed"; \
	  missed=$$((missed + failed)); \
	done; \
	test $$missed -eq 0

# Stepping C's assertion that no update reservation falls in a write cycle of the last merge stage, seen to fire:
# the collide run on a copy of stepping C's source whose reservation is registered one cycle late. Poppy reports
# the assertion as an error line and goes on, so the case passes only when that line is in the log.
ASSERTION_DIR ?= build/checks/stepping-c-assertion
ASSERTION_MESSAGE := an update reservation falls in a write cycle of the last merge stage
C_DESIGN := python3 -c 'import json, sys; d = json.load(open("design_c.json")); print(eval(sys.argv[1]))'

.PHONY: check-assertion-c

check-assertion-c: stepping-c-source
	@test -f $(RANGES_CELLS) || { echo "assertion: no cell model file $(RANGES_CELLS)"; exit 1; }
	@rm -rf $(ASSERTION_DIR); mkdir -p $(ASSERTION_DIR)/source
	@cp -r build/stepping-c/rtl build/stepping-c/tb build/stepping-c/model $(ASSERTION_DIR)/source/
	@patch -d $(ASSERTION_DIR)/source -p1 -s < tests/cases/reservation_late.patch
	@$(C_DESIGN) '"\n".join(d["files"] + d["bench"]["files"])' | sed 's|^build/stepping-c/|$(ASSERTION_DIR)/source/|' \
	  > $(ASSERTION_DIR)/files.f
	@timeout $(RANGES_TIMEOUT) $(RANGES_SIM) -f $(ASSERTION_DIR)/files.f -v $(RANGES_CELLS) \
	  --top $$($(C_DESIGN) 'd["bench"]["top"]') +test=collide +stepping=C +period_ns=1.176 \
	  > $(ASSERTION_DIR)/collide.log 2>&1 < /dev/null; \
	if grep -q "^ERROR.*$(ASSERTION_MESSAGE)" $(ASSERTION_DIR)/collide.log; then \
	  echo "assertion: pass, the late reservation fires '$(ASSERTION_MESSAGE)'"; \
	else tail -5 $(ASSERTION_DIR)/collide.log; \
	  echo "assertion: FAIL, the late reservation ran without '$(ASSERTION_MESSAGE)'"; exit 1; fi
