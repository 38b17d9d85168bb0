# survivors of stepping C's seed-3 mutation run and a wrong variant of each, as name:top:verdict, where a wrong
# variant adds the output at which it must differ
MUTANT_CASES := \
	sweep_count:sra_issue:EQUIVALENT \
	sweep_count_wrong:sra_issue:NOT-EQUIVALENT:p3_index[7] \
	t4_inject:parse_probe:EQUIVALENT \
	t4_inject_wrong:parse_probe:NOT-EQUIVALENT:r6_inject
MUTANT_DIR ?= build/checks/mutant-equivalence
MUTANT_TIMEOUT ?= 1200
# the blocks are synthesized for area with the RVT cells alone
MUTANT_LIBS = $(foreach group,INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz \
	AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib,\
	$(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)) $(foreach macro,$(SYNTH_MACROS),$(SYNTH_LIB_DIR)/$(macro).lib)

.PHONY: check-mutant-equivalence

# A run that ends without a verdict (a crash, a refused input or the time limit) fails its case. The gated t4
# registers of sra_parse have no reset, so the parse cases pair their power-up values between the two sides.
check-mutant-equivalence: stepping-c-source
	@command -v gatesyn > /dev/null || { echo "mutant equivalence: gatesyn is not installed"; exit 1; }
	@command -v eqcheck > /dev/null || { echo "mutant equivalence: eqcheck is not installed"; exit 1; }
	@for lib in $(MUTANT_LIBS); do test -f $$lib || { echo "mutant equivalence: no library $$lib"; exit 1; }; done
	@rm -rf $(MUTANT_DIR); mkdir -p $(MUTANT_DIR)
	@set -f; failed=0; \
	libs=$$(printf "'%s', " $(MUTANT_LIBS) | sed 's/, $$//'); \
	for entry in $(MUTANT_CASES); do \
	  IFS=: read -r name top expected point <<< "$$entry"; \
	  dir=$(MUTANT_DIR)/$$name; mkdir -p $$dir/in; \
	  start=$$(date +%s); \
	  case $$top in \
	    sra_issue) wrapper=""; sources="rtl/sra_issue.sv"; registers="";; \
	    parse_probe) wrapper=tests/cases/parse_probe.sv; sources="rtl/sra_parse.sv rtl/sra_clock_gate.sv"; \
	      registers="unset_registers: coupled";; \
	    *) wrapper=""; sources=""; registers="";; \
	  esac; \
	  if ! cp -r build/stepping-c/rtl $$dir/ || \
	     ! patch -d $$dir -p1 --batch --fuzz 0 -s < tests/cases/mutant_$$name.patch > $$dir/patch.log 2>&1; then \
	    verdict="patch failed"; \
	  elif ! timeout $(MUTANT_TIMEOUT) gatesyn ref --top $$top $(addprefix --lib ,$(MUTANT_LIBS)) \
	      --findings $$dir/in/findings.txt -o $$dir/in/ref.v $$wrapper $$(printf 'build/stepping-c/%s ' $$sources) \
	      > $$dir/ref.log 2>&1 < /dev/null; then \
	    verdict="reference failed, see $$dir/ref.log"; \
	  elif ! timeout $(MUTANT_TIMEOUT) gatesyn --top $$top $(addprefix --lib ,$(MUTANT_LIBS)) --threads 4 \
	      --same-polarity --stages $$dir/in/stages -o $$dir/in/net.v $$wrapper $$(printf "$$dir/%s " $$sources) \
	      > $$dir/synth.log 2>&1 < /dev/null; then \
	    verdict="synthesis failed, see $$dir/synth.log"; \
	  else \
	    { echo "input_paths:"; \
	      echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	      echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	      echo "verilog_design1_top: '$$top'"; \
	      echo "verilog_design2_top: '$$top'"; \
	      echo "liberty_files: [$$libs]"; \
	      echo "coarse_cells: true"; \
	      echo "golden_x: free"; \
	      echo "hints: ['in/stages']"; \
	      echo "threads: 4"; \
	      echo "budget_wall_s: 900"; \
	      echo "report_json: report.json"; \
	      echo "log_file: eqcheck.log"; \
	      echo "mode: reset"; \
	      echo "reset: {rst_n: 0}"; \
	      echo "reset_cycles: 2"; \
	      test -z "$$registers" || echo "$$registers"; \
	      echo "clock: ['clk']"; } > $$dir/job.yaml; \
	    (cd $$dir && timeout $(MUTANT_TIMEOUT) eqcheck --config job.yaml > run.log 2>&1 < /dev/null); status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "Verdict: EQUIVALENT " $$dir/run.log; then \
	      verdict=EQUIVALENT; \
	    elif [ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT " $$dir/run.log; then \
	      verdict="NOT-EQUIVALENT at $$(sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' $$dir/run.log | head -n 1)"; \
	    elif [ $$status -eq 124 ]; then \
	      verdict="no verdict, eqcheck stopped after $(MUTANT_TIMEOUT) s"; \
	    else \
	      verdict="no verdict, eqcheck exit $$status: $$(grep -h -m 1 -e 'Verdict' -e 'rror' $$dir/run.log || tail -n 1 $$dir/run.log)"; \
	    fi; \
	  fi; \
	  required="$$expected$${point:+ at $$point}"; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ "$$verdict" = "$$required" ]; then \
	    echo "mutant $$name ($$top): $$verdict, as required ($$seconds s)"; \
	  else \
	    echo "mutant $$name ($$top): FAIL, $$verdict where $$required is required ($$seconds s)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
