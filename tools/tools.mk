SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_THREADS = 8
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

PNR = laypnr
PNR_FLAGS = -no_init -no_splash -exit
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)

SIM = poppy
EQCHECK = eqcheck

# compile and run a testbench: $(SIM_RUN) [--gate] TOP FILELIST [INCLUDE_DIR...]
SIM_RUN = SIM=$(SIM) tools/sim_run.sh
include tools/equiv.mk
include tools/eqcheck.mk
