#!/usr/bin/env bash
# Runs every CI step even after a failure, so one landing shows all that broke.
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/ci
mkdir -p "$log"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log/$name.log:"
        tail -25 "$log/$name.log" | sed 's/^/   | /'
    fi
}

# a step that runs beside the next ones; finish_beside waits for it and counts it
start_beside() {
    beside_name=$1
    shift
    beside_command="$*"
    beside_start=$SECONDS
    "$@" > "$log/$beside_name.log" 2>&1 &
    beside_pid=$!
}

finish_beside() {
    echo "== $beside_name: $beside_command (beside the steps above)"
    if wait "$beside_pid"; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - beside_start)) s from its start)"
    else
        failed=$((failed + 1))
        failures+=("$beside_name")
        echo "   FAIL ($((SECONDS - beside_start)) s from its start), last lines of $log/$beside_name.log:"
        tail -25 "$log/$beside_name.log" | sed 's/^/   | /'
    fi
}

step views make setup check-views
# the function checks spend most of their time compiling the bench on four cores, so the flow
# steps, which write other folders, run beside them
start_beside function signoff run signoff/isu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step flow make ci-flow early-def
step equivalence make equivalence
step early signoff run signoff/isu.toml --early build/flow/place/isu.def --out build/signoff/ci-early
step early_900 signoff run signoff/isu_900.toml --early build/flow/place/isu.def --out build/signoff/ci-early-900
step floorplan make check-floorplan
step eco_list bash -c "python3 eco/error_mask/changes.py --out $log/changes.eco && cmp $log/changes.eco eco/error_mask/changes.eco"
step base_source make check-base-source test-base-source
step eco_source bash -c "! make eco-release-check ECO=error_mask RELEASE=1.4 && make eco-source ECO=error_mask RELEASE=1.3 \
    && make source-1.4 && diff -r build/eco_error_mask/src/rtl build/src_1.4/rtl && diff -r build/eco_error_mask/src/tb build/src_1.4/tb \
    && echo 'eco: release 1.3 patched sources equal those of release 1.4'"

finish_beside

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
