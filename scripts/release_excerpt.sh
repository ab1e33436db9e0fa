#!/bin/bash
# excerpts of a release run's report set for runs/: release_excerpt.sh REPORTS OUT LEVEL RUN COMMIT
set -euo pipefail
reports=$1
out=$2
level=$3
run=$4
commit=$5
mkdir -p "$out"
head="From run $run (commit $commit), level $level: make reports, make view-check and make power-ss on its sign-off folder, cut by scripts/release_excerpt.sh."

# a missing or empty report is an error, never an excerpt of a header alone
for file in clock ir ports timing power_SS views/views; do
    if [ ! -s "$reports/$file.txt" ]; then
        echo "release_excerpt: $reports/$file.txt is missing or empty" >&2
        exit 1
    fi
done
if [ ! -s "$reports/ir_drop.png" ]; then
    echo "release_excerpt: $reports/ir_drop.png is missing or empty" >&2
    exit 1
fi

for name in clock ir ports timing power_SS; do
    { echo "$head"; echo; cat "$reports/$name.txt"; } > "$out/$name.txt"
done
{ echo "$head"; echo; cat "$reports/views/views.txt"; } > "$out/views.txt"
cp "$reports/ir_drop.png" "$out/"

# three worst endpoints of each mode, corner and check
{
    echo "$head"
    for mode in func shift; do
        for corner in SS TT FF; do
            for check in setup hold; do
                echo
                echo "$mode $corner $check"
                python3 - "$reports/timing/$mode/$corner/$check.rpt" <<'PY'
import sys

start = end = None
shown = 0
for line in open(sys.argv[1]):
    if line.startswith("Startpoint:"):
        start = line.split()[1]
    elif line.startswith("Endpoint:"):
        end = line.split()[1]
    elif "slack (" in line and shown < 3:
        print(f"    {float(line.split()[0]):+7.1f} ps  {start} -> {end}")
        shown += 1
if shown == 0:
    sys.exit(f"no paths in {sys.argv[1]}")
PY
            done
        done
    done
} > "$out/paths.txt"
