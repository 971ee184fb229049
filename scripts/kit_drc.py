# The kit's filler spacing, slit and wide-line spacing rules on a whole chip.
#
# Sign-off's DRC runs the kit's main deck; on a die of this size it leaves
# out the kit's maximal deck, which holds the filler spacing rules (M1Fil.b
# to M5Fil.b, TM1Fil.b, TM2Fil.b) and the slit rules (Slt.c.*). This check
# cuts the GDS into square windows with a halo, runs the kit's maximal deck on
# each window, and keeps the markers whose centre lies in the window's own
# square, so that each marker counts in one window and no marker comes from
# the cut. A window holds the layers that the judged rules read (the metals
# and top metals with their fill and slits, Passiv, the pad, MIM, IND and
# recognition layers, EdgeSeal), so that the deck's other rules, which this
# check does not read, run on little.
#
# The kit's recommended rule TM2.bR (at least 5 um between TopMetal2 lines
# where one is wider than 5 um and they run side by side for more than
# 50 um; not within IND) is measured here on the whole chip as the rule
# states it. The kit's main deck measures it as a separation between
# TopMetal2 and the wide part of TopMetal2, which finds no pair of two wide
# lines, since their facing edges belong to both layers: on the layout of
# 981350d it found none of the 27 pairs of 6 um straps 3 and 4 um apart on
# the compact die, which this measure finds.
#
# The check fails on any marker of a judged rule outside the kit's own
# cells, on a deck run that fails or writes no report, and on a judged rule
# that no deck run reports as run.
#
# Usage: kit_drc.py --gds FILE --out DIR [--jobs N] [--window UM] [--halo UM]
#        [--only X0,Y0,X1,Y1 ...]

import argparse
import concurrent.futures
import multiprocessing
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DRC_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
MAXIMAL_DECK = os.path.join(DRC_DIR, "rule_decks", "sg13g2_maximal.drc")

# The rules of the kit's maximal deck that this check judges
JUDGED = [f"M{n}Fil.b" for n in range(1, 6)] + ["TM1Fil.b", "TM2Fil.b"] \
    + [f"Slt.c.M{n}" for n in range(1, 6)] + ["Slt.c.TM1", "Slt.c.TM2"]
# TM2.bR: TopMetal2 and IND layers, the wide line, the space and the run, in um
TOPMETAL2, IND = (134, 0), (27, 0)
WIDE_LINE, WIDE_SPACE, WIDE_RUN = 5.0, 5.0, 50.0
# GDS layers that a window keeps, all datatypes: Metal1 to Metal5, TopMetal1
# and TopMetal2, Passiv, IND, MIM, the pad, EdgeSeal and the recognition layer
KEPT_LAYERS = {8, 10, 30, 50, 67, 126, 134, 9, 27, 36, 41, 39, 99}
# the kit's own cells, whose insides sign-off's DRC takes as black boxes
KIT_CELL = re.compile(r"^(RM_IHPSG13_|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)")


