#!/bin/sh
# usage: workload_vcd.sh FILE_LIST BENCH DUMP LOG [PLUSARG...]
set -eu

list=$1
bench=$2
dump=$3
log=$4
shift 4
poppy sim -f "$list" --top "$bench" --top "$dump" --timescale 1ns/1ps -nospecify --seed 1 --threads 4 --build-threads 4 "$@" > "$log" 2>&1
