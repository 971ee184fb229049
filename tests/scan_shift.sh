#!/bin/bash
# Scan shift through the eight chains of a netlist
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/own_lib.sh

usage="usage: scan_shift.sh NETLIST SCAN_CHAINS"
netlist=${1:?$usage}
chain_list=${2:?$usage}
work=$own_build/scan_shift
failed=0
mkdir -p "$work"
rm -f "$work/chains.json" "$work/sim.log"

finish() {
  took "scan shift"
  if [ "$failed" -ne 0 ]; then
    echo "scan shift FAIL"
    exit 1
  fi
  echo "scan shift PASS"
  exit 0
}

if ! need_files "$netlist" "$chain_list" "${netlist_models[@]}" tests/scan_shift_tb.sv; then
  failed=1
  finish
fi

# Trace each chain from its scan-out mux back to its scan-in pad
echo "scan shift: tracing the chains of $netlist against $chain_list"
"$python" tests/scan_chains.py chains "$netlist" --order "$chain_list" --json "$work/chains.json" \
  --models "${netlist_models[@]}" || failed=1
if [ ! -s "$work/chains.json" ]; then
  echo "scan shift: no chains to shift"
  failed=1
  finish
fi

# Shift a pattern longer than the longest chain by the bits that are compared
longest=$("$python" -c 'import json, sys; print(max(item["length"] for item in json.load(open(sys.argv[1]))))' "$work/chains.json")
cycles=$((longest + 128))
echo "scan shift: simulating $cycles cycles of each clock, log in $work/sim.log"
simulate --netlist scan_shift_tb "$work/sim.log" "${netlist_models[@]}" "$netlist" tests/scan_shift_tb.sv \
  +cycles=$cycles +seed=${SCAN_SEED:-7} || failed=1
if ! grep -q '^scan shift: 3 domains done' "$work/sim.log"; then
  echo "scan shift: the simulation did not finish"
  tail -5 "$work/sim.log"
  failed=1
  finish
fi

# Compare what came out with what went in
"$python" tests/scan_chains.py judge "$work/chains.json" "$work/sim.log" || failed=1
finish
