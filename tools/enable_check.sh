#!/bin/sh
# usage: enable_check.sh FILE_LIST TOP LOG SEED
set -eu

poppy sim -f "$1" --top "$2" --timescale 1ns/1ps --seed "$4" --threads 4 --build-threads 4 > "$3" 2>&1
