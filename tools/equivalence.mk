EQUIV_NETLIST ?= $(SYNTH_DIR)/tomato_sra.v
EQCHECK_STAGES ?= $(SYNTH_DIR)/stages
EQCHECK_SCAN ?= $(if $(filter $(SYNTH_DIR)/%,$(EQUIV_NETLIST)),0,1)
EQCHECK_GOLDEN_X ?= free
# EQUIV_GOLDEN names a netlist that takes the reference's place (a metal-only change against its new netlist)
EQUIV_GOLDEN ?=
EQCHECK_DIR = $(realpath build)/eqcheck/$(subst /,_,$(patsubst build/%,%,$(basename $(EQUIV_NETLIST))))

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top tomato_sra $(addprefix --lib ,$(SYNTH_LIBS)) \
		$(if $(SYNTH_RANGES),-G RANGES=$(SYNTH_RANGES)) $(if $(filter 1,$(EQCHECK_SCAN)),--remove-port scan_out) \
		--findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(SYNTH_FILES) > $(EQCHECK_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	EQCHECK_GOLDEN_NETLIST=$(EQUIV_GOLDEN) tclsh tools/eqcheck_job.tcl $(EQCHECK_DIR) $(EQUIV_NETLIST) $(EQCHECK_STAGES) $(EQCHECK_SCAN) $(EQCHECK_GOLDEN_X) $(SYNTH_LIBS)
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -h "Verdict" run.log; exit $$status
