# Settings shared by the own checks

python=${PYTHON:-/usr/bin/python3}
# the project's root, where the hooks are; a patched copy of the scripts runs elsewhere
project_root=${PROJECT_ROOT:-.}
own_build=${OWN_BUILD:-build/own}
sim_seconds=${SIM_SECONDS:-900}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# cell models of a netlist: the kit's cells and pads, the project's SRAMs
netlist_models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  tb/sram_fault_pkg.sv
  tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
  tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
)

# models under the RTL: the project's SRAMs and hand-placed cells
rtl_models=(
  tb/sram_fault_pkg.sv
  tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
  tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
  tb/cells/*.sv
)

# Fail unless every named file exists
need_files() {
  local file
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "missing file: $file"
      return 1
    fi
  done
}

# Run the simulation hook under a time limit
simulate() {
  local status
  timeout "$sim_seconds" "$project_root/tools/simulate.sh" "$@"
  status=$?
  if [ $status -eq 124 ]; then
    echo "simulation stopped after $sim_seconds s"
  elif [ $status -ne 0 ]; then
    echo "simulation exited with $status"
  fi
  return $status
}

# Print how long the script has run
start_time=$(date +%s.%N)
took() {
  echo "$1 took $(awk -v start="$start_time" -v now="$(date +%s.%N)" 'BEGIN { printf "%.1f", now - start }') s"
}

# Print the log lines that match a pattern while a background job writes
# them, then return the job's status
follow() {
  local log=$1 pattern=$2 job=$3 shown=0 count
  while kill -0 "$job" 2> /dev/null; do
    sleep 2
    count=$(grep -cE "$pattern" "$log" 2> /dev/null)
    if [ "${count:-0}" -gt "$shown" ]; then
      grep -E "$pattern" "$log" | sed -n "$((shown + 1)),${count}p"
      shown=$count
    fi
  done
  grep -E "$pattern" "$log" 2> /dev/null | tail -n +$((shown + 1))
  wait "$job"
}
