#!/usr/bin/env python3
"""Electromigration report of the supply grid"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_em  # noqa: E402
from report_inputs import (ReportError, layout_def, lef_sizes_and_outputs, placed_box,  # noqa: E402
                           provenance, read_components, repo_path)

NETS = ("VDD", "VSS")
MACRO_MASTERS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
FILLER = re.compile(r"fill|decap|antenna", re.I)
CORE_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}
# the cut layers that land on a strap of each top metal
STRAP_VIAS = {"TopMetal1": ("TopVia1", "TopVia2"), "TopMetal2": ("TopVia2",)}
WIRE = r"(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE {} \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
RING_WIRE = re.compile(WIRE.format("RING"))
STRIPE_WIRE = re.compile(WIRE.format("STRIPE"))


def ring_boxes(path):
    """The outer and inner edges of the supply ring, from the DEF's SHAPE RING wires, in um."""
    units = None
    boxes = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = RING_WIRE.search(line)
            if not match:
                continue
            half = int(match.group(2)) / 2
            x0, y0 = int(match.group(3)), int(match.group(4))
            x1 = x0 if match.group(5) == "*" else int(match.group(5))
            y1 = y0 if match.group(6) == "*" else int(match.group(6))
            boxes.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    if not boxes or units is None:
        raise ReportError(f"{path} has no SHAPE RING wire of the supply ring")
    outer = (min(box[0] for box in boxes), min(box[1] for box in boxes),
             max(box[2] for box in boxes), max(box[3] for box in boxes))
    middle = ((outer[0] + outer[2]) / 2, (outer[1] + outer[3]) / 2)
    upright = [box for box in boxes if box[3] - box[1] > box[2] - box[0]]
    level = [box for box in boxes if box[3] - box[1] <= box[2] - box[0]]
    try:
        inner = (max(box[2] for box in upright if box[2] < middle[0]),
                 max(box[3] for box in level if box[3] < middle[1]),
                 min(box[0] for box in upright if box[0] > middle[0]),
                 min(box[1] for box in level if box[1] > middle[1]))
    except ValueError:
        raise ReportError(f"the SHAPE RING wires of {path} do not close a ring on four sides")
    return tuple(value / units for value in outer), tuple(value / units for value in inner)


