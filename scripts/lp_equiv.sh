#!/bin/bash
# Low-power patch against revision 1.1
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: lp_equiv.sh OLD_SRC NEW_SRC [WORK]"
old_src=${1:?$usage}
new_src=${2:?$usage}
work=${3:-build/lp_equiv}
python=${PYTHON:-python3}
time_limit=${LP_EQUIV_TIME_LIMIT:-600}
jobs=${LP_EQUIV_JOBS:-4}

for tree in "$old_src" "$new_src"; do
  if [ ! -d "$tree/rtl" ]; then
    echo "lp_equiv: no rtl folder in $tree"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$work"

# prove each patched unit
echo "lp_equiv: unit proofs, log in $work/proofs.log"
start=$(date +%s)
"$python" tests/lp/unit_proofs.py "$old_src" "$new_src" --out "$work/proofs" --time-limit "$time_limit" \
  --jobs "$jobs" 2>&1 | tee "$work/proofs.log"
proofs=${PIPESTATUS[0]}
echo "lp_equiv: unit proofs took $(($(date +%s) - start)) s"

# run both chips on the bench's stimuli
echo "lp_equiv: differential simulation, log in $work/diff_sim.log"
start=$(date +%s)
"$python" tests/lp/diff_sim.py "$old_src" "$new_src" --out "$work/diff_sim" --jobs "$jobs" 2>&1 \
  | tee "$work/diff_sim.log"
simulation=${PIPESTATUS[0]}
echo "lp_equiv: differential simulation took $(($(date +%s) - start)) s"

# count the two parts, each judged by its own closing line
passed=0
failed=0
for part in proofs diff_sim; do
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$part.log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "lp_equiv: $part ended without a result"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
done
if [ "$proofs" -ne 0 ] || [ "$simulation" -ne 0 ]; then
  [ "$failed" -eq 0 ] && failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
