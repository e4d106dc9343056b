#!/bin/sh
# Simulator command

set -e

# Run a netlist with the cell models' timing blocks off, so every cell is a zero-delay function
options=""
if [ "$1" = "--gates" ]; then
  options="-nospecify --timescale 1ns/1ps"
  shift
fi

# Take the top and a file of sources, one a line
top=$1
list=$2
shift 2
exec poppy sim $options --threads "${SIM_THREADS:-2}" --build-threads "${SIM_THREADS:-2}" \
  -f "$list" --top "$top" "$@"
