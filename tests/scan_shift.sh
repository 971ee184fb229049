#!/bin/bash
# Scan shift and capture through the eight chains of a netlist
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/own_lib.sh

usage="usage: scan_shift.sh NETLIST SCAN_CHAINS [REFERENCE_NETLIST]"
netlist=${1:?$usage}
chain_list=${2:?$usage}
reference=${3:-$netlist}
work=$own_build/scan_shift
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p "$work"
rm -f "$work/chains.json" "$work/sim.log" "$work/trace.txt" "$work/judge.txt" "$work/capture.log" "$work/capture.json" \
  "$own_build/scan_shift.log" "$own_build/scan_shift_excerpt.txt"

finish() {
  took "scan shift"
  if [ "$failed" -ne 0 ]; then
    echo "scan shift FAIL"
    exit 1
  fi
  echo "scan shift PASS"
  exit 0
}

run_checks() {
  failed=0
  if ! need_files "$netlist" "$chain_list" "$reference" "$liberty" "${netlist_models[@]}" tests/scan_shift_tb.sv \
      tests/scan_capture_tb.sv; then
    failed=1
    finish
  fi

  # Trace each chain from its scan-out mux back to its scan-in pad
  echo "scan shift: tracing the chains of $netlist against $chain_list"
  "$python" tests/scan_chains.py chains "$netlist" --order "$chain_list" --json "$work/chains.json" \
    --models "${netlist_models[@]}" > "$work/trace.txt" || failed=1
  cat "$work/trace.txt"
  echo "scan shift: $(grep -c 'agrees with the chain list$' "$work/trace.txt") of 8 chains agree with the chain list"
  if [ ! -s "$work/chains.json" ]; then
    echo "scan shift: no chains to shift"
    failed=1
    finish
  fi

  # Shift a pattern longer than the longest chain by the bits that are compared
  longest=$("$python" -c 'import json, sys; print(max(item["length"] for item in json.load(open(sys.argv[1]))))' \
    "$work/chains.json")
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
  "$python" tests/scan_chains.py judge "$work/chains.json" "$work/sim.log" > "$work/judge.txt" || failed=1
  cat "$work/judge.txt"
  shifted=$(grep -c '^chain [0-9]*: [0-9]* pattern bits out after exactly' "$work/judge.txt")
  echo "scan shift: $shifted of 8 chains shift the random pattern out after exactly their length"

  # Load, one capture pulse on each clock with scan_en low, unload
  capture_cycles=$((longest + 24))
  echo "scan shift: load, capture and unload of $capture_cycles cycles, log in $work/capture.log"
  simulate --netlist scan_capture_tb "$work/capture.log" "${netlist_models[@]}" "$netlist" \
    tests/scan_capture_tb.sv +cycles=$capture_cycles +seed=${SCAN_SEED:-7} || failed=1
  if ! grep -q '^scan capture: done' "$work/capture.log"; then
    echo "scan shift: the capture simulation did not finish"
    tail -5 "$work/capture.log"
    failed=1
    finish
  fi

  # Compare each captured bit with the zero-delay logic of the reference netlist
  echo "scan shift: evaluating the capture on $reference"
  "$python" tests/scan_capture.py "$reference" "$work/capture.log" --models "${netlist_models[@]}" \
    --liberty "$liberty" --json "$work/capture.json" || failed=1
  finish
}

run_checks 2>&1 | tee "$own_build/scan_shift.log"
status=${PIPESTATUS[0]}

# Keep the lines that name the layout, the chains and the verdicts
{
  echo "scan shift of $netlist, written from ${OWN_DEF:-a layout not named}"
  if [ -n "${OWN_DEF:-}" ] && [ -f "$OWN_DEF" ]; then
    echo "layout md5 $(md5sum < "$OWN_DEF" | cut -d' ' -f1), written $(date -u -r "$OWN_DEF" '+%Y-%m-%d %H:%M UTC')"
  fi
  summary='^(FAIL|chains hold|(un)?used spare|chain [0-9]+ holds used spare|scan shift: [0-9]+ of|chain [0-9]+: [0-9]+ (flip-flops|pattern bits)|scan capture: ([0-9]+|used spare)|scan shift (took|PASS|FAIL))'
  grep -E "$summary" "$own_build/scan_shift.log"
} > "$own_build/scan_shift_excerpt.txt"
exit "$status"
