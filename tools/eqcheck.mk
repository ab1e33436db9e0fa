EQ_JOB_TEMPLATE = tools/eqcheck_job.yaml.in

eq_comma := ,
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_quoted = $(subst $(eq_space),$(eq_comma)$(eq_space),$(strip $(foreach item,$(1),'$(item)')))

# reference in DIR/in
eq_reference = $(SYNTH) ref --top $(EQ_TOP) $(addprefix --lib ,$(EQ_LIBS)) \
    $(addprefix --remove-port ,$(EQ_DROPPED_PORTS)) --findings $(1)/in/findings.txt -o $(1)/in/ref.v \
    $(EQ_RTL) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }

# job file in DIR
# the checker refuses linked paths, so the libraries are given by their real paths
eq_job = sed -e "s|@TOP@|$(EQ_TOP)|" \
    -e "s|@LIBS@|$(call eq_quoted,$(foreach lib,$(EQ_LIBS),$(realpath $(lib))))|" \
    -e "s|@CLOCKS@|$(call eq_quoted,$(EQ_CLOCKS))|" \
    -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(eq_space),$(eq_comma)$(eq_space),$(strip $(EQ_CONSTANTS))))|" \
    -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL_S@|$(EQ_WALL_S)|" \
    $(EQ_JOB_TEMPLATE) > $(1)/job.yaml

# run in DIR
# The checker must start in the real folder, with its inputs one folder below. Only exit 0 is a
# proof: 1 is a difference, 2 no answer within the budget, and the rest a refusal.
eq_run = cd "$$(realpath $(1))" || exit 1; rm -f check.log report.json; start=$$(date +%s); \
    $(EQCHECK) --config job.yaml > check.log 2>&1; status=$$?; \
    grep -h 'Verdict' check.log || tail -20 check.log; \
    echo "equivalence checker: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# run in DIR that must end in a difference
eq_run_expect_difference = cd "$$(realpath $(1))" || exit 1; rm -f check.log report.json; start=$$(date +%s); \
    $(EQCHECK) --config job.yaml > check.log 2>&1; status=$$?; \
    grep -h -E 'Found difference|Verdict' check.log || tail -20 check.log; \
    echo "equivalence checker: exit $$status after $$(( $$(date +%s) - start )) s"; \
    if [ $$status -ne 1 ]; then echo "FAIL: the checker did not report the difference"; exit 1; fi
