#!/bin/bash
# Floorplan and scan check on a placed or routed DEF
set -euo pipefail
cd "$(dirname "$0")/.."

def=${1:?usage: check_floorplan.sh PLACED_DEF}
test -f "$def" || { echo "FAIL setup: $def is missing"; exit 1; }

# views as the flow reads them
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef
export LEF_FILES="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $(ls $platform/lef/bondpad*.lef 2>/dev/null | head -1) $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
export DEF_FILE=$def
export KEEPOUT_UM=300
export UTIL_MIN_PCT=${UTIL_MIN_PCT:-50}
export UTIL_MAX_PCT=${UTIL_MAX_PCT:-60}
export FLOW_SETTINGS=${FLOW_SETTINGS:-flow/settings.tcl}

echo "floorplan check of $def"
openroad -no_splash -exit scripts/check_floorplan.tcl
