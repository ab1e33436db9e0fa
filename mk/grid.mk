WORKLOAD = $(FLOW_BUILD)/workload

.PHONY: ir-workload

$(WORKLOAD)/placed.v: $(FLOW_BUILD)/4_place.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@STAGE_DB=$< NETLIST_OUT=$@ $(PNR) $(PNR_FLAGS) scripts/write_netlist.tcl > $(WORKLOAD)/write_netlist.log 2>&1 \
	    || { cat $(WORKLOAD)/write_netlist.log; exit 1; }

# the testbench's workload run on the placed netlist, dumped for power
$(WORKLOAD)/workload.vcd: $(WORKLOAD)/placed.v scripts/workload_vcd.py design.json $(SRAM_MODELS) $(wildcard tb/*)
	$(PYTHON) scripts/workload_vcd.py --netlist $< --kit-models $(PLATFORM_DIR)/verilog/stdcell \
	    --models $(SRAM_MODELS) --out $(WORKLOAD) --sim "$(SIM_RUN)"

# static drop at the typical corner and the workload's power, fed at the M7 pins alone
ir-workload: $(WORKLOAD)/workload.vcd flow/ir.tcl
	@$(PNR_ENV) LIBS="$(TT_LIBS)" VCD=$< VCD_SCOPE=isu_tb/dut $(PNR) $(PNR_FLAGS) flow/ir.tcl \
	    > $(FLOW_BUILD)/ir_workload.log 2>&1 || { tail -20 $(FLOW_BUILD)/ir_workload.log; exit 1; }
	@grep -E '^Total |Annotated|Supply voltage|Worstcase IR drop|Percentage drop' $(FLOW_BUILD)/reports/ir_workload.txt
