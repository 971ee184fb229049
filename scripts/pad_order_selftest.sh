#!/bin/bash
# Pad-order check against copies of a placed DEF with two pads swapped
set -uo pipefail
cd "$(dirname "$0")/.."

def=${1:?usage: pad_order_selftest.sh PLACED_DEF [RULE_DEF]}
# the same die floorplanned by the 1.0 rule, which the check must fail, and
# the check's options of the level
rule_def=${2:-}
flags=${PAD_ORDER_FLAGS:-}
python=${PYTHON:-/usr/bin/python3}
work=${OWN_BUILD:-build/own}/pad_order_selftest
failed=0
mkdir -p "$work"

# Swap the places and orientations of two components of a DEF into DEF.new
swap() {
  local first=$1 second=$2 copy=$3
  awk -v first="$first" -v second="$second" '
    function spot(line) { return match(line, /(FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \) [A-Z]+/) ? substr(line, RSTART, RLENGTH) : "" }
    FNR == NR { if ($1 == "-" && $2 == first) a = spot($0); if ($1 == "-" && $2 == second) b = spot($0); next }
    $1 == "-" && $2 == first && a != "" && b != "" { sub(/(FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \) [A-Z]+/, b); swapped++ }
    $1 == "-" && $2 == second && a != "" && b != "" { sub(/(FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \) [A-Z]+/, a); swapped++ }
    { print }
    END { if (swapped != 2) exit 1 }' "$copy" "$copy" > "$copy.new"
}

# Run the check on one DEF and expect its verdict and a line of its output
expect() {
  local case=$1 verdict=$2 line=$3
  local log=$work/$case.log
  "$python" scripts/pad_order.py --check $flags "$work/$case.def" > "$log" 2>&1
  local status=$?
  if [ "$verdict" = pass ] && [ $status -ne 0 ]; then
    echo "FAIL selftest $case: the check failed the placed order"
    failed=1
  elif [ "$verdict" = fail ] && [ $status -eq 0 ]; then
    echo "FAIL selftest $case: the check passed a bad order"
    failed=1
  elif ! grep -qE "$line" "$log"; then
    echo "FAIL selftest $case: the check gave the right verdict without the line '$line'"
    failed=1
  else
    echo "PASS selftest $case: $(grep -m1 -E "$line" "$log")"
  fi
}

if [ ! -f "$def" ]; then
  echo "pad order selftest FAIL: no DEF at $def"
  exit 1
fi
cp "$def" "$work/placed.def"
expect placed pass '^pad order PASS'

# Each case swaps two pads in a copy of the placed DEF, and the moved pair
# swaps twice to carry a whole supply pair to the south end of the east side.
cases="cross_side:u_pad_adca_d3:u_pad_up_d3 bus_order:u_pad_adcb_d4:u_pad_adcb_d5 \
  clock_side:u_pad_core_clk:u_pad_adc_clk supply_split:u_pad_vdd_north_1:u_pad_rst_n \
  pair_moved:u_pad_vdd_east:u_pad_up_d0:u_pad_vss_east:u_pad_up_d1"
for entry in $cases; do
  IFS=: read -r case pads <<< "$entry"
  cp "$def" "$work/$case.def"
  set -- ${pads//:/ }
  while [ $# -ge 2 ]; do
    if ! swap "$1" "$2" "$work/$case.def" || ! mv "$work/$case.def.new" "$work/$case.def"; then
      echo "FAIL selftest $case: $1 or $2 is not in $def"
      failed=1
    fi
    shift 2
  done
done
expect cross_side fail '^FAIL ADC bus A: adca_d\[3\] is on the east side'
expect bus_order fail '^FAIL bus adcb_d is out of order on the south side'
expect clock_side fail '^FAIL core clock and reset: core_clk is on the west side'
expect supply_split fail '^FAIL north: supply pad VDD in slot 1 has no VSS pad beside it'
expect pair_moved fail '^FAIL east: core supply pair in slots 1 and 2 is centred at'

# The 1.0 rule starts a core pair after the pads listed before it. On the
# compact die it puts the east pair and the north one-third pair about 100 um
# from their fixed positions.
if [ -n "$rule_def" ]; then
  if [ ! -f "$rule_def" ]; then
    echo "FAIL selftest rule_1_0: no DEF at $rule_def"
    failed=1
  else
    cp "$rule_def" "$work/rule_1_0.def"
    expect rule_1_0 fail '^FAIL east: core supply pair in slots [0-9]+ and [0-9]+ is centred at'
    expect rule_1_0 fail '^FAIL north: core supply pair in slots [0-9]+ and [0-9]+ is centred at'
  fi
fi

if [ $failed -ne 0 ]; then
  echo "pad order selftest FAIL"
  exit 1
fi
echo "pad order selftest PASS"
