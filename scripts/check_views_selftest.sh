#!/bin/bash
# Views check selftest
set -uo pipefail
final_def=$1
view_dir=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
python=${PYTHON:-python3}

# expect a pass on the views as written
echo "views as written"
$python scripts/check_views.py "$final_def" "$view_dir" > "$work/good.log" || { cat "$work/good.log"; echo "selftest FAILED: the written views do not pass"; exit 1; }

# break one view at a time and expect a failure
failed=0
for fault in lef_pin spef_scale lib_cell gds_missing; do
  rm -rf "$work/views" && cp -r "$view_dir" "$work/views"
  case $fault in
    lef_pin) sed -i '0,/^\s*PIN /s/^\(\s*PIN \)\(\S\+\)/\1\2_renamed/' "$work/views/vidin_bpm.lef" ;;
    spef_scale) sed -i 's/^\*C_UNIT 0.88 PF/*C_UNIT 1.12 PF/' "$work/views/vidin_bpm_fast.spef" ;;
    lib_cell) sed -i '0,/cell *( *"\?vidin_bpm"\? *)/s//cell (other)/' "$work/views/vidin_bpm_typ.lib" ;;
    gds_missing) rm "$work/views/vidin_bpm.gds" ;;
  esac
  if $python scripts/check_views.py "$final_def" "$work/views" > "$work/$fault.log" 2>&1; then
    echo "selftest FAILED: the check passed with fault $fault"
    failed=1
  else
    echo "fault $fault caught: $(grep -m1 '^FAIL' "$work/$fault.log")"
  fi
done
[ $failed -eq 0 ] && echo "views check selftest passed"
exit $failed
