EQ_BUILD = build/eq
EQ_PLACED = $(EQ_BUILD)/place
EQ_BAD = $(EQ_BUILD)/bad
EQ_STAGE = 4_place

EQ_TOP = isu
EQ_RTL = $(RTL_FILES)
EQ_LIBS = $(STD_LIBS) $(SRAM_LIBS)
EQ_CLOCKS = clk_core
EQ_CONSTANTS = scan_en=0
EQ_DROPPED_PORTS = scan_out
EQ_PHYSICAL_CELLS = TAPCELL_ASAP7_75t_L
EQ_HINTS = $(FLOW_BUILD)/synth/stages
EQ_THREADS = 4
EQ_WALL_S = 600

.PHONY: equivalence test-equivalence equivalence-inputs

# netlist, reference and hints
# scan_out is tied to 0 in the RTL and carries the chains in the layout, so both sides leave it out.
# The taps are removed because the checker has no model of them and would otherwise drop them unasked.
equivalence-inputs: place setup
	@rm -rf $(EQ_PLACED)/in && mkdir -p $(EQ_PLACED)/in
	@STAGE_DB=$(FLOW_BUILD)/$(EQ_STAGE).odb NETLIST_OUT=$(EQ_BUILD)/isu_$(EQ_STAGE).v $(PNR) $(PNR_FLAGS) \
	    scripts/write_netlist.tcl > $(EQ_BUILD)/write_netlist.log 2>&1 || { cat $(EQ_BUILD)/write_netlist.log; exit 1; }
	@$(PYTHON) scripts/eq_netlist.py --top $(EQ_TOP) $(addprefix --port ,$(EQ_DROPPED_PORTS)) \
	    $(addprefix --cell ,$(EQ_PHYSICAL_CELLS)) $(EQ_BUILD)/isu_$(EQ_STAGE).v $(EQ_PLACED)/in/net.v
	@$(call eq_reference,$(EQ_PLACED))
	@cp -r $(EQ_HINTS) $(EQ_PLACED)/in/stages

equivalence: equivalence-inputs
	@$(call eq_job,$(EQ_PLACED))
	@echo "equivalence: $(EQ_PLACED)"
	@$(call eq_run,$(EQ_PLACED))

# a copy with the inputs of one gate swapped must fail
test-equivalence: equivalence-inputs
	@rm -rf $(EQ_BAD) && mkdir -p $(EQ_BAD)/in
	@$(PYTHON) tests/eq_bad_netlist.py $(EQ_PLACED)/in/net.v $(EQ_BAD)/in/net.v
	@cp $(EQ_PLACED)/in/ref.v $(EQ_PLACED)/in/ref.v.boxes $(EQ_BAD)/in/ && cp -r $(EQ_HINTS) $(EQ_BAD)/in/stages
	@$(call eq_job,$(EQ_BAD))
	@echo "equivalence, bad netlist: $(EQ_BAD)"
	@$(call eq_run_expect_difference,$(EQ_BAD))

# an ECO's final netlist against its patched RTL, a proof with the release's synthesis as hints
EQ_ECO = $(EQ_BUILD)/eco_$(ECO)
# the routed layout also holds filler, which has no function
EQ_FILL_CELLS = FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
.PHONY: eco-equivalence
eco-equivalence:
	@$(MAKE) --no-print-directory metal-eco eco-source
	@rm -rf $(EQ_ECO)/in && mkdir -p $(EQ_ECO)/in
	@STAGE_DB=$(ECO_BUILD)/final/isu.odb NETLIST_OUT=$(EQ_ECO)/isu_eco.v $(PNR) $(PNR_FLAGS) \
	    scripts/write_netlist.tcl > $(EQ_ECO)/write_netlist.log 2>&1 || { cat $(EQ_ECO)/write_netlist.log; exit 1; }
	@$(PYTHON) scripts/eq_netlist.py --top $(EQ_TOP) $(addprefix --port ,$(EQ_DROPPED_PORTS)) \
	    $(addprefix --cell ,$(EQ_PHYSICAL_CELLS) $(EQ_FILL_CELLS)) \
	    $$(awk '/^spare_/ {spare = $$1} /^# / && $$3 == "flop" {print "--rename", spare "=" $$2 "$$_SDFFE_PP0P_"}' \
	        $(ECO_BUILD)/reports/eco_spares.txt) $(EQ_ECO)/isu_eco.v $(EQ_ECO)/in/net.v
	@$(MAKE) --no-print-directory eq-eco-reference EQ_RTL="$(ECO_RTL_FILES)"
	@cp -r $(EQ_HINTS) $(EQ_ECO)/in/stages
	@$(call eq_job,$(EQ_ECO))
	@echo "equivalence: $(EQ_ECO)"
	@$(call eq_run,$(EQ_ECO))

.PHONY: eq-eco-reference
eq-eco-reference:
	@$(call eq_reference,$(EQ_ECO))
