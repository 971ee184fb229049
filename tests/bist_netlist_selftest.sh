#!/bin/bash
# Memory BIST check against a netlist with crossed BIST address bits
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/own_lib.sh

netlist=${1:?usage: bist_netlist_selftest.sh NETLIST}
work=$own_build/bist_netlist_selftest
mkdir -p "$work"
need_files "$netlist" || { echo "bist netlist selftest FAIL"; exit 1; }

# The netlist as it is must pass, or a failure proves nothing
if ! OWN_BUILD=$work/baseline bash tests/bist_netlist.sh "$netlist" > "$work/baseline.log" 2>&1; then
  grep -E '^bist netlist' "$work/baseline.log"
  echo "bist netlist selftest FAIL: the check fails already without a fault"
  exit 1
fi
echo "selftest: the netlist as it is passes"

# Cross BIST address bits 0 and 2 at the COEF macro, so that the stuck cell
# at 0x93 is logged at 0x96
"$python" - "$netlist" "$work/crossed.v" <<'PY' || exit 1
import re, sys
netlist, out = sys.argv[1:]
text = open(netlist).read()
match = re.search(r"\\u_core\.u_fir\.u_coef\.u_macro\s", text)
if not match:
    sys.exit("no COEF macro in the netlist")
end = text.index(";", match.start())
statement = text[match.start():end]
bus = re.search(r"\.A_BIST_ADDR\(\{([^}]*)\}\)", statement)
if not bus:
    sys.exit("no A_BIST_ADDR bus on the COEF macro")
bits = [bit.strip() for bit in bus.group(1).split(",")]
bits[-1], bits[-3] = bits[-3], bits[-1]
statement = statement[:bus.start(1)] + ", ".join(bits) + statement[bus.end(1):]
open(out, "w").write(text[:match.start()] + statement + text[end:])
print("selftest: A_BIST_ADDR[0] and [2] of the COEF macro are crossed")
PY

if OWN_BUILD=$work/crossed bash tests/bist_netlist.sh "$work/crossed.v" > "$work/crossed.log" 2>&1; then
  echo "FAIL selftest crossed: the check passed crossed address bits"
  echo "bist netlist selftest FAIL"
  exit 1
fi
if ! grep -q '^bist netlist: the stuck cell is not logged as injected' "$work/crossed.log" \
    || ! grep -q '^bist: log packet: macro 0, .*address 096' "$work/crossed.log"; then
  echo "FAIL selftest crossed: the check failed, but not on the address of the stuck cell"
  echo "bist netlist selftest FAIL"
  exit 1
fi
echo "PASS selftest crossed: $(grep -m1 '^bist: log packet' "$work/crossed.log")"
echo "bist netlist selftest PASS"
