#!/bin/bash
# Unknown control outputs after reset, in the RTL and a netlist
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/own_lib.sh

usage="usage: xcheck.sh [--replace RTL_FILE]... [NETLIST]"
replacements=()
while [ $# -gt 0 ] && [ "$1" = "--replace" ]; do
  replacements+=("${2:?$usage}")
  shift 2
done
netlist=${1:-}
work=$own_build/xcheck
cycles=${XCHECK_CYCLES:-3000}
failed=0
mkdir -p "$work"

# Take the RTL list from design.json, whose paths start at the project's root,
# with any replacement of the same file name
rtl=$("$python" -c '
import json, os, sys
files = [os.path.normpath(os.path.join(os.environ.get("PROJECT_ROOT", "."), path))
         for path in json.load(open("design.json"))["files"]]
replacements = {os.path.basename(path): path for path in sys.argv[1:]}
unused = set(replacements) - {os.path.basename(path) for path in files}
if not files or unused:
    sys.exit("no RTL list in design.json" if not files else "nothing to replace: " + " ".join(sorted(unused)))
print(" ".join(replacements.get(os.path.basename(path), path) for path in files))
' "${replacements[@]}") || { echo "xcheck FAIL"; exit 1; }

# Run one design and judge it by its log
run() {
  local label=$1 log=$work/$1.log
  shift
  rm -f "$log"
  echo "xcheck: $label, $cycles core cycles from idle pins, SRAMs starting unknown, log in $log"
  simulate "$@" +cycles=$cycles +sram_init=x
  if [ ! -f "$log" ]; then
    echo "xcheck: $label wrote no log"
    failed=1
    return
  fi
  grep '^xcheck:' "$log"
  if grep -q '^XCHECK PASS' "$log" && ! grep -q '^XCHECK FAIL' "$log"; then
    echo "xcheck: $label passed"
  else
    echo "xcheck: $label failed"
    failed=1
  fi
}

if need_files $rtl "${rtl_models[@]}" tests/xcheck_tb.sv; then
  run rtl xcheck_tb "$work/rtl.log" "${rtl_models[@]}" $rtl tests/xcheck_tb.sv
else
  failed=1
fi

if [ -n "$netlist" ]; then
  if need_files "$netlist" "${netlist_models[@]}"; then
    run netlist --netlist xcheck_tb "$work/netlist.log" "${netlist_models[@]}" "$netlist" tests/xcheck_tb.sv
  else
    failed=1
  fi
fi

took xcheck
if [ "$failed" -ne 0 ]; then
  echo "xcheck FAIL"
  exit 1
fi
echo "xcheck PASS"
