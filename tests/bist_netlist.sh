#!/bin/bash
# Memory BIST on a netlist, clean and with stuck-at cells injected through the SRAM model
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/own_lib.sh

netlist=${1:?usage: bist_netlist.sh NETLIST}
work=$own_build/bist_netlist
faults=${BIST_FAULTS:-tests/bist_faults.txt}
runs=${BIST_RUNS:-4}
bench=(tb/bench_pkg.sv tb/adc_source.sv tb/dn_source.sv tb/up_monitor.sv tb/vidin_bpm_tb.sv)
mkdir -p "$work"
rm -f "$work/runs.log" "$work/chip_bench.log" "$own_build/bist_netlist.log" "$own_build/bist_netlist_excerpt.txt"

run_checks() {
  local failed=0
  if ! need_files "$netlist" "$faults" "${netlist_models[@]}" "${bench[@]}" tests/bist_faults_tb.sv \
      tests/bist_faults.py tests/cases/bist/ops.hex; then
    echo "bist netlist FAIL"
    return 1
  fi

  # Run 0 tests all nine macros clean, later runs hold the listed stuck-at cells
  echo "bist netlist: $runs runs of every macro, stuck-at cells from $faults, log in $work/runs.log"
  simulate --netlist bist_faults_tb "$work/runs.log" "${netlist_models[@]}" tb/bench_pkg.sv "$netlist" \
    tests/bist_faults_tb.sv +sram_init=x +runs=$runs +faults=$faults &
  follow "$work/runs.log" '^bist: run' $! || failed=1
  "$python" tests/bist_faults.py "$faults" "$work/runs.log" --runs "$runs" || failed=1

  # The chip testbench's BIST run: refused starts, discard, every macro clean, four faults
  echo "bist netlist: chip testbench, run bist, log in $work/chip_bench.log"
  simulate --netlist vidin_bpm_tb "$work/chip_bench.log" "${netlist_models[@]}" "$netlist" "${bench[@]}" \
    +test=bist &
  follow "$work/chip_bench.log" '^bench: (BIST done|stuck)|^BENCH FAIL' $! || failed=1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/chip_bench.log" 2>/dev/null | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$work/chip_bench.log"; then
    echo "bist netlist: chip testbench passed, $(grep -m1 -E '^bench: [0-9]+ turn records' "$work/chip_bench.log" | cut -c8-)"
  else
    echo "bist netlist: chip testbench failed"
    failed=1
  fi

  took "bist netlist"
  if [ "$failed" -ne 0 ]; then
    echo "bist netlist FAIL"
    return 1
  fi
  echo "bist netlist PASS"
}

run_checks 2>&1 | tee "$own_build/bist_netlist.log"
status=${PIPESTATUS[0]}

# Keep the lines that name the layout, the faults and the verdicts
{
  echo "bist netlist of $netlist, written from ${OWN_DEF:-a layout not named}"
  if [ -n "${OWN_DEF:-}" ] && [ -f "$OWN_DEF" ]; then
    echo "layout md5 $(md5sum < "$OWN_DEF" | cut -d' ' -f1), written $(date -u -r "$OWN_DEF" '+%Y-%m-%d %H:%M UTC')"
  fi
  grep -E '^(FAIL|run [0-9]+:|bist netlist: chip testbench (passed|failed)|bist netlist (took|PASS|FAIL))' "$own_build/bist_netlist.log"
} > "$own_build/bist_netlist_excerpt.txt"
exit "$status"
