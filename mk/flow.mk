PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
KIT_DIR = build/kit

# Release 1.5, the default, is built from the RTL, on release 1.2's floorplan with its spare islands
# free, and closes at the 900 MHz grade (clk_core at 1111 ps); the same layout serves both levels,
# isu at 800 MHz and isu_900.
# Earlier releases are rebuilt each in a folder of its own, from sources derived from the committed
# ones by reversing later changes' patches: RELEASE=1.4 from the sources before release 1.5's rename
# cut (SOURCE_1.4) with the same flow, and 1.0 to 1.2 from those before the error mask as well
# (BASE_SOURCE). RELEASE=1.2 is 1.2's layout at 900 MHz with spare islands and the rebalanced tree,
# 1.1 at 900 MHz and 1.0 at 800 MHz, both without spares and with the tree as the builder leaves it.
# RELEASE=1.3 is release 1.2's layout with the metal-only ECO eco/error_mask.
RELEASE ?= 1.5
RELEASE_GRADE_1.0 = 800
RELEASE_GRADE_1.1 = 900
RELEASE_GRADE_1.2 = 900
RELEASE_GRADE_1.3 = 900
RELEASE_GRADE_1.4 = 900
RELEASE_GRADE_1.5 = 900
RELEASE_ECO_1.3 = error_mask
RELEASE_ECO = $(RELEASE_ECO_$(RELEASE))
GRADE = $(RELEASE_GRADE_$(RELEASE))
ifeq ($(GRADE),)
$(error RELEASE is 1.0, 1.1, 1.2, 1.3, 1.4 or 1.5)
endif
GRADE_PERIOD_PS_800 = 1250
GRADE_PERIOD_PS_900 = 1111
CLOCK_PERIOD_PS = $(GRADE_PERIOD_PS_$(GRADE))
# an earlier release's settings, laid over flow/settings.tcl; 1.3's layout is 1.2's
RELEASE_BASE_1.3 = 1.2
RELEASE_SETTINGS = $(wildcard flow/release_$(or $(RELEASE_BASE_$(RELEASE)),$(RELEASE)).tcl)

