#!/bin/bash
# BIST log fill check against a read path one stage deeper
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/own_lib.sh

sources_arg=${1:?usage: bist_log_fill_selftest.sh RTL_LIST_OR_DESIGN_JSON}
work=$own_build/bist_log_fill_selftest
stage_patch=tests/fixtures/bist_read_stage.patch
failed=0
rm -rf "$work"
mkdir -p "$work/deeper" "$work/counted"
need_files "$sources_arg" "$stage_patch" tests/bist_log_fill.sh tests/bist_faults_tb.sv tests/bist_faults.py \
  || { echo "bist log fill selftest FAIL"; exit 1; }

# Find the BIST unit among the sources
listing=$("$python" - "$sources_arg" <<'PY'
import json
import sys

path = sys.argv[1]
if path.endswith(".json"):
    names = json.load(open(path))["files"]
else:
    names = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
print("\n".join(names))
PY
) || { echo "bist log fill selftest FAIL: no sources in $sources_arg"; exit 1; }
mapfile -t sources <<< "$listing"
mbist=$(printf '%s\n' "${sources[@]}" | grep -E '(^|/)mbist\.sv$')
if [ "$(printf '%s' "$mbist" | grep -c .)" -ne 1 ] || [ ! -f "$mbist" ]; then
  echo "bist log fill selftest FAIL: no single mbist.sv in $sources_arg"
  exit 1
fi

# Register the read mux output and carry valid, tag and invert one stage
# further, leaving the reserved count at three stages
cp "$mbist" "$work/deeper/mbist.sv"
if ! patch --batch --forward --fuzz=0 --no-backup-if-mismatch -s "$work/deeper/mbist.sv" -i "$stage_patch"; then
  echo "bist log fill selftest FAIL: $stage_patch does not apply to $mbist"
  exit 1
fi
echo "selftest: $stage_patch applied to a copy of $mbist"

# Count the fourth stage in the reserved entries too
"$python" - "$work/deeper/mbist.sv" "$work/counted/mbist.sv" <<'PY' || { echo "bist log fill selftest FAIL"; exit 1; }
import sys

source, target = sys.argv[1:]
text = open(source).read()
old = "+ {2'd0, read_valid[2]};"
new = "+ {2'd0, read_valid[2]} + {2'd0, read_valid[3]};"
if text.count(old) != 1:
    sys.exit(f"the reserved count appears {text.count(old)} times in {source}, expected once")
open(target, "w").write(text.replace(old, new))
print("selftest: the reserved count of the second copy takes read_valid[3]")
PY

# Write a source list for each copy
for label in deeper counted; do
  printf '%s\n' "${sources[@]}" | sed "s|^$mbist\$|$work/$label/mbist.sv|" > "$work/$label.list"
  if ! grep -qx "$work/$label/mbist.sv" "$work/$label.list"; then
    echo "bist log fill selftest FAIL: no $label list"
    exit 1
  fi
done

# The deeper read path must pass a clean BIST of every macro
echo "selftest: clean BIST of every macro with the deeper read path, log in $work/clean.log"
echo "# no faults" > "$work/clean_faults.txt"
mapfile -t deeper_sources < "$work/deeper.list"
simulate bist_faults_tb "$work/clean.log" "${rtl_models[@]}" tb/bench_pkg.sv "${deeper_sources[@]}" \
  tests/bist_faults_tb.sv +runs=1 +mask=1ff +faults="$work/clean_faults.txt"
clean_status=$?
if [ $clean_status -eq 0 ] && "$python" tests/bist_faults.py "$work/clean_faults.txt" "$work/clean.log" --runs 1 \
    > "$work/clean_judge.log" 2>&1; then
  echo "PASS selftest clean: $(grep -m1 '^run 0:' "$work/clean_judge.log")"
else
  grep '^FAIL' "$work/clean_judge.log" 2> /dev/null | head -5
  echo "FAIL selftest clean: the deeper read path fails without faults, so it is no plausible timing fix"
  failed=1
fi

# The deeper read path with the old count must lose log entries, and fail for nothing else
echo "selftest: log fill with the deeper read path, log in $work/deeper.log"
if OWN_BUILD=$work/deeper bash tests/bist_log_fill.sh "$work/deeper.list" > "$work/deeper.log" 2>&1; then
  echo "FAIL selftest deeper: the check passed a log that loses entries"
  failed=1
else
  lost=$(grep -m1 -E '^FAIL run 0: [1-9][0-9]* of [0-9]+ failing reads lost from the log' "$work/deeper.log")
  other=$(grep -E '^FAIL' "$work/deeper.log" \
    | grep -vE 'failing reads lost from the log|BIST packets for [0-9]+ expected|failing reads reported')
  if [ -n "$lost" ] && [ -z "$other" ]; then
    echo "PASS selftest deeper: ${lost#FAIL }"
    grep -E '^bist log fill: log full' "$work/deeper.log"
  else
    echo "FAIL selftest deeper: the check failed, but not only for lost entries"
    grep -E '^FAIL|^simulation|^missing' "$work/deeper.log" | head -5
    failed=1
  fi
fi

# The deeper read path with the count updated must pass
echo "selftest: log fill with the deeper read path and the count updated, log in $work/counted.log"
if OWN_BUILD=$work/counted bash tests/bist_log_fill.sh "$work/counted.list" > "$work/counted.log" 2>&1; then
  echo "PASS selftest counted: $(grep -m1 -E '^bist log fill: log full' "$work/counted.log" | cut -c16-)"
else
  grep -E '^FAIL|^simulation|^missing' "$work/counted.log" | head -5
  echo "FAIL selftest counted: the check fails with the fourth stage counted"
  failed=1
fi

took "bist log fill selftest"
if [ $failed -ne 0 ]; then
  echo "bist log fill selftest FAIL"
  exit 1
fi
echo "bist log fill selftest PASS"
