#!/bin/bash
# Write the netlist of a layout DEF
set -euo pipefail
cd "$(dirname "$0")/.."

def=${1:?usage: write_netlist.sh DEF NETLIST}
out=${2:?usage: write_netlist.sh DEF NETLIST}
test -f "$def" || { echo "FAIL $def is missing"; exit 1; }
command -v openroad > /dev/null || { echo "FAIL openroad is not on the path"; exit 1; }

# views as the flow reads them
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef
export LEF_FILES="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
export DEF_FILE=$def
export NETLIST_OUT=$out.tmp
mkdir -p "$(dirname "$out")"

# write beside the target and move it in place only when complete
rm -f "$out" "$out.tmp"
if ! openroad -no_splash -exit scripts/write_netlist.tcl > "$out.log" 2>&1; then
  tail -20 "$out.log"
  echo "FAIL no netlist from $def"
  exit 1
fi
grep -q '^endmodule' "$out.tmp" || { echo "FAIL the netlist of $def is incomplete"; exit 1; }
mv "$out.tmp" "$out"
tail -1 "$out.log"
