"""Picture of global-route overflow: the gcells that the router's congestion
report lists, drawn over the die, pads, macros and keep-out of a layout"""

import argparse
import re
import sys
from collections import Counter

from layout_pictures import Canvas, caption_lines, draw_frame, legend, read_def, read_lefs

# usage over capacity: upper bounds of the colour steps
STEPS = [(1.25, 0xFFB040, "up to 125%"), (1.5, 0xF06020, "125 to 150%"), (2.0, 0xC01010, "150 to 200%"),
         (99.0, 0x500010, "over 200%")]
BBOX = re.compile(r"^\s*bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)\s*$")
COMMENT = re.compile(r"^\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*$")


def read_report(path):
    """Return [(x0, y0, x1, y1, capacity, usage, kind)], failing on a line it cannot read"""
    entries = []
    kind = None
    figures = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                figures = None
            elif line.lstrip().startswith("srcs:"):
                continue
            elif COMMENT.match(line):
                capacity, usage, _ = (int(value) for value in COMMENT.match(line).groups())
                figures = (capacity, usage)
            elif BBOX.match(line):
                if kind is None or figures is None:
                    sys.exit(f"congestion: ERROR: {path}:{number}: a box without its type or figures")
                x0, y0, x1, y1 = (float(value) for value in BBOX.match(line).groups()[:4])
                entries.append((x0, y0, x1, y1, figures[0], figures[1], kind))
                kind = None
                figures = None
            else:
                sys.exit(f"congestion: ERROR: {path}:{number}: cannot read '{line.rstrip()}'")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose frame is drawn")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True, help="congestion report of global routing")
    parser.add_argument("--out", required=True, help="picture to write")
    parser.add_argument("--caption", default="")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    masters, _ = read_lefs(args.lef)
    die, _, keepouts, components, _ = read_def(args.def_file)
    entries = read_report(args.report)

    canvas = Canvas()
    layers = [canvas.layer(color, frame=color) for _, color, _ in STEPS]
    counts = Counter()
    for x0, y0, x1, y1, capacity, usage, _ in entries:
        share = usage / capacity if capacity else 99.0
        step = next(index for index, (bound, _, _) in enumerate(STEPS) if share <= bound)
        counts[step] += 1
        # a gcell of a few microns is drawn at least 6 um wide to be seen
        grow = max(0.0, (6.0 - (x1 - x0)) / 2.0)
        canvas.box(layers[step], x0 - grow, y0 - grow, x1 + grow, y1 + grow)
    labels = draw_frame(canvas, die, keepouts, components, masters, text_height=40.0)
    top = die[3] - 20
    canvas.label(labels, "Global-route overflow", die[2] + 60, top - 50, 50)
    legend(canvas, [(text, layers[index]) for index, (_, _, text) in enumerate(STEPS)], die[2] + 60, top - 140, 52, labels)
    kinds = Counter(entry[6] for entry in entries)
    lines = [line for line in args.caption.split("|") if line]
    lines.append(f"{len(entries)} gcell edges over capacity" if entries else "no gcell edge over capacity")
    lines += [f"{count} {kind.lower()}" for kind, count in sorted(kinds.items())]
    caption_lines(canvas, labels, lines + ["macros outlined, keep-out hatched"], die[2] + 60, die[1] + 300, 30)
    canvas.save(args.out, (die[0] - 30, die[1] - 30, die[2] + 850, die[3] + 30), args.width)
    print(f"congestion: {len(entries)} edges over capacity in {args.report}: "
          + ", ".join(f"{counts[index]} {text}" for index, (_, _, text) in enumerate(STEPS)))


if __name__ == "__main__":
    main()
