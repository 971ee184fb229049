# Selftest of the kit DRC check (scripts/kit_drc.py): a small GDS that
# breaks M2Fil.b, Slt.c.TM1 and TM2.bR must fail with those three rules
# counted, the same shapes drawn to the rules must pass, and a top cell that
# the GDS lacks must fail.
#
# Usage: kit_drc_selftest.py OUT_DIR

import os
import re
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))


def write_case(path, filler_gap, tm1_width, tm2_gap):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("vidin_bpm")

    def box(layer, datatype, x0, y0, x1, y1):
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x0, y0, x1, y1))

    # two Metal2 fill boxes, filler_gap apart
    box(10, 22, 100.0, 100.0, 101.0, 101.0)
    box(10, 22, 101.0 + filler_gap, 100.0, 102.0 + filler_gap, 101.0)
    # a TopMetal1 strap tm1_width wide and 100 um long, with no slit
    box(126, 0, 200.0, 100.0, 200.0 + tm1_width, 200.0)
    # two TopMetal2 lines 6 um wide, side by side over 80 um, tm2_gap apart
    box(134, 0, 300.0, 100.0, 380.0, 106.0)
    box(134, 0, 300.0, 106.0 + tm2_gap, 380.0, 112.0 + tm2_gap)
    layout.write(path)


def run(gds, out, top="vidin_bpm"):
    command = [sys.executable, os.path.join(HERE, "kit_drc.py"), "--gds", gds, "--out", out, "--top", top,
               "--jobs", "2", "--only", "0,0,500,300"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def count(report, rule):
    match = re.search(rf"^\s+{re.escape(rule)}\s+(\d+)\b", report, re.MULTILINE)
    return int(match.group(1)) if match else None


def main():
    out = os.path.abspath(sys.argv[1])
    os.makedirs(out, exist_ok=True)
    failures = []

    bad = os.path.join(out, "bad.gds")
    write_case(bad, filler_gap=0.30, tm1_width=40.0, tm2_gap=4.0)
    code, report = run(bad, os.path.join(out, "bad"))
    for rule in ("M2Fil.b", "Slt.c.TM1", "TM2.bR"):
        found = count(report, rule)
        if not found:
            failures.append(f"bad case: {rule} counted {found}, at least 1 expected")
    if code == 0:
        failures.append("bad case passed")

    good = os.path.join(out, "good.gds")
    write_case(good, filler_gap=0.45, tm1_width=28.0, tm2_gap=5.0)
    code, report = run(good, os.path.join(out, "good"))
    if code != 0:
        failures.append("good case failed:\n" + report)

    code, report = run(good, os.path.join(out, "no_top"), top="no_such_cell")
    if code == 0:
        failures.append("a missing top cell passed")

    if failures:
        print("kit DRC selftest FAILED")
        for failure in failures:
            print(f"  {failure}")
        sys.exit(1)
    print("kit DRC selftest passed: the bad case failed on M2Fil.b, Slt.c.TM1 and TM2.bR, "
          "the good case passed, a missing top cell failed")


if __name__ == "__main__":
    main()
