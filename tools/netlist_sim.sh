#!/usr/bin/env bash
# Netlist simulation with the simulator

# Arguments: top module, file list, start state of the cell tables (unknown or random), then plusargs.
# The kit's cell models carry zero-delay specify blocks, so paths and checks are turned off.
set -euo pipefail
top=$1
files=$2
start=$3
shift 3

options=(--top "$top" -f "$files" --seed 1 --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4)
if [ "$start" = random ]; then
  options+=(-initreg random:1)
fi
exec poppy sim "${options[@]}" "$@"
