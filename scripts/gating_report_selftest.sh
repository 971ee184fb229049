#!/bin/bash
# Clock gating report on small sign-off folders
set -uo pipefail
cd "$(dirname "$0")/.."

python=${PYTHON:-/usr/bin/python3}
work=${OWN_BUILD:-build/own}/gating_report_selftest
failed=0
rm -rf "$work"
mkdir -p "$work"
if ! "$python" tests/fixtures/power_fixture.py "$work"; then
  echo "gating_report selftest FAIL: no fixtures"
  exit 1
fi

# Run the report on one case and expect its verdict and a line of its output
expect() {
  local case=$1 verdict=$2 line=$3
  local log=$work/$case.log
  "$python" scripts/gating_report.py "$work/$case" "$work/$case/final.def" -o "$work/$case.rst" > "$log" 2>&1
  local status=$?
  if [ "$verdict" = pass ] && [ $status -ne 0 ]; then
    echo "FAIL selftest $case: the report failed a good input"
    failed=1
  elif [ "$verdict" = fail ] && [ $status -eq 0 ]; then
    echo "FAIL selftest $case: the report passed a bad input"
    failed=1
  elif ! grep -qE "$line" "$log"; then
    echo "FAIL selftest $case: the report gave the right verdict without the line '$line'"
    failed=1
  else
    echo "PASS selftest $case: $(grep -m1 -E "$line" "$log" | sed 's/  */ /g')"
  fi
}

# expect two flip-flops behind the tune gate's leaf buffer and one macro behind the coefficient gate
expect good pass '^u_core\.u_tune\.u_clock_gate\.u_cell +tune +core_clk +2 +0 +5e\+07 +0\.2500$'
expect good pass '^u_core\.u_fir\.u_coef\.u_clock_gate\.u_cell +FIR +core_clk +0 +1 +1e\+08 +0\.5000$'
expect good pass '^total +5 +2 +40\.0 +2 +1 +0\.250 +0\.500$'
expect gclk_missing fail 'gate u_core\.u_tune\.u_clock_gate\.u_cell has no activity entry'
expect root_missing fail 'the root core_clk of gate .* has no activity entry'
expect entry_unparsed fail 'activity\.tcl:8: unparsed line'
expect apply_missing fail 'ends without the loop'
expect entry_late fail 'activity\.tcl:12: unparsed line'
expect no_flops fail 'no flip-flop with a clock pin'
expect count_off fail 'declares 26 components and lists 25'
expect def_other fail 'is not the layout that the sign-off run read'

if [ $failed -ne 0 ]; then
  echo "gating_report selftest FAIL"
  exit 1
fi
echo "gating_report selftest PASS"
