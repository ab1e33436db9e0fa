# top-level testbench of the isu

ifndef SIM_RUN
-include tools/tools.mk
endif

TB_BUILD ?= build/tb
TB_PERIOD_NS ?= 1.25
TB_THREADS ?= 4

# one entry per run, with + joining the plusargs of an entry
TB_RUNS ?= workload result_bus sections free_list epochs decode_groups reset mispredicts \
           config errors random+seed=1 random+seed=2

TB_RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_MODEL_FILES ?= $(wildcard models/*.v)
TB_FILES := tb/isu_model.sv tb/isu_tb_pkg.sv tb/isu_tb.sv
TB_SOURCES := $(TB_RTL_FILES) $(TB_MODEL_FILES) $(TB_FILES) $(wildcard tb/*.svh)

# the result of a run is its last line, leaving out the lines that Verilator adds after $finish
define tb_runs
	@failed=0; $(3) \
	for run in $(TB_RUNS); do \
	  log=$(1)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(2) +test=$$(echo $$run | sed 's/+/ +/g') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  result=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-16s %-12s %6.2f s\n' "$$run" "$$result" "$$seconds"; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	  if [ "$$result" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=1; fi; \
	done; \
	exit $$failed
endef

$(TB_BUILD)/verilator/isu_tb: $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS) +incdir+tb \
	  --top-module isu_tb -Mdir $(TB_BUILD)/verilator/obj -o ../isu_tb \
	  $(TB_RTL_FILES) $(TB_MODEL_FILES) $(TB_FILES) > $(TB_BUILD)/verilator/build.log 2>&1 \
	  || (tail -n 40 $(TB_BUILD)/verilator/build.log; exit 1)

.PHONY: sim sim-4state
sim: $(TB_BUILD)/verilator/isu_tb
	$(call tb_runs,$(TB_BUILD)/verilator,$(TB_BUILD)/verilator/isu_tb)

# the same runs in four states, in the team's simulator, each from the bench's file list with the
# run's plusargs at its end
$(TB_BUILD)/4state/files.f: $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)/4state
	@printf '%s\n' $(TB_RTL_FILES) $(TB_MODEL_FILES) > $@
	@cat tb/isu_tb.f >> $@

TB_4STATE_RUN = tb_4state() { list=$(TB_BUILD)/4state/run.f; { cat $(TB_BUILD)/4state/files.f; printf '%s\n' "$$@"; } > $$list; $(SIM_RUN) isu_tb $$list; };

sim-4state: $(TB_BUILD)/4state/files.f
	@test -n "$(SIM_RUN)" || (echo "SIM_RUN is not set: tools/tools.mk names the simulator"; exit 1)
	$(call tb_runs,$(TB_BUILD)/4state,tb_4state,$(TB_4STATE_RUN))
