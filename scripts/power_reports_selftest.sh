#!/bin/bash
# Power by unit and clock gating reports on small sign-off folders
set -uo pipefail
cd "$(dirname "$0")/.."

report=${1:?usage: power_reports_selftest.sh power_units|gating_report}
case $report in
  power_units|gating_report) ;;
  *) echo "power reports selftest FAIL: no report $report"; exit 1 ;;
esac
python=${PYTHON:-/usr/bin/python3}
work=${OWN_BUILD:-build/own}/${report}_selftest
failed=0
rm -rf "$work"
mkdir -p "$work"
if ! "$python" tests/fixtures/power_fixture.py "$work"; then
  echo "$report selftest FAIL: no fixtures"
  exit 1
fi

# Run the report on one case and expect its verdict and a line of its output
expect() {
  local case=$1 verdict=$2 line=$3
  local log=$work/$case.log
  "$python" scripts/$report.py "$work/$case" "$work/$case/final.def" -o "$work/$case.rst" > "$log" 2>&1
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

if [ "$report" = power_units ]; then
  # expect unnamed cells to take the unit they drive, through a rebuffer too
  expect good pass '^tune +6 +2 +0\.070 +0\.012 +0\.005 +0\.000 +0\.000 +0\.087$'
  expect good pass '^pads +5 +0 +0\.000 +0\.012 +0\.000 +0\.000 +2\.020 +2\.032$'
  expect good pass '^clock tree +4 +0 +0\.000 +0\.000 +0\.650 '
  expect good pass '^clock +0\.660 +0\.660 +\+0\.000$'
  expect good pass '^u_core\.u_fir\.data +FIR +2 +0\.080 +40\.00$'
  expect total_inside pass 'power_units PASS'
  expect total_off fail '\(-0\.990%, bound 0\.5%\)'
  expect power_not_run fail 'the power check ended as not run'
  expect row_missing fail '1 only in the DEF \(rebuffer1\)'
  expect row_unparsed fail 'instances.tsv:19: unparsed line'
  expect unit_unknown fail 'u_core\.u_misc is in no unit'
  expect count_off fail 'declares 26 components and lists 25'
  expect def_other fail 'is not the layout that the sign-off run read'
else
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
fi

if [ $failed -ne 0 ]; then
  echo "$report selftest FAIL"
  exit 1
fi
echo "$report selftest PASS"
