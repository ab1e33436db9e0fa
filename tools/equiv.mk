# the synthesized netlist against the RTL; the checker refuses linked paths and inputs in its own folder
comma = ,
EQUIV_DIR = $(realpath $(FLOW_BUILD))/equiv
EQUIV_LIBS = $(foreach lib,$(STD_LIBS) $(SRAM_LIBS),$(realpath $(lib)))

.PHONY: synth-equiv
synth-equiv: synth
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(SYNTH) ref --top isu $(addprefix --lib ,$(EQUIV_LIBS)) -o $(EQUIV_DIR)/in/ref.v \
	    --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@cp $(NETLIST) $(EQUIV_DIR)/in/net.v && cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'isu'"; \
	   echo "verilog_design2_top: 'isu'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk_core']"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: 4"; \
	   echo "budget_wall_s: 3600"; \
	   echo "report_json: report.json"; } > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: $(EQUIV_DIR)"
	@cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; status=$$?; grep -E 'Verdict' equiv.log || tail -20 equiv.log; exit $$status
