#!/bin/bash
# Survivors of the low-power copy's mutant draw, each against the plain copy
#
# The sign-off's mutant check leaves five mutants of the low-power copy
# undecided (doc/verification, known limits). Each is made here as a change of
# a copy of the RTL and compared with the unchanged copy: by the unit proof of
# the module it sits in where that module holds all of its effect, and by the
# bench's runs on both chips side by side, with rst_n pulses, compared at
# every clock edge. Two control changes of the same kind must fail both ways.
#
#   survivor 8   sram_512x64: men held at 1 in the read register's load enable
#   survivor 12  mixer: bit 0 of channel 1's product stuck at 1
#   survivor 18  FFT0's clock gate: test enable inverted
#   survivor 24  datapath reset synchronizer: test_mode bypass select held at 1
#   survivor 29  tune engine: capture without its reset
#   control      mixer: bit 13 of channel 1's product stuck at 1
#   control      sram_512x64: read register's load enable held at 0
#
# The side-by-side runs compare what the bench's stimuli reach; they are not a
# proof. Survivors 18 and 24 change a signal that leaves their module (the
# macro clock, the datapath reset), so no unit proof is made of them. The unit
# proof of survivor 29 times out (the engine's multipliers and divider), which
# the script counts as failed: it is a listed miss (doc/verification).
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: mutant_survivors.sh SRC [WORK]   (SRC: the low-power copy, with rtl/, tb/ and design.json)"
src=${1:?$usage}
work=${2:-build/mutant_survivors}
python=${PYTHON:-python3}
time_limit=${SURVIVOR_TIME_LIMIT:-300}
jobs=${SURVIVOR_JOBS:-4}

for file in "$src/rtl/mixer.sv" "$src/rtl/sram_512x64.sv" "$src/rtl/tune_engine.sv" \
  "$src/rtl/tune_estimator.sv" "$src/rtl/bpm_core.sv" "$src/design.json" \
  tests/lp/unit_proofs.py tests/lp/diff_sim.py; do
  if [ ! -f "$file" ]; then
    echo "mutant_survivors: $file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# name @ file @ change (sed) @ unit proved, or - @ expected outcome
cases=(
  "s8@sram_512x64.sv@s/(men \& ren)/(1'b1 \& ren)/@sram_512x64@equal"
  "s12@mixer.sv@s/product <= sample \* factor_signed;/product <= (sample * factor_signed) | ((channel == 1) ? 30'sd1 : 30'sd0);/@mixer@equal"
  "s18@tune_estimator.sv@/u_fft0 (/,/);/s/\.scan_en   (scan_en)/.scan_en   (~scan_en)/@-@equal"
  "s24@bpm_core.sv@/u_dp_rst (/,/);/s/\.test_mode (test_mode)/.test_mode (1'b1)/@-@equal"
  "s29@tune_engine.sv@/if (!rst_n) begin/,/end else begin/{/capture   <= 1'b0;/d}@tune_engine@equal"
  "c13@mixer.sv@s/product <= sample \* factor_signed;/product <= (sample * factor_signed) | ((channel == 1) ? 30'sd8192 : 30'sd0);/@mixer@differ"
  "c0@sram_512x64.sv@s/(men \& ren)/(men \& 1'b0)/@sram_512x64@differ"
)

passed=0
failed=0
report() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-4s %-10s %-13s %-8s %s\n' "$2" "$3" "$4" "$5" "$6" | tee -a "$work/table.txt"
}
printf '%-4s %-10s %-13s %-8s %s\n' case method unit expected outcome | tee "$work/table.txt"

for entry in "${cases[@]}"; do
  IFS='@' read -r name file change unit expect <<< "$entry"
  tree="$work/$name/src"
  mkdir -p "$tree"
  cp -r "$src/rtl" "$tree/"
  sed -i "$change" "$tree/rtl/$file"
  lines=$(diff "$src/rtl/$file" "$tree/rtl/$file" | grep -c '^>\|^<')
  if [ "$lines" -lt 1 ] || [ "$lines" -gt 2 ]; then
    report fail "$name" change "$file" "$expect" "the change touched $lines lines of $file instead of one"
    continue
  fi
  diff "$src/rtl/$file" "$tree/rtl/$file" > "$work/$name/change.diff"

  # unit proof of the module that holds the change
  if [ "$unit" != - ]; then
    "$python" tests/lp/unit_proofs.py "$src" "$tree" --unit "$unit" --out "$work/$name/proof" \
      --time-limit "$time_limit" > "$work/$name/proof.log" 2>&1
    verdict=$(grep -E "^unit proofs: $unit: (PASS|FAIL)" "$work/$name/proof.log" | tail -n 1)
    if [ -z "$verdict" ]; then
      report fail "$name" proof "$unit" "$expect" "no verdict in $work/$name/proof.log"
    elif { [ "$expect" = equal ] && [[ "$verdict" == *": PASS"* ]]; } ||
         { [ "$expect" = differ ] && [[ "$verdict" == *": FAIL"* ]]; }; then
      report ok "$name" proof "$unit" "$expect" "${verdict#unit proofs: }"
    else
      report fail "$name" proof "$unit" "$expect" "${verdict#unit proofs: }"
    fi
  fi

  # the bench's runs on both chips, pins compared at every clock edge
  "$python" tests/lp/diff_sim.py "$src" "$tree" --out "$work/$name/sim" --jobs "$jobs" \
    > "$work/$name/sim.log" 2>&1
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$name/sim.log" | tail -n 1)
  if [ -z "$line" ]; then
    report fail "$name" simulation - "$expect" "no result in $work/$name/sim.log"
    continue
  fi
  runs_failed=$(echo "$line" | cut -d' ' -f3)
  first=$(grep -m 1 -E 'LP DIFF at' "$work/$name/sim.log" | sed 's/^diff_sim: //')
  if [ "$expect" = equal ] && [ "$runs_failed" -eq 0 ]; then
    report ok "$name" simulation - "$expect" "$line, up_d and up_clk equal at every edge"
  elif [ "$expect" = differ ] && [ "$runs_failed" -gt 0 ]; then
    report ok "$name" simulation - "$expect" "$line; first: ${first:-no LP DIFF line}"
  else
    report fail "$name" simulation - "$expect" "$line ${first:+; first: $first}"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
