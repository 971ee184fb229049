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

# Take the middle flip-flop of that chain off the scan_en tree
"$python" - "$netlist" "$chain_list" "$target" "$work/scan_enable.v" <<'PY' || exit 1
import re, sys
netlist, chain_list, target, out = sys.argv[1:]
names = [line.split()[1].replace("\\", "") for line in open(chain_list) if line.split()[:1] == [target]]
name = names[len(names) // 2]
text = open(netlist).read()
start = text.find("\\" + name + " ")
if start < 0:
    start = re.search(r"\s" + re.escape(name) + r"\s*\(", text).start() + 1
end = text.index(";", start)
statement, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"no single SCE pin on {name}")
open(out, "w").write(text[:start] + statement + text[end:])
print(f"selftest: {name} of chain {target} takes its D input while shifting")
PY

# Drop one flip-flop of that chain from the chain list
awk -v chain="$target" '$1 == chain && !dropped && ++seen == 3 { dropped = 1; next } { print }' "$chain_list" > "$work/short_list.txt"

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

if [ $failed -ne 0 ]; then
  echo "scan shift selftest FAIL"
  exit 1
fi
echo "scan shift selftest PASS"
