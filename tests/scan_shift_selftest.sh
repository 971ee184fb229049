#!/bin/bash
# Scan shift check against a netlist and a chain list with a fault each
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/own_lib.sh

usage="usage: scan_shift_selftest.sh NETLIST SCAN_CHAINS"
netlist=${1:?$usage}
chain_list=${2:?$usage}
work=$own_build/scan_shift_selftest
failed=0
mkdir -p "$work"
need_files "$netlist" "$chain_list" || { echo "scan shift selftest FAIL"; exit 1; }

# Find a chain that shifts on the netlist as it is
OWN_BUILD=$work/baseline bash tests/scan_shift.sh "$netlist" "$chain_list" > "$work/baseline.log" 2>&1
target=$(grep -oE '^chain [0-9]+: [0-9]+ pattern bits out after exactly' "$work/baseline.log" | tail -1 | cut -d' ' -f2 | tr -d :)
if [ -z "$target" ]; then
  grep -E '^(FAIL|scan shift)' "$work/baseline.log"
  echo "scan shift selftest FAIL: no chain shifts on $netlist, so a broken one cannot be told apart"
  exit 1
fi
echo "selftest: chain $target shifts on the netlist as it is"

# Take a flip-flop from the middle of that chain off the scan_en tree. Its D
# must not come from a flip-flop of the same chain through buffers alone,
# since the shifted pattern can then come out right by chance.
"$python" - "$netlist" "$chain_list" "$target" "$work/scan_enable.v" <<'PY' || exit 1
import re, sys
netlist, chain_list, target, out = sys.argv[1:]
names = [line.split()[1].replace("\\", "") for line in open(chain_list) if line.split()[:1] == [target]]
text = open(netlist).read()
cells = {}
drivers = {}
for match in re.finditer(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.S | re.M):
    master, instance, body = match.groups()
    pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)", body, re.S))
    cells[instance] = (master, pins, match.start())
    for pin in ("Q", "X", "Y"):
        if pin in pins:
            drivers[pins[pin]] = instance
def source(net):
    instance = drivers.get(net)
    while instance and re.match(r"sg13g2_(buf|inv|dly)", cells[instance][0]):
        instance = drivers.get(cells[instance][1].get("A"))
    return instance
