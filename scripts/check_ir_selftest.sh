#!/bin/bash
# IR drop check against synthetic sign-off folders
set -uo pipefail
cd "$(dirname "$0")/.."

python=${PYTHON:-/usr/bin/python3}
work=${OWN_BUILD:-build/own}/check_ir_selftest
failed=0
mkdir -p "$work"
if ! "$python" scripts/own_fixtures.py ir "$work"; then
  echo "check_ir selftest FAIL: no fixtures"
  exit 1
fi

# Run the check on one case and expect its verdict and a line of its output
expect() {
  local case=$1 verdict=$2 line=$3
  local log=$work/$case.log
  "$python" scripts/check_ir.py "$work/$case" > "$log" 2>&1
  local status=$?
  if [ "$verdict" = pass ] && [ $status -ne 0 ]; then
    echo "FAIL selftest $case: the check failed a good run"
    failed=1
  elif [ "$verdict" = fail ] && [ $status -eq 0 ]; then
    echo "FAIL selftest $case: the check passed a bad run"
    failed=1
  elif ! grep -qE "$line" "$log"; then
    echo "FAIL selftest $case: the check gave the right verdict without the line '$line'"
    failed=1
  else
    echo "PASS selftest $case: $(grep -m1 -E "$line" "$log")"
  fi
}

expect good pass '^VSS PASS: 19\.100 mV at the workload, 23\.875 mV'
expect over fail '^VSS FAIL: 19\.300 mV at the workload, 24\.125 mV'
expect stale fail '^VDD FAIL: the voltage file gives 14\.400 mV and report.json 10\.000 mV'
expect ir_error fail 'the ir check ended as error'
expect no_vss fail 'no voltage file'
expect not_a_number fail 'the voltage is not a number'

if [ $failed -ne 0 ]; then
  echo "check_ir selftest FAIL"
  exit 1
fi
echo "check_ir selftest PASS"
