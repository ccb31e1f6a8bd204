#!/bin/bash
# Simulation hook

set -uo pipefail

# compile and run FILE_LIST in four states with the top TOP: FILE_LIST TOP LOG [PLUSARG...]

file_list=$1
top=$2
log=$3
shift 3
threads=${SIM_THREADS:-4}

if [ ! -f "$file_list" ]; then
    echo "simulate: FAIL, missing $file_list"
    exit 2
fi

poppy sim -f "$file_list" --top "$top" --seed 1 --threads "$threads" --build-threads "$threads" -nospecify "$@" > "$log" 2>&1
status=$?
echo "simulate: poppy exit $status, log $log"
exit $status
