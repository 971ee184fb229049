#!/usr/bin/env python3
# GDS content sum selftest

import os
import re
import subprocess
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gds_report

SCRIPT = os.path.abspath(gds_report.__file__)
SUMS = re.compile(r"gds sums: md5 ([0-9a-f]{32}) content ([0-9a-f]{32}) (\S+)$")


def small_layout(shift=0, reverse=False, extra=False):
    layout = db.Layout()
    layout.dbu = 0.001
    names = ["selftest_top", "selftest_cell", "selftest_via"]
    cells = {name: layout.create_cell(name) for name in (names[::-1] if reverse else names)}
    metal1 = layout.layer(8, 0)
    via1 = layout.layer(19, 0)
    boxes = [db.Box(0, 0, 480, 160), db.Box(600 + shift, 0, 1080 + shift, 160), db.Box(0, 400, 1080, 560)]
    if extra:
        boxes.append(boxes[0])
    for box in boxes[::-1] if reverse else boxes:
        cells["selftest_cell"].shapes(metal1).insert(box)
    cells["selftest_via"].shapes(via1).insert(db.Box(0, 0, 190, 190))
    instances = [
        db.CellInstArray(cells["selftest_cell"].cell_index(), db.Trans(0, 0)),
        db.CellInstArray(cells["selftest_cell"].cell_index(), db.Trans(db.Trans.R90, 2000, 0)),
        db.CellInstArray(cells["selftest_via"].cell_index(), db.Trans(100, 100)),
    ]
    for instance in instances[::-1] if reverse else instances:
        cells["selftest_top"].insert(instance)
    return layout


def write(layout, path, dated):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = dated
    layout.write(path, options)


def sums(paths):
    result = subprocess.run([sys.executable, SCRIPT, "--sums", *paths], capture_output=True, text=True)
    found = {}
    for line in result.stdout.splitlines():
        match = SUMS.match(line)
        if match:
            found[match.group(3)] = (match.group(1), match.group(2))
        elif not line.startswith("gds sums FAIL:"):
            print(f"gds sums selftest FAIL: unparsed line: {line}")
            sys.exit(1)
    return result.returncode, found, result.stdout + result.stderr


def main():
    work = sys.argv[1] if len(sys.argv) > 1 else "build/own/gds_selftest"
    os.makedirs(work, exist_ok=True)
    dated = os.path.join(work, "dated.gds")
    undated = os.path.join(work, "undated.gds")
    reordered = os.path.join(work, "reordered.gds")
    moved = os.path.join(work, "moved.gds")
    doubled = os.path.join(work, "doubled.gds")
    cut = os.path.join(work, "cut.gds")
    text = os.path.join(work, "text.gds")

    # Write one layout with and without dates, in reverse order, with a shape moved by 5 nm and with one shape twice
    print("gds sums selftest: writing five small streams")
    write(small_layout(), dated, True)
    write(small_layout(), undated, False)
    write(small_layout(reverse=True), reordered, False)
    write(small_layout(shift=5), moved, True)
    write(small_layout(extra=True), doubled, True)
    with open(dated, "rb") as handle:
        data = handle.read()
    with open(cut, "wb") as handle:
        handle.write(data[:len(data) // 2])
    with open(text, "w") as handle:
        handle.write("not a stream\n")

    failures = []
    good = [dated, undated, reordered, moved, doubled]
    code, found, output = sums(good)
    if code != 0 or len(found) != len(good):
        print(output)
        print("gds sums selftest FAIL: the good streams were not all summed")
        return 1
    print(output, end="")

    # Same layout: the file sums differ and the content sums agree
    for other, change in ((undated, "dates"), (reordered, "order")):
        if found[other][0] == found[dated][0]:
            failures.append(f"the streams that differ in {change} have one MD5, so the fixture is wrong")
        if found[other][1] != found[dated][1]:
            failures.append(f"a change of {change} changes the content sum")

    # Changed shapes: the content sum changes
    for other, change in ((moved, "a moved shape"), (doubled, "a shape written twice")):
        if found[other][1] == found[dated][1]:
            failures.append(f"{change} leaves the content sum as it was")

    # Read in small blocks, so that elements run across block ends
    for path in good:
        try:
            small_blocks = gds_report.stream_sums(path, block_size=10)
        except gds_report.StreamError as error:
            small_blocks = str(error)
        if small_blocks != found[path]:
            failures.append(f"{os.path.basename(path)} read in blocks of 10 bytes gives {small_blocks}")

    # A stream cut short and a text file must fail
    for path in (cut, text):
        code, found, output = sums([path])
        print(output, end="")
        if code == 0 or found:
            failures.append(f"{os.path.basename(path)} was summed without a failure")

    for failure in failures:
        print(f"gds sums selftest FAIL: {failure}")
    if failures:
        return 1
    print("gds sums selftest passed: dates and order leave the content sum, changed shapes change it, bad streams fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
