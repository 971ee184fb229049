#!/bin/bash
# IR and EM reports against sign-off folders with one input taken away
set -uo pipefail
cd "$(dirname "$0")/.."

run=${1:?usage: report_selftest.sh SIGNOFF_REPORT}
python=${PYTHON:-/usr/bin/python3}
work=${OWN_BUILD:-build/own}/report_selftest
failed=0

if [ ! -f "$run/report.json" ]; then
  echo "report selftest FAIL: no sign-off run at $run"
  exit 1
fi
run=$(cd "$run" && pwd)
# The run may name its DEF from its own root, which the linked copies do not lie under.
def_given=()
if [ -f "$run/layout/final.def" ]; then
  def_given=(--def "$run/layout/final.def")
fi
rm -rf "$work"
mkdir -p "$work"

# Link a copy of the run's folder, leaving out one path, which may then be written anew
copy_without() {
  local case=$1 left_out=${2:-}
  mkdir -p "$work/$case"
  for part in "$run"/*; do
    ln -s "$part" "$work/$case/$(basename "$part")"
  done
  [ -n "$left_out" ] || return 0
  local top=${left_out%%/*}
  if [ "$top" != "$left_out" ]; then
    rm "$work/$case/$top"
    mkdir "$work/$case/$top"
    for part in "$run/$top"/*; do
      [ "$top/$(basename "$part")" = "$left_out" ] || ln -s "$part" "$work/$case/$top/$(basename "$part")"
    done
  else
    rm "$work/$case/$left_out"
  fi
}

# Run one report on a case and expect its verdict and a line of its output
expect() {
  local report=$1 case=$2 verdict=$3 line=$4
  shift 4
  local log=$work/$case.log
  "$python" "scripts/$report.py" "$work/$case" --out "$work/$case.out" "${def_given[@]}" "$@" > "$log" 2>&1
  local status=$?
  if [ "$verdict" = pass ] && [ $status -ne 0 ]; then
    echo "FAIL selftest $case: $report failed on the whole run"
    failed=1
  elif [ "$verdict" = fail ] && [ $status -eq 0 ]; then
    echo "FAIL selftest $case: $report wrote a report without its input"
    failed=1
  elif ! grep -qE "$line" "$log"; then
    echo "FAIL selftest $case: $report gave the right verdict without the line '$line'"
    failed=1
  else
    echo "PASS selftest $case: $(grep -m1 -E "$line" "$log")"
  fi
}

copy_without whole
expect ir_report whole pass '^ir_report: .*ir_report.rst written'

copy_without no_ir_check report.json
"$python" -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["ir"]; json.dump(report, open(sys.argv[2], "w"))' \
  "$run/report.json" "$work/no_ir_check/report.json"
expect ir_report no_ir_check fail 'ir_report FAIL: report.json holds no ir check'

copy_without no_instances power/instances.tsv
expect ir_report no_instances fail 'ir_report FAIL: no per-instance power file'

copy_without no_overlap_end activity/run.log
grep -v '^FIGURE overlap_end_ns' "$run/activity/run.log" > "$work/no_overlap_end/activity/run.log"
expect ir_report no_overlap_end fail 'ir_report FAIL: .* prints no FIGURE overlap_end_ns'

# power taken over the whole run must not pass for the window's
copy_without no_window_note report.json
"$python" -c 'import json, sys; report = json.load(open(sys.argv[1])); check = report["checks"]["power"]; check["notes"] = [note for note in check.get("notes", []) if "counted from" not in note]; json.dump(report, open(sys.argv[2], "w"))' \
  "$run/report.json" "$work/no_window_note/report.json"
expect ir_report no_window_note fail "ir_report FAIL: the power check's notes do not say over which window"

copy_without whole_run_counted activity/run.log.cmd
sed -E 's/ \+so_(from|to)_ns=[^ ]+//g' "$run/activity/run.log.cmd" > "$work/whole_run_counted/activity/run.log.cmd"
expect ir_report whole_run_counted fail 'ir_report FAIL: .* gives the run no \+so_from_ns and \+so_to_ns window'

copy_without short_instances power/instances.tsv
head -1000 "$run/power/instances.tsv" > "$work/short_instances/power/instances.tsv"
expect ir_report short_instances fail 'ir_report FAIL: the instances add up to'

copy_without no_vss_current ir/VSS.current.csv
expect em_report no_vss_current fail 'em_report FAIL: no current file'

# a core supply pad that no stripe of its net reaches: the west VDD pad's
# strap, or each piece of it, cut back to start at the pad's east edge
if [ ${#def_given[@]} -eq 2 ]; then
  copy_without pad_without_strap
  "$python" - "${def_given[1]}" "$work/pad_without_strap.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
pad = re.search(r"- u_pad_vdd_west sg13g2_IOPadVdd \+ FIXED \( (\d+) \d+ \)", text)
if not pad:
    sys.exit("no u_pad_vdd_west in the DEF")
# the pad is 180 um deep on a west side, in DEF units of 1 nm
edge = int(pad.group(1)) + 180000
# horizontal TopMetal2 stripes of VDD that start inside the pad and run east past its edge
pattern = re.compile(r"(TopMetal2 \d+ \+ SHAPE STRIPE \( )(\d+)( (\d+) \) \( )(\d+)( \4 \))")
count = 0
def cut(match):
    global count
    if int(match.group(2)) < edge < int(match.group(5)) and int(match.group(2)) > int(pad.group(1)):
        count += 1
        return f"{match.group(1)}{edge}{match.group(3)}{match.group(5)}{match.group(6)}"
    return match.group(0)
vdd = text.index("- VDD ", text.index("SPECIALNETS"))
vdd_end = text.index("\n    - ", vdd + 1)
text = text[:vdd] + pattern.sub(cut, text[vdd:vdd_end]) + text[vdd_end:]
if count == 0:
    sys.exit("no VDD stripe runs out of u_pad_vdd_west")
open(sys.argv[2], "w").write(text)
PYTHON
  if [ -s "$work/pad_without_strap.def" ]; then
    expect em_report pad_without_strap fail 'em_report FAIL: no stripe of VDD reaches into u_pad_vdd_west' \
      --def "$work/pad_without_strap.def"
  else
    echo "FAIL selftest pad_without_strap: the DEF's west VDD strap could not be cut back"
    failed=1
  fi
else
  echo "FAIL selftest pad_without_strap: the run holds no layout/final.def"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "report selftest FAIL"
  exit 1
fi
echo "report selftest PASS"
