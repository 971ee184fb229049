#!/bin/bash
# Four-state simulation for the own checks
set -uo pipefail

usage="usage: simulate.sh [--netlist] TOP LOG FILE... [+PLUSARG...]"
sim_tool=${SIM_TOOL:-poppy}
command -v "$sim_tool" > /dev/null || { echo "simulator $sim_tool is not on the path"; exit 127; }

# Turn the cell models' specify blocks off for a netlist, which then runs with zero delays
options=(--timescale 1ns/1ps)
if [ "${1:-}" = "--netlist" ]; then
  options+=(-nospecify)
  shift
fi
top=${1:?$usage}
log=${2:?$usage}
shift 2

# compile and run at once, exit with the simulator's status
"$sim_tool" sim "${options[@]}" --top "$top" "$@" > "$log" 2>&1