# the sources of release 1.4: rtl/ and tb/ without release 1.5's change of the rename cut
SOURCE_1.4_PATCHES = releases/1.5/rtl.patch releases/1.5/bench.patch
SOURCE_1.4 = build/src_1.4
SUMS_1.4 = releases/1.5/base_1.4.md5
SOURCE_1.4_RTL_FILES = $(patsubst %,$(SOURCE_1.4)/%,$(sort $(wildcard rtl/*.sv)))
ifeq ($(RELEASE),1.4)
RTL_FILES ?= $(SOURCE_1.4_RTL_FILES)
endif

# the sources of releases 1.0 to 1.2, which 1.3's ECO patches: release 1.4's without the error mask
BASE_PATCHES = eco/error_mask/rtl.patch eco/error_mask/bench.patch $(SOURCE_1.4_PATCHES)
BASE_SOURCE = build/src_1.2
BASE_SUMS = eco/error_mask/base_1.2.md5
BASE_RTL_FILES = $(patsubst %,$(BASE_SOURCE)/%,$(sort $(wildcard rtl/*.sv)))
ifneq ($(filter 1.0 1.1 1.2 1.3,$(RELEASE)),)
RTL_FILES ?= $(BASE_RTL_FILES)
endif
ifneq ($(filter 1.0 1.1 1.2 1.4,$(RELEASE)),)
FLOW_BUILD ?= build/flow_$(RELEASE)
endif
# 1.3 is 1.2's layout with the ECO
ifeq ($(RELEASE),1.3)
FLOW_BUILD ?= build/flow_1.2
endif

FLOW_BUILD ?= build/flow
FLOW_SETTINGS ?= flow/settings.tcl
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

TECH_LEF ?= $(KIT_DIR)/asap7_tech_m7.lef
RC_FILE ?= $(KIT_DIR)/setRC.tcl
SRAM_LIBS ?= $(KIT_DIR)/fakeram_32x46.lib $(KIT_DIR)/fakeregfile_32x46.lib
SRAM_LEFS ?= $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
CELL_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# slow corner only; LVT first, so flops and clock buffers take it
VT_FLAVOURS = LVT SLVT RVT
STD_LIBS = $(foreach vt,$(VT_FLAVOURS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# typical corner, for power and drop estimates
TT_LIBS = $(foreach vt,$(VT_FLAVOURS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

# fast corner, for hold from the clock tree on
FAST_LIBS = $(foreach vt,$(VT_FLAVOURS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)

NETLIST = $(FLOW_BUILD)/synth/isu.v
FINAL = $(FLOW_BUILD)/final
FINAL_STAGE ?= 8_eco
KIT_GDS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_TECH = $(KIT_DIR)/asap7_m7.lyt
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
VIEWER = openroad

SYNTH_ENV = CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) SYNTH_OUT=$(FLOW_BUILD)/synth SYNTH_TOP=isu SYNTH_THREADS=$(SYNTH_THREADS) \
    SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC="$(FUNC_SDC)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" \
    SYNTH_LIBS="$(STD_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS)"

PNR_ENV = CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) FLOW_BUILD=$(FLOW_BUILD) FLOW_SETTINGS=$(FLOW_SETTINGS) NETLIST=$(NETLIST) \
    RELEASE_SETTINGS=$(RELEASE_SETTINGS) \
    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(SRAM_LEFS)" \
    LIBS="$(STD_LIBS)" MACRO_LIBS="$(SRAM_LIBS)" RC_FILE=$(RC_FILE) SDC_FILES="$(FUNC_SDC)"

CORNER_ENV = $(PNR_ENV) FAST_LIBS="$(FAST_LIBS)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
CLOCK_STAGE ?= $(FINAL_STAGE)

VIEWS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(SRAM_LIBS) $(RC_FILE)
COMMON = $(FLOW_SETTINGS) $(RELEASE_SETTINGS) flow/setup.tcl $(VIEWS) $(FUNC_SDC) constraints/environment.sdc

# content stamps: a stage is redone when what it reads changes, not when its date does
stamp = $(FLOW_BUILD)/stamps/$(1).md5
define content_stamp
$(call stamp,$(1)): $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) $(FUNC_SDC) constraints/environment.sdc $(SYNTH_SCRIPT) $(STD_LIBS) $(SRAM_LIBS) $(TECH_LEF),$(SYNTH_VERSION) $(SYNTH_ENV)))
$(eval $(call content_stamp,floorplan,$(NETLIST) $(COMMON) flow/floorplan.tcl flow/scan_swap.tcl,$(PNR_VERSION) $(PNR_ENV)))
$(eval $(call content_stamp,pdn,$(FLOW_BUILD)/1_floorplan.odb $(COMMON) flow/pdn.tcl,$(PNR_VERSION) $(PNR_ENV)))
$(eval $(call content_stamp,global_place,$(FLOW_BUILD)/2_pdn.odb $(COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl,$(PNR_VERSION) $(PNR_ENV)))
$(eval $(call content_stamp,place,$(FLOW_BUILD)/3_global_place.odb $(COMMON) flow/place.tcl flow/scan_tree.tcl,$(PNR_VERSION) $(PNR_ENV)))
$(eval $(call content_stamp,cts,$(FLOW_BUILD)/4_place.odb $(COMMON) $(FAST_LIBS) $(sort $(wildcard flow/cts*.tcl)) flow/sram_clock.tcl flow/scan_reorder.tcl,$(PNR_VERSION) $(CORNER_ENV)))
$(eval $(call content_stamp,global_route,$(FLOW_BUILD)/5_cts.odb $(COMMON) $(FAST_LIBS) flow/global_route.tcl,$(PNR_VERSION) $(CORNER_ENV)))
$(eval $(call content_stamp,route,$(FLOW_BUILD)/6_global_route.odb $(COMMON) $(FAST_LIBS) flow/route.tcl,$(PNR_VERSION) $(CORNER_ENV)))
$(eval $(call content_stamp,eco,$(FLOW_BUILD)/7_route.odb $(COMMON) $(FAST_LIBS) flow/eco.tcl,$(PNR_VERSION) $(CORNER_ENV)))
$(eval $(call content_stamp,final,$(FLOW_BUILD)/$(FINAL_STAGE).odb $(COMMON) $(FAST_LIBS) flow/final.tcl,$(PNR_VERSION) $(CORNER_ENV) $(FINAL_STAGE)))

# release 1.4 is built from SOURCE_1.4 and releases 1.0 to 1.2 from BASE_SOURCE, each checked against
# the sums of its release's commit
.PHONY: source-1.4 base-source check-base-source test-base-source release-patches
source-1.4: $(SOURCE_1.4)/sums.ok
$(SOURCE_1.4)/sums.ok $(SOURCE_1.4_RTL_FILES) &: $(sort $(wildcard rtl/* tb/* models/*)) $(SOURCE_1.4_PATCHES) $(SUMS_1.4) scripts/base_source.py
	@$(PYTHON) scripts/base_source.py derive --patches $(SOURCE_1.4_PATCHES) --sums $(SUMS_1.4) --release 1.4 --out $(SOURCE_1.4)
	@touch $(SOURCE_1.4)/sums.ok

base-source: $(BASE_SOURCE)/sums.ok
$(BASE_SOURCE)/sums.ok $(BASE_RTL_FILES) &: $(sort $(wildcard rtl/* tb/* models/*)) $(BASE_PATCHES) $(BASE_SUMS) scripts/base_source.py
	@$(PYTHON) scripts/base_source.py derive --patches $(BASE_PATCHES) --sums $(BASE_SUMS) --release 1.2 --out $(BASE_SOURCE)
	@touch $(BASE_SOURCE)/sums.ok

check-base-source: source-1.4 base-source
	@$(PYTHON) scripts/base_source.py check --sums $(SUMS_1.4) --release 1.4 --dir $(SOURCE_1.4)
	@$(PYTHON) scripts/base_source.py check --sums $(BASE_SUMS) --release 1.2 --dir $(BASE_SOURCE)

# a copy with one line of the RTL changed, and one without a bench file, must fail
test-base-source: source-1.4 base-source
	@$(PYTHON) tests/base_source_bad.py --sums $(SUMS_1.4) --release 1.4 --source $(SOURCE_1.4) --out build/checks/source_1.4_bad
	@$(PYTHON) tests/base_source_bad.py --sums $(BASE_SUMS) --release 1.2 --source $(BASE_SOURCE) --out build/checks/base_source_bad

# release 1.5's patches, written from the committed rtl/ and tb/ against release 1.4's commit
RELEASE_1.4_COMMIT = 6404580
release-patches:
	@mkdir -p releases/1.5
	@$(PYTHON) scripts/base_source.py diff --commit $(RELEASE_1.4_COMMIT) --folder rtl --out releases/1.5/rtl.patch
	@$(PYTHON) scripts/base_source.py diff --commit $(RELEASE_1.4_COMMIT) --folder tb --out releases/1.5/bench.patch

.PHONY: synth die-size floorplan pdn global-place place cts global-route route eco final signoff clock-report early-def ci-flow ir-estimate

synth: $(NETLIST)
$(NETLIST): $(call stamp,synth)
	@mkdir -p $(@D)
	@echo "synthesis: $(FLOW_BUILD)/synth"
	@$(SYNTH_ENV) $(SYNTH) $(SYNTH_SCRIPT) > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1; }
	@cat $(FLOW_BUILD)/synth/summary.txt

# run once, then commit the settings: the die stays frozen after that
die-size: $(NETLIST)
	@$(PNR_ENV) $(PNR) $(PNR_FLAGS) flow/size_die.tcl

floorplan: $(FLOW_BUILD)/1_floorplan.odb
$(FLOW_BUILD)/1_floorplan.odb: $(call stamp,floorplan)
	@echo "router: 1_floorplan"
	@$(PNR_ENV) $(PNR) $(PNR_FLAGS) flow/floorplan.tcl > $(FLOW_BUILD)/1_floorplan.log 2>&1 || { tail -30 $(FLOW_BUILD)/1_floorplan.log; exit 1; }

pdn: $(FLOW_BUILD)/2_pdn.odb
$(FLOW_BUILD)/2_pdn.odb: $(call stamp,pdn)
	@echo "router: 2_pdn"
	@$(PNR_ENV) $(PNR) $(PNR_FLAGS) flow/pdn.tcl > $(FLOW_BUILD)/2_pdn.log 2>&1 || { tail -30 $(FLOW_BUILD)/2_pdn.log; exit 1; }

global-place: $(FLOW_BUILD)/3_global_place.odb
$(FLOW_BUILD)/3_global_place.odb: $(call stamp,global_place)
	@echo "router: 3_global_place"
	@$(PNR_ENV) $(PNR) $(PNR_FLAGS) flow/global_place.tcl > $(FLOW_BUILD)/3_global_place.log 2>&1 || { tail -30 $(FLOW_BUILD)/3_global_place.log; exit 1; }

place: $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/reports/4_place.png
$(FLOW_BUILD)/4_place.odb: $(call stamp,place)
	@echo "router: 4_place"
	@$(PNR_ENV) $(PNR) $(PNR_FLAGS) flow/place.tcl > $(FLOW_BUILD)/4_place.log 2>&1 || { tail -30 $(FLOW_BUILD)/4_place.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/place_slack.txt

# the router draws no pictures
$(FLOW_BUILD)/reports/4_place.png: $(FLOW_BUILD)/4_place.odb flow/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen $(PNR_ENV) $(VIEWER) -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }

cts: $(FLOW_BUILD)/5_cts.odb
$(FLOW_BUILD)/5_cts.odb: $(call stamp,cts)
	@echo "router: 5_cts"
	@$(CORNER_ENV) $(PNR) $(PNR_FLAGS) flow/cts.tcl > $(FLOW_BUILD)/5_cts.log 2>&1 || { tail -30 $(FLOW_BUILD)/5_cts.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/cts_slack.txt

global-route: $(FLOW_BUILD)/6_global_route.odb
$(FLOW_BUILD)/6_global_route.odb: $(call stamp,global_route)
	@echo "router: 6_global_route"
	@$(CORNER_ENV) $(PNR) $(PNR_FLAGS) flow/global_route.tcl > $(FLOW_BUILD)/6_global_route.log 2>&1 || { tail -30 $(FLOW_BUILD)/6_global_route.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/groute_slack.txt

route: $(FLOW_BUILD)/7_route.odb
$(FLOW_BUILD)/7_route.odb: $(call stamp,route)
	@echo "router: 7_route"
	@$(CORNER_ENV) $(PNR) $(PNR_FLAGS) flow/route.tcl > $(FLOW_BUILD)/7_route.log 2>&1 || { tail -30 $(FLOW_BUILD)/7_route.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/route_slack.txt

# hold repair on the routed layout, which moves and reroutes only what it changed
eco: $(FLOW_BUILD)/8_eco.odb
$(FLOW_BUILD)/8_eco.odb: $(call stamp,eco)
	@echo "router: 8_eco"
	@$(CORNER_ENV) $(PNR) $(PNR_FLAGS) flow/eco.tcl > $(FLOW_BUILD)/8_eco.log 2>&1 || { tail -30 $(FLOW_BUILD)/8_eco.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/eco_slack.txt

final: $(FINAL)/isu.def $(FINAL)/isu.gds $(FLOW_BUILD)/reports/$(FINAL_STAGE).png
$(FINAL)/isu.def $(FINAL)/isu.odb &: $(call stamp,final)
	@echo "router: final from $(FINAL_STAGE)"
	@$(CORNER_ENV) FINAL_STAGE=$(FINAL_STAGE) $(PNR) $(PNR_FLAGS) flow/final.tcl > $(FLOW_BUILD)/final.log 2>&1 || { tail -30 $(FLOW_BUILD)/final.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/final_area.txt

# the kit's cells stay instances; the trimmed technology keeps M8 and M9 out
$(FINAL)/isu.gds: $(FINAL)/isu.def $(STREAM_TECH) flow/stream_gds.py $(KIT_GDS)
	@echo "stream: $@"
	@$(KLAYOUT) -zz -rd design=$(FINAL)/isu.def -rd tech=$(STREAM_TECH) -rd cells="$(KIT_GDS)" -rd out=$@ \
	    -r flow/stream_gds.py > $(FINAL)/stream.log 2>&1 || { tail -20 $(FINAL)/stream.log; rm -f $@; exit 1; }
	@tail -1 $(FINAL)/stream.log

$(FLOW_BUILD)/reports/$(FINAL_STAGE).png: $(FLOW_BUILD)/$(FINAL_STAGE).odb flow/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(FINAL_STAGE) $(PNR_ENV) $(VIEWER) -no_init -no_splash -exit flow/picture.tcl \
	    > $(FLOW_BUILD)/picture_final.log 2>&1 || { tail -20 $(FLOW_BUILD)/picture_final.log; exit 1; }

# metal-only ECO on the released layout: make metal-eco ECO=NAME takes eco/NAME.eco into build/eco_NAME,
# with the release's synthesis netlist beside it for the sign-off
ECO ?= $(if $(RELEASE_ECO),$(RELEASE_ECO),drill)
ECO_LIST = $(firstword $(wildcard eco/$(ECO)/changes.eco) eco/$(ECO).eco)
ECO_BUILD ?= build/eco_$(ECO)

# a change list names nets of one release's netlist, so an ECO that makes a release runs only on
# that release's base layout; on another netlist its net names would match unrelated nets
ECO_RELEASE_error_mask = 1.3
ECO_RELEASE_drill = 1.2
ECO_RELEASE = $(ECO_RELEASE_$(ECO))
.PHONY: eco-release-check
eco-release-check:
	@if [ -n "$(ECO_RELEASE)" ] && [ "$(ECO_RELEASE)" != "$(RELEASE)" ]; then \
	    echo "eco/$(ECO) names nets of the layout that RELEASE=$(ECO_RELEASE) starts from: run it with RELEASE=$(ECO_RELEASE), not $(RELEASE)"; \
	    exit 1; \
	fi
.PHONY: metal-eco
metal-eco: $(ECO_BUILD)/final/isu.gds

$(eval $(call content_stamp,eco_$(ECO),$(FINAL)/isu.def $(ECO_LIST) $(COMMON) $(FAST_LIBS) $(wildcard flow/metal_eco*.tcl) scripts/eco_hold_nets.py,$(PNR_VERSION) $(CORNER_ENV) $(ECO_BUILD)))
$(ECO_BUILD)/final/isu.def: $(call stamp,eco_$(ECO)) | eco-release-check $(ECO_BUILD)/synth/isu.v
	@mkdir -p $(ECO_BUILD)/final $(ECO_BUILD)/reports
	@date +%s > $(ECO_BUILD)/reports/eco_started
	@echo "router: metal-only ECO $(ECO_LIST) into $(ECO_BUILD)"
	@$(CORNER_ENV) ECO_START=$(FINAL)/isu.odb ECO_LIST=$(ECO_LIST) ECO_BUILD=$(ECO_BUILD) ECO_CHAINS=$(FLOW_BUILD)/scan_chains.txt \
	    $(PNR) $(PNR_FLAGS) flow/metal_eco.tcl \
	    > $(ECO_BUILD)/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/eco.log; exit 1; }
	@$(PYTHON) scripts/eco_hold_nets.py hold --patched $(ECO_BUILD)/eco_patched.def --changed $(ECO_BUILD)/eco_changed_nets.txt \
	    --tech-lef $(TECH_LEF) --out $(ECO_BUILD)/eco_held.def >> $(ECO_BUILD)/eco.log
	@$(CORNER_ENV) ECO_BUILD=$(ECO_BUILD) $(PNR) $(PNR_FLAGS) flow/metal_eco_route.tcl \
	    > $(ECO_BUILD)/eco_route.log 2>&1 || { tail -30 $(ECO_BUILD)/eco_route.log; exit 1; }
	@$(PYTHON) scripts/eco_hold_nets.py splice --patched $(ECO_BUILD)/eco_patched.def --routed $(ECO_BUILD)/eco_routed.def \
	    --changed $(ECO_BUILD)/eco_changed_nets.txt --out $(ECO_BUILD)/eco_spliced.def >> $(ECO_BUILD)/eco.log
	@$(CORNER_ENV) ECO_BUILD=$(ECO_BUILD) $(PNR) $(PNR_FLAGS) flow/metal_eco_final.tcl \
	    > $(ECO_BUILD)/eco_final.log 2>&1 || { tail -30 $(ECO_BUILD)/eco_final.log; exit 1; }
	@cp $(ECO_BUILD)/eco_spliced.def $(ECO_BUILD)/final/isu.def
	@{ grep -h "^eco:\|^hold:\|^splice:" $(ECO_BUILD)/eco.log $(ECO_BUILD)/eco_route.log; \
	    echo "stage time $$(( $$(date +%s) - $$(cat $(ECO_BUILD)/reports/eco_started) )) s"; } > $(ECO_BUILD)/reports/eco_summary.txt
	@cat $(ECO_BUILD)/reports/eco_summary.txt $(ECO_BUILD)/reports/eco_slack.txt

$(ECO_BUILD)/final/isu.gds: $(ECO_BUILD)/final/isu.def $(STREAM_TECH) flow/stream_gds.py $(KIT_GDS)
	@echo "stream: $@"
	@$(KLAYOUT) -zz -rd design=$(ECO_BUILD)/final/isu.def -rd tech=$(STREAM_TECH) -rd cells="$(KIT_GDS)" -rd out=$@ \
	    -r flow/stream_gds.py > $(ECO_BUILD)/final/stream.log 2>&1 || { tail -20 $(ECO_BUILD)/final/stream.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_BUILD)/final/stream.log

# the ECO's design: a copy of the released RTL, models and bench (release 1.2's, BASE_SOURCE) with
# eco/NAME/rtl.patch and bench.patch applied, and a netlist synthesised from it (the release's own
# netlist where the ECO changes no RTL)
ECO_DIR = eco/$(ECO)
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCHES = $(wildcard $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch)
ECO_RTL_FILES = $(patsubst %,$(ECO_SOURCE)/%,$(sort $(wildcard rtl/*.sv)))

.PHONY: eco-source eco-synth
eco-source: $(ECO_SOURCE)/design.json
$(ECO_SOURCE)/design.json: design.json $(BASE_SOURCE)/sums.ok $(ECO_PATCHES) $(wildcard $(ECO_DIR)/runs.txt) scripts/eco_design.py | eco-release-check
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r $(BASE_SOURCE)/rtl $(BASE_SOURCE)/tb $(BASE_SOURCE)/models $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch to $(ECO_SOURCE)"; \
	    patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@$(PYTHON) scripts/eco_design.py --design design.json --source $(ECO_SOURCE) \
	    $(if $(wildcard $(ECO_DIR)/runs.txt),--runs $(ECO_DIR)/runs.txt) --out $@

eco-synth: $(ECO_BUILD)/synth/isu.v
ifneq ($(wildcard $(ECO_DIR)/rtl.patch),)
$(ECO_BUILD)/synth/isu.v: $(ECO_SOURCE)/design.json $(FUNC_SDC) constraints/environment.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	@echo "synthesis: $(ECO_BUILD)/synth from the patched RTL"
	@$(SYNTH_ENV) SYNTH_OUT=$(ECO_BUILD)/synth SYNTH_RTL="$(ECO_RTL_FILES)" $(SYNTH) $(SYNTH_SCRIPT) \
	    > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	@cat $(ECO_BUILD)/synth/summary.txt
else
$(ECO_BUILD)/synth/isu.v: $(NETLIST) $(ECO_SOURCE)/design.json
	@mkdir -p $(@D)
	@cp $(NETLIST) $@
endif

# an ECO's sign-off at both levels against the release, each in a folder of its own
ECO_LEVELS = isu_eco isu_900_eco
.PHONY: eco-signoff
eco-signoff: metal-eco
	@status=0; for level in $(ECO_LEVELS); do \
	    $(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$$level.toml -D flow=$(ECO_BUILD) -D release=$(FLOW_BUILD) \
	        --out build/signoff/$${level}_$(ECO) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-check || status=1; exit $$status

# the own checks on an ECO's layout: floorplan and spares with the spares taken, scan shift through
# the ECO's chains, the four-state reset simulation of the patched RTL and the clock report
.PHONY: eco-own-checks eco-scan eco-xprop eco-clock-report
ECO_CONES = $(wildcard $(ECO_DIR)/cones.txt)
eco-own-checks:
	@status=0; for check in eco-check eco-scan eco-xprop eco-clock-report eco-masks $(if $(ECO_CONES),eco-cones test-eco-cones); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

ECO_SCAN_NETLIST = $(CHECK_BUILD)/scan_$(ECO)/isu_eco.v
eco-scan: $(ECO_BUILD)/final/isu.def
	@mkdir -p $(dir $(ECO_SCAN_NETLIST))
	@STAGE_DB=$(ECO_BUILD)/final/isu.odb NETLIST_OUT=$(ECO_SCAN_NETLIST) $(PNR) $(PNR_FLAGS) \
	    scripts/write_netlist.tcl > $(CHECK_BUILD)/scan_$(ECO)/write_netlist.log 2>&1 \
	    || { cat $(CHECK_BUILD)/scan_$(ECO)/write_netlist.log; exit 1; }
	$(PYTHON) scripts/scan_shift.py --chains $(ECO_BUILD)/scan_chains.txt --netlist $(ECO_SCAN_NETLIST) \
	    --out $(CHECK_BUILD)/scan_$(ECO) $(SCAN_CHECK)

# the ECO's mask set: the metal and via layers whose shapes differ from the release's
.PHONY: eco-masks
eco-masks: $(ECO_BUILD)/final/isu.def
	@$(PYTHON) scripts/eco_masks.py --release $(FINAL)/isu.def --eco $(ECO_BUILD)/final/isu.def --tech-lef $(TECH_LEF) \
	    | tee $(ECO_BUILD)/reports/eco_masks.txt

# the registers that the sign-off's equivalence check leaves undecided keep the release's cones,
# which the release's own sign-off proved; a copy with a gate's inputs swapped must fail
.PHONY: eco-cones test-eco-cones
eco-cones: $(ECO_BUILD)/final/isu.def
	$(PYTHON) scripts/eco_cones.py --release $(FINAL)/isu.v --eco $(ECO_BUILD)/final/isu.v --changes $(ECO_LIST) \
	    $$(grep -v '^#' $(ECO_CONES) | sed 's/^/--register /')

test-eco-cones: $(ECO_BUILD)/final/isu.def
	$(PYTHON) tests/eco_cones_bad.py --release $(FINAL)/isu.v --eco $(ECO_BUILD)/final/isu.v --changes $(ECO_LIST) \
	    --registers $(ECO_CONES) --out $(CHECK_BUILD)/eco_cones_bad

eco-xprop: $(ECO_SOURCE)/design.json
	$(PYTHON) scripts/xprop.py --files $(ECO_RTL_FILES) $(wildcard models/*.v) --out $(CHECK_BUILD)/xprop_$(ECO) --sim "$(SIM_RUN)"

eco-clock-report: $(ECO_BUILD)/final/isu.def
	@mkdir -p $(ECO_BUILD)/reports/clock_final
	@$(CORNER_ENV) FLOW_BUILD=$(ECO_BUILD) TYPICAL_LIBS="$(TT_LIBS)" CLOCK_STAGE=final/isu $(PNR) $(PNR_FLAGS) \
	    flow/clock_report.tcl > $(ECO_BUILD)/clock_report.log 2>&1 || { tail -20 $(ECO_BUILD)/clock_report.log; exit 1; }
	@cat $(ECO_BUILD)/reports/clock_final/isu.txt

# the floorplan, scan and spare checks on the ECO's layout, with the spares that it took
.PHONY: eco-check
eco-check: ECO_REPORT = $(ECO_BUILD)/reports/eco_spares.txt
eco-check: $(ECO_BUILD)/final/isu.def
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_BUILD)/final/isu.def $(FLOORPLAN_CHECK)

# the whole sign-off from a clean checkout: about 50 minutes a level and tens of GB, one run at a time.
# The own checks run after it, whatever its verdict: floorplan and spares, scan shift through every
# chain, the four-state reset simulation, the clock report, and the committed timing views against
# the flat timing of the 800 MHz level's sign-off.
SIGNOFF_FLAGS ?=
OWN_CHECKS = check-floorplan check-scan check-xprop clock-report reports view-check
# both speed grades, on the same layout
LEVELS = isu isu_900
# the faults of isu each build a bench copy, all at once up to the job count, at about 5 GB of
# compiler memory each: at -j 12 the run was killed for memory on a 47 GB machine
FAULT_JOBS = 6

# release 1.2's layout, the start of the current release's frozen footprint, is built beside it, and must
# be release 1.2's bit for bit, or the frozen table would compare with some other layout
BASE_BUILD = build/flow_1.2
BASE_DEF_MD5 = a00afa28fe8190b178cb820441ddb0b2
.PHONY: base-layout layouts check-base-layout
base-layout:
	@$(MAKE) --no-print-directory RELEASE=1.2 final

layouts:
	@$(MAKE) --no-print-directory -j2 handoff base-layout

check-base-layout:
	@echo "$(BASE_DEF_MD5)  $(BASE_BUILD)/final/isu.def" | md5sum -c --quiet \
	    && echo "base layout: $(BASE_BUILD)/final/isu.def is release 1.2's (md5 $(BASE_DEF_MD5))"

ifneq ($(filter 1.0 1.1 1.2 1.4,$(RELEASE)),)
signoff:
	@echo "release $(RELEASE) was signed off at its own commit (README); make final RELEASE=$(RELEASE) rebuilds its layout"; exit 1
else ifeq ($(RELEASE_ECO),)
signoff: layouts
	@$(MAKE) --no-print-directory check-base-layout
	@status=0; for level in $(LEVELS); do \
	    jobs=$(SIGNOFF_JOBS); \
	    if [ $$level = isu ] && [ $$jobs -gt $(FAULT_JOBS) ]; then jobs=$(FAULT_JOBS); fi; \
	    $(SIGNOFF) run -j $$jobs $(SIGNOFF_FLAGS) signoff/$$level.toml -D base=$(BASE_BUILD) || status=1; \
	done; \
	$(MAKE) -k --no-print-directory CHECK_STAGE=final/isu SIGNOFF_OUT=build/signoff/isu $(OWN_CHECKS) || status=1; exit $$status
else
# a release made by an ECO: the base release is rebuilt, the ECO applied, and both ECO levels and
# the own checks run on the ECO's layout
signoff: final eco-handoff
	@status=0; for level in $(ECO_LEVELS); do \
	    $(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$$level.toml -D flow=$(ECO_BUILD) \
	        -D release=$(FLOW_BUILD) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; exit $$status
endif

# a release: the same run with the release bars, in which nothing may be open
.PHONY: release
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)"

# insertion, skew and clock-pin slew at the slow, fast and typical corners
clock-report: $(FLOW_BUILD)/$(CLOCK_STAGE).odb
	@$(CORNER_ENV) TYPICAL_LIBS="$(TT_LIBS)" CLOCK_STAGE=$(CLOCK_STAGE) $(PNR) $(PNR_FLAGS) flow/clock_report.tcl \
	    > $(FLOW_BUILD)/clock_report.log 2>&1 || { tail -20 $(FLOW_BUILD)/clock_report.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/clock_$(CLOCK_STAGE).txt

early-def: $(FLOW_BUILD)/place/isu.def
$(FLOW_BUILD)/place/isu.def: $(FLOW_BUILD)/4_place.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/4_place.def $@

ci-flow: $(FLOW_BUILD)/3_global_place.odb
	@$(PNR_ENV) $(PNR) $(PNR_FLAGS) flow/checks.tcl > $(FLOW_BUILD)/checks_func.log 2>&1; status=$$?; \
	    grep -E '^(FAIL|checks:)' $(FLOW_BUILD)/checks_func.log || tail -20 $(FLOW_BUILD)/checks_func.log; exit $$status
	@$(PNR_ENV) SDC_FILES="$(SHIFT_SDC)" $(PNR) $(PNR_FLAGS) flow/checks.tcl > $(FLOW_BUILD)/checks_shift.log 2>&1; status=$$?; \
	    grep -E '^(FAIL|checks:)' $(FLOW_BUILD)/checks_shift.log || tail -20 $(FLOW_BUILD)/checks_shift.log; exit $$status

# static drop at the typical corner, fed at the M7 pins alone
ir-estimate: $(FLOW_BUILD)/4_place.odb flow/ir.tcl
	@$(PNR_ENV) LIBS="$(TT_LIBS)" $(PNR) $(PNR_FLAGS) flow/ir.tcl > $(FLOW_BUILD)/ir.log 2>&1 || { tail -20 $(FLOW_BUILD)/ir.log; exit 1; }
	@grep -E '^Total |Supply voltage|Worstcase IR drop|Percentage drop' $(FLOW_BUILD)/reports/ir.txt

# hand-off views of the final layout, one corner a session, on the sign-off's extraction
# an earlier release's views go to a folder of their own, since the sign-off compares build/handoff
# with the committed views of the current release
HANDOFF ?= build/handoff$(if $(filter 1.0 1.1 1.2 1.4,$(RELEASE)),_$(RELEASE))
HANDOFF_BUILD ?= $(FLOW_BUILD)
HANDOFF_SDC = constraints/func.sdc constraints/shift.sdc constraints/environment.sdc
# the abstract and the timing views are committed, and the sign-off compares them with these
COMMITTED_VIEWS = views/isu.lef views/isu_SS.lib views/isu_FF.lib

# one timing view: the writer's model, then its clock-to-output derates and missed input paths
# from the flat timing of the same session
define handoff_view
	@$(CORNER_ENV) FLOW_BUILD=$(HANDOFF_BUILD) HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(2)" HANDOFF_SPEF=$(HANDOFF)/isu_$(1).spef \
	    $(PNR) $(PNR_FLAGS) flow/handoff.tcl > $(HANDOFF)/$(1).log 2>&1 || { tail -20 $(HANDOFF)/$(1).log; exit 1; }
	@$(PYTHON) scripts/view_arcs.py --model $(HANDOFF)/isu_$(1)_model.lib --flat $(HANDOFF)/isu_$(1)_flat.tsv \
	    --title "/* timing view of isu at $(1), written by make handoff from the final layout */" \
	    --out $(HANDOFF)/isu_$(1).lib >> $(HANDOFF)/$(1).log 2>&1 || { tail -5 $(HANDOFF)/$(1).log; exit 1; }
endef

.PHONY: handoff handoff-views update-views eco-handoff update-eco-views
handoff: final
	@$(MAKE) --no-print-directory handoff-views

handoff-views:
	@mkdir -p $(HANDOFF)
	@$(CORNER_ENV) HANDOFF_DEF=$(HANDOFF_BUILD)/final/isu.def HANDOFF_SPEF=$(HANDOFF)/isu_SS.spef $(OPENROAD) -no_init -no_splash -exit \
	    flow/handoff_parasitics.tcl > $(HANDOFF)/parasitics.log 2>&1 || { tail -20 $(HANDOFF)/parasitics.log; exit 1; }
	@cp $(HANDOFF)/isu_SS.spef $(HANDOFF)/isu_FF.spef
	$(call handoff_view,SS,$(STD_LIBS))
	$(call handoff_view,FF,$(FAST_LIBS))
	@cp $(HANDOFF_BUILD)/final/isu.gds $(HANDOFF_SDC) $(HANDOFF)/
	@ls $(HANDOFF)

# an ECO's views, from its own layout, committed under views/NAME
eco-handoff: $(ECO_BUILD)/final/isu.gds
	@$(MAKE) --no-print-directory handoff-views HANDOFF_BUILD=$(ECO_BUILD) HANDOFF=$(ECO_BUILD)/handoff

update-eco-views: eco-handoff
	@mkdir -p views/$(ECO)
	@cp $(COMMITTED_VIEWS:views/%=$(ECO_BUILD)/handoff/%) views/$(ECO)/
	@git status --short views/$(ECO)

# after a change of the layout: copy the new views into the tree and commit them
update-views: handoff
	@mkdir -p views
	@cp $(COMMITTED_VIEWS:views/%=$(HANDOFF)/%) views/
	@git status --short views

# hold buffers by the class of their worst hold path, for each stage that repairs hold
HOLD_STAGES = 5_cts 6_global_route 8_eco
HOLD_TABLES = $(HOLD_STAGES:%=$(FLOW_BUILD)/reports/hold_buffers_%.csv)

.PHONY: hold-buffers
hold-buffers: $(HOLD_TABLES)
	@$(PYTHON) scripts/hold_buffers.py --build $(FLOW_BUILD) --stages $(HOLD_STAGES) --out $(FLOW_BUILD)/reports/hold_buffers.rst

$(FLOW_BUILD)/reports/hold_buffers_%.csv: $(FLOW_BUILD)/%.odb flow/hold_buffers.tcl
	@$(CORNER_ENV) HOLD_STAGE=$* HOLD_TABLE=$@ $(if $(wildcard $(FLOW_BUILD)/$*.spef),HOLD_SPEF=$(FLOW_BUILD)/$*.spef) \
	    $(PNR) $(PNR_FLAGS) flow/hold_buffers.tcl > $(FLOW_BUILD)/hold_buffers_$*.log 2>&1 || { tail -20 $(FLOW_BUILD)/hold_buffers_$*.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/hold_buffers_$*.log

# SLVT cells by the unit that their worst setup path ends in
.PHONY: slvt-report
slvt-report: $(FLOW_BUILD)/reports/slvt_$(FINAL_STAGE).txt

$(FLOW_BUILD)/reports/slvt_$(FINAL_STAGE).txt: $(FLOW_BUILD)/$(FINAL_STAGE).odb flow/slvt_cells.tcl
	@$(CORNER_ENV) SLVT_STAGE=$(FINAL_STAGE) SLVT_TABLE=$(FLOW_BUILD)/reports/slvt_$(FINAL_STAGE).csv SLVT_SUMMARY=$@ \
	    $(PNR) $(PNR_FLAGS) flow/slvt_cells.tcl > $(FLOW_BUILD)/slvt_cells.log 2>&1 || { tail -20 $(FLOW_BUILD)/slvt_cells.log; exit 1; }
	@cat $@

# scan_en arrival and slack in shift mode, at the slow and the fast corner, one corner a session
.PHONY: scan-en-report
scan-en-report: $(FLOW_BUILD)/$(FINAL_STAGE).odb
	@$(PNR_ENV) SHIFT_SDC=$(SHIFT_SDC) REPORT_DB=$(FLOW_BUILD)/$(FINAL_STAGE).odb REPORT_SPEF=$(FLOW_BUILD)/$(FINAL_STAGE).spef \
	    REPORT_CORNER=SS REPORT_LIBS="$(STD_LIBS)" REPORT_FILE=$(FLOW_BUILD)/reports/scan_en_SS.txt \
	    $(PNR) $(PNR_FLAGS) flow/scan_en_report.tcl > $(FLOW_BUILD)/scan_en_SS.log 2>&1 || { tail -20 $(FLOW_BUILD)/scan_en_SS.log; exit 1; }
	@$(PNR_ENV) SHIFT_SDC=$(SHIFT_SDC) REPORT_DB=$(FLOW_BUILD)/$(FINAL_STAGE).odb REPORT_SPEF=$(FLOW_BUILD)/$(FINAL_STAGE).spef \
	    REPORT_CORNER=FF REPORT_LIBS="$(FAST_LIBS)" REPORT_FILE=$(FLOW_BUILD)/reports/scan_en_FF.txt \
	    $(PNR) $(PNR_FLAGS) flow/scan_en_report.tcl > $(FLOW_BUILD)/scan_en_FF.log 2>&1 || { tail -20 $(FLOW_BUILD)/scan_en_FF.log; exit 1; }
	@for corner in SS FF; do echo "$$corner"; cat $(FLOW_BUILD)/reports/scan_en_$$corner.txt; done

# any script of one's own in the flow's setting: make pnr-script SCRIPT=FILE
.PHONY: pnr-script
pnr-script:
	@$(CORNER_ENV) $(PNR) $(PNR_FLAGS) $(SCRIPT)