def supply_stripes(path, nets):
    """Every stripe of the supply nets as (net, layer, box) in um. The power
    grid stage writes its stripes with flush ends."""
    units = None
    net = None
    stripes = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            start = re.match(r"\s*- (\S+) ", line)
            if start:
                net = start.group(1)
            if net not in nets:
                continue
            match = STRIPE_WIRE.search(line)
            if not match or int(match.group(2)) == 0:
                continue
            half = int(match.group(2)) / 2
            x0, y0 = int(match.group(3)), int(match.group(4))
            x1 = x0 if match.group(5) == "*" else int(match.group(5))
            y1 = y0 if match.group(6) == "*" else int(match.group(6))
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            stripes.append((net, match.group(1), tuple(value / units for value in box)))
    if not stripes:
        raise ReportError(f"{path} has no supply stripes")
    return stripes


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(point, box, margin=0.0):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def where(entry, ring, macros, straps):
    """Name the part of the grid that an entry lies on."""
    point = entry["at"]
    outer, inner = ring
    for name, net, layer, box in straps:
        on_layer = entry["layer"] == layer or entry["layer"] in STRAP_VIAS[layer]
        if entry["net"] == net and on_layer and inside(point, box, 0.01):
            return "pad strap", name
    if not inside(point, outer):
        return "pad or bond pad", None
    if not inside(point, inner):
        return "supply ring", None
    for name, box in macros:
        if inside(point, box):
            return "over an SRAM", name
    return "core grid", None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report_dir", help="the sign-off's report folder, which holds ir/NET.current.csv")
    parser.add_argument("--out", required=True, help="folder for em_report.rst")
    parser.add_argument("--def", dest="def_file", help="layout of the run (default: the DEF in report.json)")
    parser.add_argument("--lef", help="technology LEF (default: the flow platform's)")
    parser.add_argument("--cell-lef", nargs="+", help="LEFs of the cells, pads and macros (default: the flow's)")
    parser.add_argument("--scale", type=float, default=1.25, help="current margin over the workload")
    parser.add_argument("--share", type=float, default=0.70, help="share of the LEF limit that may be used")
    args = parser.parse_args()
    started = time.monotonic()

    lef = args.lef or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef",
                                   "sg13g2_tech.lef")
    cell_lefs = args.cell_lef or check_em.default_cell_lefs()
    try:
        layers, lef_vias = check_em.read_lef(lef)
        cells = check_em.read_cell_lefs(cell_lefs)
        def_file, source = layout_def(args.report_dir, args.def_file)
        print(f"em_report: sign-off run {args.report_dir}, layout {def_file} from {source}")
        dbu, wires, placed = check_em.read_def(def_file, layers, lef_vias, cells, NETS)
        entries = []
        for net in NETS:
            rows = check_em.read_currents(os.path.join(args.report_dir, "ir", f"{net}.current.csv"))
            for entry in check_em.judge_net(net, rows, layers, dbu, wires[net], placed[net], args.scale, args.share):
                entry["net"] = net
                entries.append(entry)
        ring = ring_boxes(def_file)
        stripes = supply_stripes(def_file, NETS)
        layout = read_components(def_file)
        sizes, _outputs = lef_sizes_and_outputs(cell_lefs)
    except (ReportError, check_em.CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"em_report FAIL: {error}")
        return 1

    # SRAMs and core supply pads by their outlines
    # SRAMs by their outlines, and each pad's strap as the stripe of its net that reaches into the pad
    macros = []
    pads = []
    straps = []
    for name, (master, x, y, orient) in sorted(layout["components"].items()):
        if master in MACRO_MASTERS:
            macros.append((name, placed_box(sizes[master], x, y, orient)))
        elif master in CORE_PADS:
            pads.append(name)
            box = placed_box(sizes[master], x, y, orient)
            found = [(name, net, layer, stripe) for net, layer, stripe in stripes
                     if net == CORE_PADS[master] and layer in STRAP_VIAS and overlap(stripe, box)]
            # one stripe, or the parallel pieces of a strap drawn narrow enough to need no slits
            if not found:
                print(f"em_report FAIL: no stripe of {CORE_PADS[master]} reaches into {name}")
                return 1
            straps += found
    if len(macros) != 9 or len(pads) != 10:
        print(f"em_report FAIL: {len(macros)} SRAMs and {len(pads)} core supply pads found, 9 and 10 expected")
        return 1

    for entry in entries:
        entry["ratio"] = entry["scaled"] / entry["allowed"] if entry["allowed"] > 0 else float("inf")
        entry["part"], entry["owner"] = where(entry, ring, macros, straps)
    print(f"em_report: {len(entries)} wire segments and vias judged, ring from "
          f"({ring[0][0]:.1f}, {ring[0][1]:.1f}) to ({ring[0][2]:.1f}, {ring[0][3]:.1f}) um, inner edge "
          f"({ring[1][0]:.1f}, {ring[1][1]:.1f}) to ({ring[1][2]:.1f}, {ring[1][3]:.1f}) um")

    def worst(chosen):
        return max(chosen, key=lambda entry: entry["ratio"]) if chosen else None

    def cell_at(point):
        for name, (master, x, y, orient) in layout["components"].items():
            if master in sizes and not FILLER.search(master) and inside(point, placed_box(sizes[master], x, y, orient)):
                return name, master
        return None

    def row(label, entry):
        place = f"{entry['at'][0]:,.1f}, {entry['at'][1]:,.1f}"
        part = entry["part"] + (f" of ``{entry['owner']}``" if entry["part"] == "pad strap" else
                                f" ``{entry['owner']}``" if entry["owner"] else "")
        # Name the cell under a rail entry, which may be the link from the rail to a cell's pin.
        if entry["part"] == "core grid" and entry["layer"] == "Metal1":
            cell = cell_at(entry["at"])
            if cell:
                part += f", at ``{cell[0]}`` (``{cell[1]}``)"
        unit = "per cut" if entry["kind"] == "via" else ""
        return [label, entry["net"], entry["size"], f"{entry['current']:.4f} {unit}".strip(),
                f"{entry['allowed'] / args.share:.3f}", f"{entry['allowed']:.3f}",
                f"{100.0 * entry['ratio']:.1f}", place, part]

    header = ["layer", "net", "width or cuts", "current (mA)", "LEF limit (mA)",
              f"{100 * args.share:g}% of it (mA)", f"share at {args.scale:g}x (%)", "place (um)", "on"]

    # every supply layer and via level of the LEF with a limit
    layer_rows = []
    missing = []
    for name, layer in layers.items():
        if layer["limit"] is None or layer["type"] not in ("ROUTING", "CUT"):
            continue
        entry = worst([entry for entry in entries if entry["layer"] == name])
        if entry is None:
            missing.append(name)
            continue
        layer_rows.append(row(name, entry))
    if missing:
        print(f"em_report FAIL: no current on {' '.join(missing)}, which the LEF limits")
        return 1

    strap_rows = []
    for name in pads:
        chosen = [entry for entry in entries if entry["part"] == "pad strap" and entry["owner"] == name]
        wire = worst([entry for entry in chosen if entry["kind"] == "wire"])
        via = worst([entry for entry in chosen if entry["kind"] == "via"])
        if wire is None:
            print(f"em_report FAIL: no current on the pad strap of {name}")
            return 1
        strap_rows.append(row(wire["layer"], wire) if via is None or wire["ratio"] >= via["ratio"]
                          else row(via["layer"], via))
        strap_rows[-1][-1] = f"``{name}``"
    sram_rows = []
    for name, _box in macros:
        chosen = [entry for entry in entries if entry["part"] == "over an SRAM" and entry["owner"] == name]
        stripe = worst([entry for entry in chosen if entry["layer"] == "Metal5" and entry["kind"] == "wire"])
        via = worst([entry for entry in chosen if entry["layer"] == "Via4"])
        if stripe is None or via is None:
            print(f"em_report FAIL: no current on the Metal5 stripes or Via4 over {name}")
            return 1
        for entry in (stripe, via):
            sram_rows.append(row(entry["layer"], entry))
            sram_rows[-1][-1] = f"``{name}``"

    over = [entry for entry in entries if entry["ratio"] > 1.0]
    top = max(entries, key=lambda entry: entry["ratio"])
    lines = [
        "Electromigration of the supply grid",
        "===================================",
        "",
        f".. Generated by make em-report (scripts/em_report.py) from {repo_path(args.report_dir)}; "
        f"do not edit it by hand.",
        "",
        f"The grid's currents are those of the sign-off's ``ir`` check at the workload, the same run as the IR "
        f"drop report. The project's own electromigration check scales them by {args.scale:g} and holds every "
        f"wire segment and via to {100 * args.share:g}% of the technology LEF's DC limit. "
        + provenance(source, args.report_dir),
        "",
        f"It judged {len(entries):,} wire segments and vias of VDD and VSS. The worst stands at "
        f"{100.0 * top['ratio']:.1f}% of what is allowed ({top['layer']}, {top['net']}, at "
        f"{top['at'][0]:,.1f}, {top['at'][1]:,.1f} um), and "
        + (f"{len(over)} are over it." if over else "none is over it."),
        "",
        "A wire's limit is the LEF's current density times the width of the DEF wire, or of the cell or macro "
        "pin shape, that holds the segment. A "
        "via's current is shared by its cuts. A via on no via of the DEF, which belongs to a pad or an SRAM pin, "
        "is judged as a single cut. Shares are at the scaled current.",
        "",
        "Layers",
        "------",
        "",
        "The worst wire segment or via of each layer that the LEF limits, over both nets:",
        "",
    ]
    lines += table(header, layer_rows)
    lines += [
        "Pad straps",
        "----------",
        "",
        "A pad strap joins a core supply pad to its ring and runs across the ring to its far edge. It is found "
        "in the DEF as the stripe of the pad's net on a top metal that reaches into the pad cell's outline. Its "
        "segments are those of that net and layer inside the stripe, and its vias are the top vias inside it. The "
        "worst segment or via of each strap:",
        "",
    ]
    lines += table(header[:-1] + ["pad"], strap_rows)
    lines += [
        "SRAM stripes",
        "------------",
        "",
        "The SRAM stripes are the Metal5 segments that lie over an SRAM's outline, which comes from the DEF's "
        "placement and the macro's LEF size, and the Via4 cuts that join them to the macros' Metal4 supply pins. "
        "The worst of each SRAM:",
        "",
    ]
    lines += table(header[:-1] + ["SRAM"], sram_rows)
    lines += [
        "Not covered",
        "-----------",
        "",
        "Currents are the static mean of the workload. RMS and peak limits, the pads' own cells and the I/O "
        "supplies are not judged.",
        "",
    ]
    os.makedirs(args.out, exist_ok=True)
    out_path = os.path.join(args.out, "em_report.rst")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"em_report: {out_path} written in {time.monotonic() - started:.1f} s")
    print(f"em_report: worst {100.0 * top['ratio']:.1f}% on {top['layer']} of {top['net']}, {len(over)} over")
    return 0


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return lines + [""]


if __name__ == "__main__":
    sys.exit(main())
