CHECK_BUILD = build/checks
CHECK_STAGE ?= 4_place
SRAM_MODELS = models/fakeram_32x46.v models/fakeregfile_32x46.v

PIN_TABLE = doc/pin_order.csv
# ECO_REPORT names the spares that an ECO has taken, one instance a line
FLOORPLAN_CHECK = --floorplan $(FLOW_BUILD)/1_floorplan.def --settings $(FLOW_SETTINGS) $(RELEASE_SETTINGS) --flow flow \
    --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) $(SRAM_LEFS) --pin-table $(PIN_TABLE) \
    $(if $(ECO_REPORT),--eco-report $(ECO_REPORT))
SCAN_NETLIST = $(CHECK_BUILD)/scan/isu_$(CHECK_STAGE).v
# chains are stitched after global placement and stitched again in the tree's order
SCAN_CHAINS = $(FLOW_BUILD)/$(if $(filter 3_% 4_%,$(CHECK_STAGE)),scan_chains_place.txt,scan_chains.txt)
SCAN_CHECK = --kit-models $(PLATFORM_DIR)/verilog/stdcell --models $(SRAM_MODELS) --sim "$(SIM_RUN)"
XPROP_FILES = $(RTL_FILES) $(wildcard models/*.v)

.PHONY: checks check-floorplan check-scan check-xprop test-check-floorplan test-check-scan test-check-xprop \
    scan-netlist pin-order

checks: check-floorplan check-scan check-xprop test-check-floorplan test-check-scan test-check-xprop

check-floorplan: place setup
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/$(CHECK_STAGE).def $(FLOORPLAN_CHECK)

# a copy with a pin on the north edge, a chain a flop short and SLVT logic fails on those and the pin table,
# a copy with two signal pins swapped fails on the pin table alone, and copies with a spare removed, moved
# into a halo, taken without an ECO report or stitched into a chain fail on the spares
test-check-floorplan: place setup
	$(PYTHON) tests/check_floorplan_bad.py --def $(FLOW_BUILD)/$(CHECK_STAGE).def \
	    --out $(CHECK_BUILD)/floorplan_bad $(FLOORPLAN_CHECK)

# written from the final layout and committed, so that a moved pin shows in review
pin-order: final
	$(PYTHON) scripts/pin_order.py --def $(FLOW_BUILD)/final/isu.def --out $(PIN_TABLE)

# written on every run, so it never lags the stage it comes from
scan-netlist: place
	@mkdir -p $(dir $(SCAN_NETLIST))
	@STAGE_DB=$(FLOW_BUILD)/$(CHECK_STAGE).odb NETLIST_OUT=$(SCAN_NETLIST) $(PNR) $(PNR_FLAGS) \
	    scripts/write_netlist.tcl > $(CHECK_BUILD)/scan/write_netlist.log 2>&1 \
	    || { cat $(CHECK_BUILD)/scan/write_netlist.log; exit 1; }

check-scan: scan-netlist
	$(PYTHON) scripts/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	    --out $(CHECK_BUILD)/scan $(SCAN_CHECK)

# swapped SI pins, a reordered chain file and a wrong inversion must each fail
test-check-scan: scan-netlist
	$(PYTHON) tests/scan_shift_bad.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	    --out $(CHECK_BUILD)/scan_bad $(SCAN_CHECK)

check-xprop:
	$(PYTHON) scripts/xprop.py --files $(XPROP_FILES) --out $(CHECK_BUILD)/xprop --sim "$(SIM_RUN)"

test-check-xprop:
	$(PYTHON) tests/xprop_bad.py --files $(XPROP_FILES) --out $(CHECK_BUILD)/xprop_bad --sim "$(SIM_RUN)"
