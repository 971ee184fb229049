#!/bin/bash
# Floorplan check against deliberately broken copies of a placed or routed DEF
set -uo pipefail
cd "$(dirname "$0")/.."

def=${1:?usage: check_floorplan_selftest.sh DEF}
work=${OWN_BUILD:-build}/check_floorplan_selftest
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

# give a falling-edge flip-flop of a core_clk chain a spare's name, so that a
# used spare sits beside flip-flops of the other edge
sed 's/u_core\.u_up_link\.up_clk\$_DFF_NN0_/spare_selftest_edge/g' "$def" > "$work/spare_edge.def"
expect_fail spare_edge scan_chains "$work/spare_edge.def"

# The repairs of the tree and routing stages put inverter pairs on scan links
# and wires on the top metals, so the next two cases take a DEF whose signal
# nets are routed (the supply grid's routes do not count)
if awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } nets && / ROUTED Metal/ { found = 1; exit } END { exit !found }' "$def"; then
# Take one inverter out of an inverter pair on a scan link, by moving the
# scan input from the second inverter's output to the first one's
if python3 - "$def" "$work/odd_link.def" <<'PY'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("END NETS")
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
masters = dict(re.findall(r"\n\s*- (\S+) (\S+)", components))
blocks = re.split(r"\n(?=\s*- )", text[start:end])
drivers = {}
pins = {}
for index, block in enumerate(blocks):
    name = re.match(r"\s*- (\S+)", block)
    if not name:
        continue
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+ ROUTED")[0])
    pins[name.group(1)] = (index, connections)
    for instance, pin in connections:
        if pin == "Y" and "inv" in masters.get(instance, ""):
            drivers[name.group(1)] = instance
inputs = {}
for net, (index, connections) in pins.items():
    for instance, pin in connections:
        if pin == "A" and "inv" in masters.get(instance, ""):
            inputs[instance] = net
for net, instance in drivers.items():
    first = inputs.get(instance)
    if first not in drivers:
        continue
    for flop, pin in pins[net][1]:
        if pin == "SCD":
            moved = f"( {flop} SCD )"
            second_index = pins[net][0]
            first_index = pins[first][0]
            blocks[second_index] = blocks[second_index].replace(moved, "", 1)
            blocks[first_index] = re.sub(r"(\s*- \S+)", lambda match: match.group(1) + " " + moved, blocks[first_index], count=1)
            open(target, "w").write(text[:start] + "\n".join(blocks) + text[end:])
            print(f"selftest: {flop} takes its scan input before the second inverter of {net}")
            sys.exit(0)
sys.exit(1)
PY
then
  expect_fail odd_link scan_chains "$work/odd_link.def"
else
  echo "FAIL selftest odd_link: no scan link with an inverter pair to break"
  failed=1
fi

# move one routed signal segment onto TopMetal1, where a routed DEF has wires
  awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } nets && done == 0 && / ROUTED Metal5 / { sub(/ ROUTED Metal5 /, " ROUTED TopMetal1 "); done = 1 } { print }' "$def" > "$work/top_metal.def"
  expect_fail top_metal signal_top_layer "$work/top_metal.def"
else
  echo "placed DEF: the odd_link and top_metal cases need a routed DEF and are not run"
fi

if [ $failed -ne 0 ]; then
  echo "floorplan check selftest FAILED"
  exit 1
fi
echo "floorplan check selftest passed"
