KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_VIEWS = build/kit
KIT_TECH_LEF = $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef
KIT_RC = $(KIT_PLATFORM)/setRC.tcl

SRAM_NAMES = fakeram_32x46 fakeregfile_32x46
SRAM_VIEWS = $(SRAM_NAMES:%=$(KIT_VIEWS)/%.lib)

TRIMMED_VIEWS = $(KIT_VIEWS)/asap7_tech_m7.lef $(KIT_VIEWS)/setRC.tcl
KIT_LYT = $(KIT_PLATFORM)/KLayout/asap7.lyt
STREAM_LEFS = $(KIT_VIEWS)/asap7_tech_m7.lef $(foreach vt,R L SL,$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(SRAM_NAMES:%=$(KIT_PLATFORM)/lef/%.lef)

PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout

.PHONY: setup check-views test-upper-metal-deck

setup: $(TRIMMED_VIEWS) $(SRAM_VIEWS) $(KIT_VIEWS)/asap7_m7.lyt

# M1 to M7 only
$(TRIMMED_VIEWS) &: flow/setup/trim_metal.py flow/setup/views.py $(KIT_TECH_LEF) $(KIT_RC)
	@mkdir -p $(KIT_VIEWS)
	$(PYTHON) flow/setup/trim_metal.py --lef $(KIT_TECH_LEF) --rc $(KIT_RC) \
	    --out-lef $(KIT_VIEWS)/asap7_tech_m7.lef --out-rc $(KIT_VIEWS)/setRC.tcl

# the GDS merge streams the DEF against the trimmed LEF
$(KIT_VIEWS)/asap7_m7.lyt: flow/setup/klayout_tech.py $(KIT_LYT) $(STREAM_LEFS)
	$(PYTHON) flow/setup/klayout_tech.py $(KIT_LYT) $@ $(STREAM_LEFS)

# SRAM timing without power
$(SRAM_VIEWS): $(KIT_VIEWS)/%.lib: $(KIT_PLATFORM)/lib/NLDM/%.lib flow/setup/strip_power.py flow/setup/views.py
	@mkdir -p $(@D)
	$(PYTHON) flow/setup/strip_power.py $< $@

check-views: setup
	$(PYTHON) flow/setup/check_views.py --lef $(KIT_TECH_LEF) $(KIT_VIEWS)/asap7_tech_m7.lef \
	    --rc $(KIT_RC) $(KIT_VIEWS)/setRC.tcl \
	    $(foreach name,$(SRAM_NAMES),--lib $(KIT_PLATFORM)/lib/NLDM/$(name).lib $(KIT_VIEWS)/$(name).lib) \
	    --lyt $(KIT_LYT) $(KIT_VIEWS)/asap7_m7.lyt $(KIT_VIEWS)/asap7_tech_m7.lef
	TECH_LEF=$(KIT_VIEWS)/asap7_tech_m7.lef SRAM_LIBS="$(SRAM_VIEWS)" \
	    OTHER_LEFS="$(KIT_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(SRAM_NAMES:%=$(KIT_PLATFORM)/lef/%.lef)" \
	    $(OPENROAD) -no_init -no_splash -exit flow/setup/load_views.tcl > $(KIT_VIEWS)/load_views.log 2>&1 \
	    || { cat $(KIT_VIEWS)/load_views.log; exit 1; }
	@grep -E '^(stack|fake)' $(KIT_VIEWS)/load_views.log
	$(PYTHON) tests/bad_views.py --kit $(KIT_PLATFORM) --views $(KIT_VIEWS) --out $(KIT_VIEWS)/bad

# the own deck must flag one M8 shape and pass a clean layout
test-upper-metal-deck:
	$(PYTHON) tests/upper_metal.py $(KIT_VIEWS)/upper_metal --klayout $(KLAYOUT)
