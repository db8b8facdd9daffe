#!/bin/sh
# usage: workload_vcd.sh FILE_LIST BENCH DUMP LOG [PLUSARG...]
# With RANDOM_START=SEED and RANDOM_SCOPE=INSTANCE, that instance starts from random two-state
# values drawn from SEED, in place of X.
set -eu

list=$1
bench=$2
dump=$3
log=$4
shift 4
start=
if [ -n "${RANDOM_START:-}" ]; then
  start="--two-state=random:$RANDOM_START --two-state-scope $RANDOM_SCOPE"
fi
poppy sim -f "$list" --top "$bench" --top "$dump" --timescale 1ns/1ps -nospecify --seed 1 --threads 4 --build-threads 4 $start "$@" > "$log" 2>&1
