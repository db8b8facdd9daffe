#!/bin/sh
# usage: xcheck.sh FILE_LIST TOP LOG
set -eu

poppy sim -f "$1" --top "$2" --timescale 1ns/1ps -nospecify --seed 1 --threads 4 --build-threads 4 > "$3" 2>&1
