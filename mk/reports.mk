SIGNOFF_OUT ?= build/signoff/isu
REPORTS ?= build/reports
REPORT_THREADS ?= 4
REPORT_PATHS ?= 10

# one timing session for each mode and corner that the sign-off timed
REPORT_CASES = $(patsubst $(SIGNOFF_OUT)/timing/%/sta.tcl,%,$(wildcard $(SIGNOFF_OUT)/timing/*/*/sta.tcl))
REPORT_TIMING = $(REPORT_CASES:%=$(REPORTS)/timing/%/summary.tsv)

.PHONY: reports floorplan-picture

reports: $(REPORT_TIMING) scripts/signoff_reports.py scripts/layout_picture.py
	@test -n "$(REPORT_CASES)" || { echo "reports: no timing sessions under $(SIGNOFF_OUT)/timing"; exit 1; }
	$(PYTHON) scripts/signoff_reports.py --signoff $(SIGNOFF_OUT) --timing $(REPORTS)/timing --out $(REPORTS) \
	    --lef $(CELL_LEFS) $(SRAM_LEFS)
	@cat $(REPORTS)/excerpt.txt

# the sign-off's netlist and parasitics, timed again for paths, port groups and clock latency
$(REPORTS)/timing/%/summary.tsv: $(SIGNOFF_OUT)/timing/%/sta.tcl scripts/signoff_timing.tcl
	@mkdir -p $(@D)
	@$(PYTHON) scripts/signoff_reports.py --signoff $(SIGNOFF_OUT) --check-inputs
	@echo "timing: $*"
	@cd $(@D) && TIMING_SETUP=$(abspath $<) TIMING_SIGNOFF=$(abspath $(SIGNOFF_OUT)) TIMING_OUT=. TIMING_PATHS=$(REPORT_PATHS) \
	    $(OPENROAD) -no_splash -no_init -threads $(REPORT_THREADS) -exit $(abspath scripts/signoff_timing.tcl) > sta.log 2>&1 \
	    || { tail -20 sta.log; rm -f summary.tsv; exit 1; }

floorplan-picture: $(REPORTS)/floorplan.png

$(REPORTS)/floorplan.png: $(FLOW_BUILD)/4_place.odb scripts/floorplan_picture.py scripts/layout_picture.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/floorplan_picture.py --def $(FLOW_BUILD)/4_place.def --lef $(CELL_LEFS) $(SRAM_LEFS) --out $@

# the committed timing views against the sign-off's port delays and drivers: setup from the SS view,
# hold from the FF view
VIEW_CHECK = $(REPORTS)/views
# the committed views to check: views/ for the current release, views/error_mask for release 1.3
VIEWS_DIR ?= views
VIEW_SESSIONS = $(REPORTS)/timing/func/SS/summary.tsv $(REPORTS)/timing/func/FF/summary.tsv

# the corner's cells stand for the sign-off's port drivers
define view_timing
	@FLOW_SETTINGS=$(FLOW_SETTINGS) VIEW_OUT=$(VIEW_CHECK) VIEW_CORNER=$(1) VIEW_LIB=$(VIEWS_DIR)/isu_$(1).lib VIEW_CELL_LIBS="$(2)" \
	    $(PNR) $(PNR_FLAGS) flow/view_timing.tcl > $(VIEW_CHECK)/$(1).log 2>&1 || { tail -20 $(VIEW_CHECK)/$(1).log; exit 1; }
endef

.PHONY: view-check
view-check: $(REPORTS)/ports.txt $(VIEW_SESSIONS) $(VIEWS_DIR)/isu_SS.lib $(VIEWS_DIR)/isu_FF.lib scripts/view_budgets.py flow/view_timing.tcl
	@$(PYTHON) scripts/view_budgets.py prepare --signoff $(SIGNOFF_OUT) --timing $(REPORTS)/timing --lib $(VIEWS_DIR)/isu_SS.lib \
	    --out $(VIEW_CHECK)
	$(call view_timing,SS,$(STD_LIBS))
	$(call view_timing,FF,$(FAST_LIBS))
	@$(PYTHON) scripts/view_budgets.py table --signoff $(SIGNOFF_OUT) --ports $(REPORTS)/ports.txt --out $(VIEW_CHECK)

# workload power at SS beside the sign-off's typical figure
.PHONY: power-ss
power-ss: $(REPORTS)/power_SS.txt

$(REPORTS)/power_SS.txt: $(SIGNOFF_OUT)/report.json scripts/signoff_power.tcl
	@mkdir -p $(@D)
	@POWER_SIGNOFF=$(SIGNOFF_OUT) POWER_OUT=$@ $(OPENROAD) -no_splash -no_init -threads $(REPORT_THREADS) -exit scripts/signoff_power.tcl \
	    > $(REPORTS)/power_SS.log 2>&1 || { tail -20 $(REPORTS)/power_SS.log; rm -f $@; exit 1; }
	@grep -E '^(Group|Total|Sequential|Combinational|Clock|Macro)' $@
