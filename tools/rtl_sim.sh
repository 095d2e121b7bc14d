#!/bin/sh
# RTL unit simulation
set -eu
files=$1
top=$2
shift 2

# Pin the threads low, because unit benches run beside the layout jobs
exec ${POPPY:-poppy} sim --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 2 -f "$files" --top "$top" "$@"