chain = set(names)
name = next(name for name in names[len(names) // 2:] if source(cells[name][1]["D"]) not in chain)
start = cells[name][2]
end = text.index(";", start)
statement, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"no single SCE pin on {name}")
open(out, "w").write(text[:start] + statement + text[end:])
print(f"selftest: {name} of chain {target} takes its D input while shifting")
PY

# Drop one flip-flop of that chain from the chain list
awk -v chain="$target" '$1 == chain && !dropped && ++seen == 3 { dropped = 1; next } { print }' "$chain_list" > "$work/short_list.txt"

# Copy the middle flip-flop of that chain outside every chain under a name
# that is not a spare's
"$python" - "$netlist" "$chain_list" "$target" "$work/unchained.v" <<'PY' || exit 1
import re, sys
netlist, chain_list, target, unchained_netlist = sys.argv[1:]
lines = open(chain_list).read().splitlines()
names = [line.split()[1].replace("\\", "") for line in lines if line.split()[:1] == [target]]
name = names[len(names) // 2]
text = open(netlist).read()
match = re.search(r"(\\" + re.escape(name) + r" |\b" + re.escape(name) + r"\s*\()", text)
if not match:
    sys.exit(f"no instance {name}")
start = match.start()
end = text.index(";", start)
statement_start = text.rindex(";", 0, start) + 1
copy, count = re.subn(r"\.Q\([^)]*\)", ".Q()", text[statement_start:end])
if count != 1:
    sys.exit(f"no single Q pin on {name}")
copy = copy.replace(match.group(0), "selftest_unchained_flop " if match.group(0).startswith("\\") else "selftest_unchained_flop (", 1)
open(unchained_netlist, "w").write(text[:end + 1] + copy + ";" + text[end + 1:])
print(f"selftest: {name} of chain {target} copied outside the chains")
PY

# Move the D input of one unused spare flip-flop, and the RESET_B of another,
# off the tie nets onto nets of that chain's middle flip-flop. Both spares are
# then used, but no chain holds them.
spares=$("$python" - "$netlist" "$chain_list" "$target" "$work/spare_d.v" "$work/spare_reset.v" <<'PY'
import re, sys
netlist, chain_list, target, d_netlist, reset_netlist = sys.argv[1:]
text = open(netlist).read()
ties = set(re.findall(r"\.L_(?:LO|HI)\(\s*(\\\S+ |[^()\s]+)\s*\)", text))
statements = {}
for match in re.finditer(r"\bsg13g2_sdf\w+\s+(\\\S+ |\w+)\s*\((.*?)\);", text, re.S):
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)", match.group(2)))
    statements[match.group(1).strip().lstrip("\\")] = (match.start(), match.end(), pins)
chained = {line.split()[1].replace("\\", "") for line in open(chain_list) if line.split()}
unused = sorted(name for name, (_start, _end, pins) in statements.items()
                if name.startswith("spare_") and name not in chained
                and pins.get("D") in ties and pins.get("RESET_B") in ties)
if len(unused) < 2:
    sys.exit("fewer than two unused spare flip-flops")
names = [line.split()[1].replace("\\", "") for line in open(chain_list) if line.split()[:1] == [target]]
middle = names[len(names) // 2]
reset = next((statements[name][2]["RESET_B"] for name in names[len(names) // 2:]
              if statements[name][2].get("RESET_B") not in ties), None)
if reset is None:
    sys.exit(f"no flip-flop of chain {target} after {middle} has a reset net")

def move(spare, pin, net, out):
    start, end, _pins = statements[spare]
    net += " " if net.startswith("\\") else ""
    statement, count = re.subn(r"\." + pin + r"\([^)]*\)", lambda _match: f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"no single {pin} pin on {spare}")
    open(out, "w").write(text[:start] + statement + text[end:])

move(unused[0], "D", statements[middle][2]["D"], d_netlist)
move(unused[1], "RESET_B", reset, reset_netlist)
print(unused[0], unused[1])
PY
) || { echo "scan shift selftest FAIL: no spare flip-flops to use"; exit 1; }
read -r spare_d spare_reset <<< "$spares"
echo "selftest: $spare_d takes its D from chain $target, and $spare_reset its RESET_B"

# Pick a compared flip-flop whose D input comes straight from an inverter.
# Turn that inverter into a buffer in the reference only, tie the same
# flip-flop's SCE high in a copy of the netlist, leave its D open in another,
# and drive that D from the output of the unused spare in a third.
if ! grep -q '^scan shift PASS' "$work/baseline.log"; then
  grep -E '^(FAIL|scan shift)' "$work/baseline.log"
  echo "scan shift selftest FAIL: the netlist as it is fails, so a broken capture cannot be told apart"
  exit 1
fi
capture=$("$python" - "$netlist" "$work/baseline/scan_shift/capture.json" "$work/inverter.v" \
    "$work/capture_scan_enable.v" "$work/floating.v" "$spare_d" "$work/spare_output.v" <<'PY'
import json, re, sys
netlist, records, inverter_netlist, scan_enable_netlist, floating_netlist, spare, spare_netlist = sys.argv[1:]
text = open(netlist).read()

def statement(name):
    match = re.search(r"\\" + re.escape(name) + r" |\b" + re.escape(name) + r"\s*\(", text)
    if not match:
        return None
    return match.start(), text.index(";", match.start())

for record in json.load(open(records)):
    if record["expected"] not in "01" or record["seen"] != record["expected"] or record["held"]:
        continue
    start, end = statement(record["flop"])
    pin = re.search(r"\.D\((\\\S+ |[^()\s]+)\s*\)", text[start:end])
    if not pin:
        continue
    output = re.search(r"\.Y\(" + re.escape(pin.group(1).strip()) + r"\s*\)", text)
    if not output:
        continue
    inverter_start = text.rindex(";", 0, output.start()) + 1
    inverter_end = text.index(";", output.start())
    inverter = text[inverter_start:inverter_end]
    if inverter.split()[0] != "sg13g2_inv_1":
        continue
    buffer = inverter.replace("sg13g2_inv_1", "sg13g2_buf_1", 1).replace(".Y(", ".X(", 1)
    open(inverter_netlist, "w").write(text[:inverter_start] + buffer + text[inverter_end:])
    flop, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(1'b1)", text[start:end])
    if count != 1:
        sys.exit(f"no single SCE pin on {record['flop']}")
    open(scan_enable_netlist, "w").write(text[:start] + flop + text[end:])
    flop = text[start:end].replace(pin.group(0), ".D(selftest_floating)", 1)
    open(floating_netlist, "w").write(text[:start] + flop + text[end:])
    spare_start, spare_end = statement(spare)
    output, count = re.subn(r"\.Q\([^)]*\)", ".Q(selftest_spare_out)", text[spare_start:spare_end])
    if count == 0:
        output = re.sub(r"\(", "(.Q(selftest_spare_out),\n    ", output, count=1)
    flop = text[start:end].replace(pin.group(0), ".D(selftest_spare_out)", 1)
    edits = sorted([(start, end, flop), (spare_start, spare_end, output)], reverse=True)
    edited = text
    for edit_start, edit_end, replacement in edits:
        edited = edited[:edit_start] + replacement + edited[edit_end:]
    open(spare_netlist, "w").write(edited)
    print(record["chain"], record["position"], record["flop"])
    break
else:
    sys.exit("no compared flip-flop is driven by an inverter")
PY
) || { echo "scan shift selftest FAIL: no flip-flop to break the capture with"; exit 1; }
read -r capture_chain capture_position capture_flop <<< "$capture"
echo "selftest: $capture_flop, position $capture_position of chain $capture_chain, is broken for the capture"

# Expect the check to fail on the named chain
expect_fail() {
  local label=$1 line=$2
  shift 2
  if OWN_BUILD=$work/$label bash tests/scan_shift.sh "$@" > "$work/$label.log" 2>&1; then
    echo "FAIL selftest $label: the check passed a broken chain"
    failed=1
  elif grep -qE "$line" "$work/$label.log"; then
    echo "PASS selftest $label: $(grep -m1 -E "$line" "$work/$label.log")"
  else
    echo "FAIL selftest $label: the check failed, but without '$line'"
    failed=1
  fi
}

expect_fail scan_enable "^FAIL chain $target: pattern not seen" "$work/scan_enable.v" "$chain_list"
expect_fail chain_list "^FAIL chain $target: the chain list has" "$netlist" "$work/short_list.txt"
expect_fail unchained "^FAIL chains hold [0-9]+ of [0-9]+ scan flip-flops that are not unused spares" \
  "$work/unchained.v" "$chain_list"
expect_fail spare_d "^FAIL used spare $spare_d is in no chain" "$work/spare_d.v" "$chain_list"
expect_fail spare_reset "^FAIL used spare $spare_reset is in no chain" "$work/spare_reset.v" "$chain_list"
expect_fail capture_reference "^FAIL chain $capture_chain position $capture_position: " \
  "$netlist" "$chain_list" "$work/inverter.v"
expect_fail capture_scan_enable "^FAIL .* takes its scan input at the .* of the capture" \
  "$work/capture_scan_enable.v" "$chain_list"
expect_fail floating "^FAIL nets read but not driven: 1, such as selftest_floating" \
  "$work/floating.v" "$chain_list"
expect_fail spare_output "^FAIL nets read but not driven: 1, such as selftest_spare_out" \
  "$work/spare_output.v" "$chain_list"

if [ $failed -ne 0 ]; then
  echo "scan shift selftest FAIL"
  exit 1
fi
echo "scan shift selftest PASS"
