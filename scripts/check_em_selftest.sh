#!/bin/bash
# Electromigration check against synthetic grids
set -uo pipefail
cd "$(dirname "$0")/.."

python=${PYTHON:-/usr/bin/python3}
work=${OWN_BUILD:-build/own}/check_em_selftest
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
failed=0
mkdir -p "$work"
if ! "$python" scripts/own_fixtures.py em "$work" --lef "$lef"; then
  echo "check_em selftest FAIL: no fixtures"
  exit 1
fi

# Run the check on one case and expect its verdict and a line of its output
expect() {
  local case=$1 verdict=$2 line=$3
  shift 3
  local log=$work/$case.log
  "$python" scripts/check_em.py "$work/${case%%+*}" "$@" > "$log" 2>&1
  local status=$?
  if [ "$verdict" = pass ] && [ $status -ne 0 ]; then
    echo "FAIL selftest $case: the check failed a good grid"
    failed=1
  elif [ "$verdict" = fail ] && [ $status -eq 0 ]; then
    echo "FAIL selftest $case: the check passed a bad grid"
    failed=1
  elif ! grep -qE "$line" "$log"; then
    echo "FAIL selftest $case: the check gave the right verdict without the line '$line'"
    failed=1
  else
    echo "PASS selftest $case: $(grep -m1 -E "$line" "$log" | sed 's/  */ /g')"
  fi
}

# Each case names its DEF in report.json, as a sign-off run does
expect good pass '^VDD +wire +Metal4 .* 99\.0%$'
expect good+via pass '^VDD +via +Via4 .* 4 cuts .* 99\.0%$' --worst 20
expect good+given_def pass 'electromigration PASS' --def "$work/grid.def"
expect wire_over fail '^VDD +wire +Metal4 .* 101\.0%$'
expect via_over fail '^VDD +via +Via4 .* 4 cuts .* 101\.0%$'
expect good+halved_lef fail '^VDD +wire +Metal4 .* 198\.0%$' --lef "$work/halved_metal4.lef"
expect not_a_number fail 'is not a number'
expect short_row fail 'unparsed line'
expect no_vss fail 'no current file'
expect off_metal fail 'segments lie on no metal of the DEF'
expect def_changed fail 'has changed since the sign-off run'
expect exported pass 'electromigration PASS'
expect no_def fail 'names 0 DEF files and the run has no layout/final.def'
expect relative pass 'electromigration PASS'

if [ $failed -ne 0 ]; then
  echo "check_em selftest FAIL"
  exit 1
fi
echo "check_em selftest PASS"
