#!/bin/sh
# Gate-level simulation
set -eu
files=$1
top=$2
shift 2

# Run the file list without specify blocks, so the cells have no delay and the testbench drives and samples
# at falling edges
exec ${POPPY:-poppy} sim -nospecify --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 -f "$files" --top "$top" "$@"
