#!/bin/bash
# Low-power checks against a late clock-gate enable
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: lp_equiv_selftest.sh OLD_SRC [WORK]"
old_src=${1:?$usage}
work=${2:-build/lp_equiv_selftest}
good_patch=tests/lp/held_record_gates.patch
late_patch=tests/fixtures/lp_late_enable.patch
failed=0

fail() {
  echo "lp_equiv selftest: $1"
  failed=$((failed + 1))
}

for file in "$old_src/rtl/up_link.sv" "$old_src/design.json" "$good_patch" "$late_patch" scripts/lp_equiv.sh; do
  if [ ! -f "$file" ]; then
    echo "lp_equiv selftest: $file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# build the two patched trees
for name in good late; do
  patch_file=$good_patch
  [ "$name" = late ] && patch_file=$late_patch
  mkdir -p "$work/$name"
  cp -r "$old_src/rtl" "$work/$name/"
  if ! patch -s -p1 -d "$work/$name" < "$patch_file"; then
    echo "lp_equiv selftest: $patch_file does not apply to $old_src"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# the correct gates of CIC held[] and up_link record pass
echo "lp_equiv selftest: correct gates, log in $work/good.log"
if bash scripts/lp_equiv.sh "$old_src" "$work/good" "$work/good_run" > "$work/good.log" 2>&1; then
  echo "lp_equiv selftest: correct gates pass ($(tail -n 1 "$work/good.log"))"
else
  fail "correct gates fail: $(tail -n 1 "$work/good.log")"
  grep -E "FAIL|LP DIFF" "$work/good.log" | head -5
fi

# the record gate one cycle late must fail both parts, and only at up_link
echo "lp_equiv selftest: late record enable, log in $work/late.log"
if bash scripts/lp_equiv.sh "$old_src" "$work/late" "$work/late_run" > "$work/late.log" 2>&1; then
  fail "the late enable passed"
fi
proof_line=$(grep -E '^unit proofs: up_link: FAIL' "$work/late.log")
if echo "$proof_line" | grep -q "differs in cycle"; then
  echo "lp_equiv selftest: unit proof fails as it should: ${proof_line#unit proofs: }"
else
  fail "the unit proof of up_link did not find the difference"
fi
if ! grep -q -E '^unit proofs: cic_decimator: PASS' "$work/late.log"; then
  fail "the correct CIC gate of the late patch did not pass"
fi
sim_line=$(grep -m 1 -E 'LP DIFF at' "$work/late.log")
if [ -n "$sim_line" ]; then
  echo "lp_equiv selftest: simulation fails as it should: ${sim_line#diff_sim: }"
else
  fail "the differential simulation found no difference"
fi

if [ "$failed" -eq 0 ]; then
  echo "lp_equiv selftest PASS"
  echo "1 passed, 0 failed"
else
  echo "lp_equiv selftest FAIL"
  echo "0 passed, 1 failed"
fi
[ "$failed" -eq 0 ]
