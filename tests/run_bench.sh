#!/usr/bin/env bash
# Build the chip testbench with Verilator and run every case

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
runs=${*:-"workload tune trigger config turns resets bist history stall overrange stale"}
period=8.5106
mkdir -p "$build"

# take the RTL list from design.json, or every file in rtl/ while it has none
rtl=""
if [ -f design.json ]; then
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi
if [ -z "$rtl" ]; then
  rtl=$(ls rtl/*.sv)
fi

# build once for all runs
echo "bench: building into $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module vidin_bpm_tb -Mdir "$build/obj" -o vidin_bpm_tb -j "$(nproc)" \
    $rtl $(cat tb/bench.f) > "$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# run each case and judge it by its last line
passed=0
failed=0
for run in $runs; do
  start=$(date +%s.%N)
  "$build/obj/vidin_bpm_tb" +test="$run" +period_ns="$period" > "$build/$run.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  figures=$(grep '^FIGURE' "$build/$run.log" | tr '\n' ' ')
  # Verilator's own closing report starts with "- " and is skipped
  last=$(grep -v '^- ' "$build/$run.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$build/$run.log"; then
    passed=$((passed + 1))
    printf '%-10s PASS %6.1f s  %s\n' "$run" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf '%-10s FAIL %6.1f s  %s\n' "$run" "$seconds" "$figures"
    grep -m 5 -e 'BENCH FAIL' -e '%Error' "$build/$run.log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
