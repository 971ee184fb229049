#!/bin/bash
# Unknown-output check against an RTL and a netlist with a lost reset
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/own_lib.sh

netlist=${1:-}
work=$own_build/xcheck_selftest
failed=0
mkdir -p "$work"

# Expect the check to fail, naming the unknown output
expect_fail() {
  local label=$1 line=$2
  shift 2
  if OWN_BUILD=$work/$label bash tests/xcheck.sh "$@" > "$work/$label.log" 2>&1; then
    echo "FAIL selftest $label: the check passed a lost reset"
    failed=1
  elif grep -qE "$line" "$work/$label.log"; then
    echo "PASS selftest $label: $(grep -m1 -E "$line" "$work/$label.log")"
  else
    echo "FAIL selftest $label: the check failed, but without '$line'"
    failed=1
  fi
}

# The designs as they are must pass, or a failure proves nothing
if ! OWN_BUILD=$work/baseline bash tests/xcheck.sh $netlist > "$work/baseline.log" 2>&1; then
  grep -E '^xcheck' "$work/baseline.log"
  echo "xcheck selftest FAIL: the check fails already without a fault"
  exit 1
fi
echo "selftest: the designs as they are pass"

# Drop the reset of the up_clk toggle flip-flop from a copy of the RTL
mkdir -p "$work/rtl"
grep -q "up_clk <= 1'b0;" rtl/up_link.sv || { echo "xcheck selftest FAIL: rtl/up_link.sv has no up_clk reset to drop"; exit 1; }
sed "/up_clk <= 1'b0;/d" rtl/up_link.sv > "$work/rtl/up_link.sv"
expect_fail rtl_reset '^xcheck: up_clk unknown in [0-9]+ samples' --replace "$work/rtl/up_link.sv"

# Tie the reset pin of the same flip-flop high in a copy of the netlist
if [ -n "$netlist" ]; then
  "$python" - "$netlist" "$work/up_clk_reset.v" <<'PY' || exit 1
import re, sys
netlist, out = sys.argv[1:]
text = open(netlist).read()
match = re.search(r"\\u_core\.u_up_link\.up_clk\$\S*\s", text)
if not match:
    sys.exit("no up_clk flip-flop in the netlist")
end = text.index(";", match.start())
statement, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", text[match.start():end])
if count != 1:
    sys.exit("no single RESET_B pin on the up_clk flip-flop")
open(out, "w").write(text[:match.start()] + statement + text[end:])
print(f"selftest: {match.group(0).strip()} has its reset tied off")
PY
  expect_fail netlist_reset '^xcheck: up_clk unknown in [0-9]+ samples' "$work/up_clk_reset.v"
fi

if [ $failed -ne 0 ]; then
  echo "xcheck selftest FAIL"
  exit 1
fi
echo "xcheck selftest PASS"
