#!/bin/sh
# sim_run.sh [--gate] TOP FILELIST [INCLUDE_DIR...]: compile and run a testbench in four states, exit 1 on $error
set -e
options="sim --threads 4 --build-threads 4 --seed 1"
if [ "$1" = "--gate" ]; then
    # zero-delay cell models, their timing checks off
    options="$options -nospecify"
    shift
fi
top=$1
list=$2
shift 2
for dir in "$@"; do
    options="$options +incdir+$dir"
done
exec ${SIM:-poppy} $options --top "$top" -f "$list"
