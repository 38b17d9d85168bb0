POPPY_NETLIST := poppy sim -nospecify

.PHONY: check-scan-flush check-reset-x check-clock-tree-cts

# shift through every traced chain on the gate-level netlist
check-scan-flush: check-scan-trace $(CELL_MODEL_DIR)/cells.f
	@$(POPPY_NETLIST) +incdir+$(SCAN_DIR) -f $(CELL_MODEL_DIR)/cells.f $(SCAN_NETLIST) checks/scan_flush_tb.sv \
		--top scan_flush_tb > $(SCAN_DIR)/flush.log 2>&1; status=$$?; \
		grep "^scan flush" $(SCAN_DIR)/flush.log || tail -20 $(SCAN_DIR)/flush.log; \
		[ $$status -eq 0 ] && grep -q "^scan flush: PASS" $(SCAN_DIR)/flush.log

# four states from all X, each reset alone, on every netlist
check-reset-x: $(CELL_MODEL_DIR)/cells.f
	@mkdir -p $(RESET_DIR)
	@status=0; for netlist in $(RESET_NETLISTS); do \
		if [ ! -f $$netlist ]; then echo "reset X: FAIL, no netlist $$netlist"; status=1; continue; fi; \
		for order in $(RESET_ORDERS); do \
			log=$(RESET_DIR)/$$(echo $$netlist | tr / _)_$$order.log; \
			echo "reset X: $$netlist, $$order reset first"; \
			$(POPPY_NETLIST) -f $(CELL_MODEL_DIR)/cells.f $$netlist checks/reset_x_tb.sv --top reset_x_tb +order=$$order \
				> $$log 2>&1 || status=1; \
			grep "^reset X" $$log || tail -20 $$log; \
			grep -q "^reset X: PASS" $$log || status=1; \
		done; \
	done; exit $$status

# laypnr's clock tree database, which openroad can't read, with wires estimated from placement
check-clock-tree-cts:
	@mkdir -p $(CHECK_DIR)/clock_tree
	@status=0; for corner in $(CLOCK_CORNERS); do \
		log=$(CHECK_DIR)/clock_tree/cts_$$corner.log; \
		$(CLOCK_ENV) CLOCK_DESIGN=$(CLOCK_CTS_DB) CLOCK_PARASITICS=estimate CLOCK_CORNER=$$corner \
			laypnr -exit checks/clock_tree.tcl > $$log 2>&1 || status=1; \
		grep "^clock tree:" $$log || { grep -v STA-1212 $$log | tail -3; status=1; }; \
		grep -q "^clock tree: $$corner " $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock tree: FAIL, logs in $(CHECK_DIR)/clock_tree"; fi; exit $$status
