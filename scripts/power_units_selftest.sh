#!/bin/bash
# Power by unit on small sign-off folders
set -uo pipefail
cd "$(dirname "$0")/.."

python=${PYTHON:-/usr/bin/python3}
work=${OWN_BUILD:-build/own}/power_units_selftest
failed=0
rm -rf "$work"
mkdir -p "$work"
if ! "$python" tests/fixtures/power_fixture.py "$work"; then
  echo "power_units selftest FAIL: no fixtures"
  exit 1
fi

# Run the report on one case and expect its verdict and a line of its output
expect() {
  local case=$1 verdict=$2 line=$3
  local log=$work/$case.log
  "$python" scripts/power_units.py "$work/$case" "$work/$case/final.def" -o "$work/$case.rst" > "$log" 2>&1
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

if [ $failed -ne 0 ]; then
  echo "power_units selftest FAIL"
  exit 1
fi
echo "power_units selftest PASS"
