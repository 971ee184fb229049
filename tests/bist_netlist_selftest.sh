#!/bin/bash
# Memory BIST check against netlists with crossed BIST address and read data bits
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/own_lib.sh

netlist=${1:?usage: bist_netlist_selftest.sh NETLIST}
work=$own_build/bist_netlist_selftest
failed=0
mkdir -p "$work"
need_files "$netlist" || { echo "bist netlist selftest FAIL"; exit 1; }

# The netlist as it is must pass, or a failure proves nothing
echo "selftest: the netlist as it is, log in $work/baseline.log"
if ! OWN_BUILD=$work/baseline bash tests/bist_netlist.sh "$netlist" > "$work/baseline.log" 2>&1; then
  grep -E '^(FAIL|bist netlist)' "$work/baseline.log"
  echo "bist netlist selftest FAIL: the check fails already without a fault"
  exit 1
fi
echo "selftest: the netlist as it is passes"

# One clean run and one with two stuck-at cells
cat > "$work/faults.txt" <<'EOF'
1 0 093 13 1
1 6 1ff 63 1
EOF

# Cross A_BIST_ADDR[0] and [2] at COEF, so that the cell at 0x093 is logged
# at 0x096, and A_DOUT[63] and [62] at TRK3
"$python" - "$netlist" "$work/address.v" "$work/data.v" <<'PY' || exit 1
import re, sys
netlist, address_netlist, data_netlist = sys.argv[1:]
text = open(netlist).read()

def cross(text, macro, pin, first, second):
    match = re.search(r"\\" + re.escape(macro) + r"\s", text)
    if not match:
        sys.exit(f"no macro {macro} in the netlist")
    end = text.index(";", match.start())
    statement = text[match.start():end]
    bus = re.search(r"\." + pin + r"\(\{([^}]*)\}\)", statement)
    if not bus:
        sys.exit(f"no {pin} bus on {macro}")
    bits = [bit.strip() for bit in bus.group(1).split(",")]
    bits[-1 - first], bits[-1 - second] = bits[-1 - second], bits[-1 - first]
    statement = statement[:bus.start(1)] + ", ".join(bits) + statement[bus.end(1):]
    return text[:match.start()] + statement + text[end:]

open(address_netlist, "w").write(cross(text, "u_core.u_fir.u_coef.u_macro", "A_BIST_ADDR", 0, 2))
print("selftest: A_BIST_ADDR[0] and [2] of COEF are crossed")
open(data_netlist, "w").write(cross(text, "u_core.u_buffers.u_trk3.u_macro", "A_DOUT", 63, 62))
print("selftest: A_DOUT[63] and [62] of TRK3 are crossed")
PY

# Expect the check to fail with both lines
expect_fail() {
  local label=$1 missing=$2 extra=$3
  echo "selftest: $label, log in $work/$label.log"
  if BIST_FAULTS=$work/faults.txt BIST_RUNS=2 OWN_BUILD=$work/$label bash tests/bist_netlist.sh "$work/$label.v" \
      > "$work/$label.log" 2>&1; then
    echo "FAIL selftest $label: the check passed a fault reported at the wrong cell"
    failed=1
  elif grep -qE "$missing" "$work/$label.log" && grep -qE "$extra" "$work/$label.log"; then
    echo "PASS selftest $label: $(grep -m1 -E "$missing" "$work/$label.log")"
    echo "PASS selftest $label: $(grep -m1 -E "$extra" "$work/$label.log")"
  else
    echo "FAIL selftest $label: the check failed, but without '$missing' and '$extra'"
    grep -E '^FAIL' "$work/$label.log" | head -5
    failed=1
  fi
}

expect_fail address "^FAIL run 1: COEF address 0x093 bit 13 stuck-at-1: 0 failing reads .*missing" \
  "^FAIL run 1: COEF address 0x096 bit 13 reported in [0-9]+ failing reads, but no fault was injected"
expect_fail data "^FAIL run 1: TRK3 address 0x1ff bit 63 stuck-at-1: 0 failing reads .*missing" \
  "^FAIL run 1: TRK3 address 0x1ff bit 62 reported in [0-9]+ failing reads, but no fault was injected"

if [ $failed -ne 0 ]; then
  echo "bist netlist selftest FAIL"
  exit 1
fi
echo "bist netlist selftest PASS"
