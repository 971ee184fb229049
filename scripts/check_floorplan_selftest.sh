#!/bin/bash
# Floorplan check against deliberately broken copies of a placed DEF
set -uo pipefail
cd "$(dirname "$0")/.."

def=${1:?usage: check_floorplan_selftest.sh PLACED_DEF}
work=build/check_floorplan_selftest
mkdir -p "$work"
failed=0

# expect the check to fail with the named item
expect_fail() {
  local label=$1 item=$2 bad=$3
  if bash scripts/check_floorplan.sh "$bad" > "$work/$label.log" 2>&1; then
    echo "FAIL selftest $label: the check passed a broken layout"
    failed=1
  elif grep -q "^FAIL $item" "$work/$label.log"; then
    echo "PASS selftest $label: the check failed on $item"
  else
    echo "FAIL selftest $label: the check failed, but not on $item"
    failed=1
  fi
}

# turn one SRAM to an illegal orientation
awk 'done == 0 && /RM_IHPSG13_1P_512x64/ && /PLACED|FIXED/ { sub(/\) (N|FS|FN|S) ;/, ") E ;"); done = 1 } { print }' "$def" > "$work/orientation.def"
expect_fail orientation macro_orientation "$work/orientation.def"

# move the up_clk pad's row entry onto the west side's coordinates of adc_clk
adc=$(grep -m1 -A2 ' u_pad_adc_clk ' "$def" | grep -oE '(PLACED|FIXED) \( [0-9-]+ [0-9-]+ \) [A-Z]+' | head -1)
awk -v spot="$adc" 'done == 0 && / u_pad_up_clk / { pending = 1 } pending && /PLACED|FIXED/ { sub(/(PLACED|FIXED) \( [0-9-]+ [0-9-]+ \) [A-Z]+/, spot); pending = 0; done = 1 } { print }' "$def" > "$work/pad_side.def"
expect_fail pad_side pad_sides "$work/pad_side.def"

# move COEF onto the west core edge in front of the adca_d2 pad
pad_y=$(grep -m1 -E '^ *- u_pad_adca_d2 ' "$def" | grep -oE '(PLACED|FIXED) \( [0-9-]+ [0-9-]+ \)' | awk '{print $4}')
row_x=$(awk '/^ROW / { if (min == "" || $4 < min) min = $4 } END { print min }' "$def")
awk -v x="$row_x" -v y="$pad_y" '/^ *- [^ ]*u_coef[^ ]*u_macro / { sub(/(PLACED|FIXED) \( [0-9-]+ [0-9-]+ \)/, "FIXED ( " x " " y " )") } { print }' \
  "$def" > "$work/coef_entry.def"
expect_fail coef_entry pad_entries_clear "$work/coef_entry.def"

# move one clock gate's test enable from the scan_en tree to a tie-low net
gate=$(grep -m1 -oE '^ *- [^ ]+ sg13g2_slgcp_1' "$def" | awk '{print $2}')
tie=$(grep -m1 -oE '^ *- [^ ]+ sg13g2_tielo' "$def" | awk '{print $2}')
awk -v gate="$gate" -v tie="$tie" '
  function cut(text, piece,    at) {
    at = index(text, piece)
    return at ? substr(text, 1, at - 1) substr(text, at + length(piece)) : text
  }
  /^NETS/ { nets = 1 }
  nets { line = cut($0, "( " gate " SCE )") }
  nets && (at = index(line, "( " tie " L_LO )")) {
    line = substr(line, 1, at - 1) "( " gate " SCE ) " substr(line, at)
  }
  { print nets ? line : $0 }' "$def" > "$work/gate_tied.def"
expect_fail gate_tied clock_gate_test_enables "$work/gate_tied.def"

if [ $failed -ne 0 ]; then
  echo "floorplan check selftest FAILED"
  exit 1
fi
echo "floorplan check selftest passed"