def log(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


STATE = {}


def cut_window(job):
    """Write one window of the top cell, with its halo, to a GDS of its own"""
    name, box = job
    layout, top = STATE["layout"], STATE["top"]
    path = os.path.join(STATE["out"], name, "window.gds")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    clip = layout.clip(top.cell_index(), box)
    options = db.SaveLayoutOptions()
    options.select_cell(clip)
    options.deselect_all_layers()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in KEPT_LAYERS:
            options.add_layer(index, info)
    layout.cell(clip).name = STATE["top_name"]
    layout.write(path, options)
    return name, path, layout.cell(clip).name


def run_deck(job):
    """Run the maximal deck on one window; return its report, log and exit code"""
    name, path, top_name = job
    folder = os.path.dirname(path)
    report = os.path.join(folder, "maximal.lyrdb")
    log_file = os.path.join(folder, "maximal.log")
    variables = {"input": path, "topcell": top_name, "report": report, "log": log_file + ".deck",
                 "threads": "1", "run_mode": "flat"}
    command = ["klayout", "-b", "-r", MAXIMAL_DECK]
    for key, value in variables.items():
        command += ["-rd", f"{key}={value}"]
    if os.path.exists(report):
        os.remove(report)
    with open(log_file, "w") as handle:
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    return name, report, log_file, code


def wide_line_space(layout, top):
    """TM2.bR on the whole chip: the centres of the pairs of facing edges
    closer than WIDE_SPACE over more than WIDE_RUN, one of them on a part of
    TopMetal2 wider than WIDE_LINE, outside IND"""
    def region(layer):
        index = layout.find_layer(*layer)
        return db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()

    def dbu(value):
        return int(round(value / layout.dbu))

    metal = region(TOPMETAL2) - region(IND)
    metal.merge()
    if metal.is_empty():
        sys.exit("the GDS holds no TopMetal2 shapes")
    half = dbu(WIDE_LINE / 2.0)
    wide = metal.sized(-half).sized(half)
    pairs = metal.space_check(dbu(WIDE_SPACE), False, db.Metrics.Euclidian, None, dbu(WIDE_RUN) + 1, None)
    centres = []
    for pair in pairs.each():
        if not db.Edges([pair.first, pair.second]).interacting(wide).is_empty():
            centres.append(pair.bbox().center().to_dtype(layout.dbu))
    return sorted(centres, key=lambda point: (point.x, point.y))


def marker_box(value):
    """The bounding box, in um, of one marker value"""
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def read_report(report, top_name):
    """Markers of a report as {rule: [box, ...]}; fails on a marker that it cannot place"""
    database = rdb.ReportDatabase("")
    database.load(report)
    names = {}
    for category in database.each_category():
        names[category.rdb_id()] = category.name()
        for sub in category.each_sub_category():
            names[sub.rdb_id()] = sub.name()
    cells = {cell.rdb_id(): cell for cell in database.each_cell()}
    markers = {name: [] for name in names.values()}
    for item in database.each_item():
        cell = cells[item.cell_id()]
        if cell.name() != top_name:
            sys.exit(f"{report}: a marker in cell {cell.name()}, not in the top cell {top_name}")
        boxes = [marker_box(value) for value in item.each_value()]
        if not boxes or any(box is None for box in boxes):
            sys.exit(f"{report}: a marker of {names[item.category_id()]} has no shape this check reads")
        box = boxes[0]
        for other in boxes[1:]:
            box = box + other
        markers[names[item.category_id()]].append(box)
    return markers


def rules_run(log_file):
    """The rules that the maximal deck's log says it ran"""
    with open(log_file) as handle:
        return set(re.findall(r"^Rule (\S+): \d+ error\(s\)", handle.read(), re.MULTILINE))


def main():
    parser = argparse.ArgumentParser(description="the kit's maximal deck window by window, and TM2.bR on the whole chip")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="vidin_bpm")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--window", type=float, default=500.0)
    parser.add_argument("--halo", type=float, default=40.0)
    parser.add_argument("--only", nargs="*", default=[],
                        help="windows given as X0,Y0,X1,Y1 in um instead of the whole chip")
    args = parser.parse_args()
    if not os.path.exists(MAXIMAL_DECK):
        sys.exit(f"kit deck {MAXIMAL_DECK} is missing")
    # the decks write their reports relative to the window's folder unless
    # the path is absolute
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    log(f"reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.gds}")
    dbu = layout.dbu

    # kit cells' outlines, whose markers are listed apart
    kit_boxes = db.Region()
    kit_names = set()
    for instance in top.each_inst():
        if KIT_CELL.match(instance.cell.name):
            kit_boxes.insert(instance.bbox())
            kit_names.add(instance.cell.name)
    kit_boxes.merge()
    log(f"{len(kit_names)} kit cells, such as {', '.join(sorted(kit_names)[:4])}")

    # the windows: squares of the chip, each with its halo
    squares = []
    if args.only:
        for text in args.only:
            x0, y0, x1, y1 = (float(value) for value in text.split(","))
            squares.append(db.DBox(x0, y0, x1, y1))
    else:
        chip = top.dbbox()
        x = chip.left
        while x < chip.right:
            y = chip.bottom
            while y < chip.top:
                squares.append(db.DBox(x, y, min(x + args.window, chip.right), min(y + args.window, chip.top)))
                y += args.window
            x += args.window
    jobs = []
    for number, square in enumerate(squares):
        name = f"w{number:03d}"
        jobs.append((name, square.enlarged(args.halo, args.halo).to_itype(dbu)))
    STATE.update(layout=layout, top=top, out=args.out, top_name=args.top)
    log(f"cutting {len(jobs)} windows of {args.window} um with a halo of {args.halo} um")
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        windows = pool.map(cut_window, jobs)

    log(f"TM2.bR on the whole chip")
    wide_pairs = wide_line_space(layout, top)
    log(f"running the maximal deck on {len(windows)} windows, {args.jobs} at a time")
    deck_jobs = windows
    results = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for done, result in enumerate(pool.map(run_deck, deck_jobs), 1):
            results.append(result)
            if done % 10 == 0 or done == len(deck_jobs):
                log(f"{done} of {len(deck_jobs)} deck runs done")

    square_of = {f"w{number:03d}": square for number, square in enumerate(squares)}
    failures = []
    ran = set()
    # per rule: markers outside kit cells, inside kit cells
    outside, inside, first = {}, {}, {}
    for name, report, log_file, code in results:
        if code != 0:
            failures.append(f"{name}: the maximal deck exited with {code} (log {log_file})")
            continue
        if not os.path.exists(report):
            failures.append(f"{name}: the maximal deck wrote no report (log {log_file})")
            continue
        ran |= rules_run(log_file)
        square = square_of[name]
        for rule, boxes in read_report(report, args.top).items():
            for box in boxes:
                if not square.contains(box.center()) or (box.center().x == square.right and square.right < top.dbbox().right) \
                        or (box.center().y == square.top and square.top < top.dbbox().top):
                    continue
                marker = db.Region(box.enlarged(dbu, dbu).to_itype(dbu))
                if (marker - kit_boxes).is_empty():
                    inside[rule] = inside.get(rule, 0) + 1
                else:
                    outside[rule] = outside.get(rule, 0) + 1
                    first.setdefault(rule, []).append(box.center())

    lines = [f"kit DRC of {args.gds}, top {args.top}: {len(squares)} windows of {args.window} um, halo {args.halo} um",
             f"deck: {MAXIMAL_DECK}, with its recommended rules",
             "", "judged rules of the deck: markers outside kit cells / inside kit cells"]
    for rule in JUDGED:
        if rule not in ran:
            failures.append(f"rule {rule} of the maximal deck was not run")
        count = outside.get(rule, 0)
        where = "; ".join(f"({point.x:.3f}, {point.y:.3f})" for point in first.get(rule, [])[:5])
        lines.append(f"  {rule:12s} {count:6d} / {inside.get(rule, 0):6d}" + (f"  at {where}" if where else ""))
        if count:
            failures.append(f"{rule}: {count} markers outside kit cells, first at {where}")
    where = "; ".join(f"({point.x:.3f}, {point.y:.3f})" for point in wide_pairs[:5])
    lines += ["", f"TM2.bR measured on the whole chip: {WIDE_SPACE} um beside a TopMetal2 line wider than "
              f"{WIDE_LINE} um over more than {WIDE_RUN} um, outside IND",
              f"  {'TM2.bR':12s} {len(wide_pairs):6d}" + (f"  at {where}" if where else "")]
    if wide_pairs:
        failures.append(f"TM2.bR: {len(wide_pairs)} pairs, first at {where}")
    lines.append("the deck's other rules are not read: a window holds the judged rules' layers alone, cut at its edge")
    lines += ["", "FAIL" if failures else "PASS"] + [f"  {failure}" for failure in failures]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "kit_drc.rpt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
