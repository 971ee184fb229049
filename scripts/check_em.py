#!/usr/bin/env python3
"""Electromigration on the supply grid"""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import time

NETS = ("VDD", "VSS")
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
           "Node1 Y location", "Current"]
BIN = 10000
TOLERANCE = 2


class CheckError(Exception):
    pass


def read_lef(path):
    """Return the layers in order as {name: {type, limit}} and the LEF's
    own vias as {name: (cut layer, cuts, box, metal)}, in microns."""
    if not os.path.isfile(path):
        raise CheckError(f"no technology LEF at {path}")
    text = re.sub(r"#[^\n]*", "", open(path).read())
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        layer = {"type": kind.group(1) if kind else "", "limit": None}
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if density:
            words = density.group(1).split()
            if len(words) != 1:
                raise CheckError(f"the DCCURRENTDENSITY table of {name} is not read, only a single value")
            layer["limit"] = float(words[0])
        layers[name] = layer
    if not layers:
        raise CheckError(f"no layers in {path}")
    vias = {}
    for match in re.finditer(r"^\s*(?i:VIA)\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        cut_layer = None
        cuts = 0
        box = None
        metal = []
        current = None
        for line in body.split(";"):
            words = line.split()
            if "LAYER" in words:
                current = words[words.index("LAYER") + 1]
            elif "RECT" in words and current in layers:
                start = words.index("RECT")
                x1, y1, x2, y2 = (float(value) for value in words[start + 1:start + 5])
                shape = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                box = grow(box, shape)
                if layers[current]["type"] == "CUT":
                    cut_layer = current
                    cuts += 1
                else:
                    metal.append((current, shape))
        if cut_layer:
            vias[name] = (cut_layer, cuts, box, metal)
    return layers, vias


def read_cell_lefs(paths):
    """Return the supply pins of every macro, and every pin of pads and blocks,
    as {macro: (width, height, {pin: [(layer, box)]})} in microns."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no cell LEF at {path}")
        text = re.sub(r"#[^\n]*", "", open(path).read())
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            origin = re.search(r"\bORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
            if not size:
                raise CheckError(f"macro {name} of {path} has no SIZE")
            shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
            core = re.search(r"\bCLASS\s+CORE\b", body) is not None
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                # Keep the signal pins of pads and bond pads too, since a supply net may name them.
                if core and not re.search(r"\bUSE\s+(POWER|GROUND)\b", pin.group(2)):
                    continue
                shapes = []
                layer = None
                for line in pin.group(2).split(";"):
                    words = line.split()
                    if "LAYER" in words:
                        layer = words[words.index("LAYER") + 1]
                    elif ("RECT" in words or "POLYGON" in words) and layer:
                        start = words.index("RECT") if "RECT" in words else words.index("POLYGON")
                        values = [float(value) for value in words[start + 1:] if value not in ("MASK", "ITERATE")]
                        xs, ys = values[0::2], values[1::2]
                        shapes.append((layer, (min(xs) + shift[0], min(ys) + shift[1],
                                               max(xs) + shift[0], max(ys) + shift[1])))
                pins[pin.group(1)] = shapes
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def place_box(box, orient, width, height, x, y):
    """Move a box of a macro to its place, for the DEF's eight orientations."""
    corners = [(box[0], box[1]), (box[2], box[3])]
    turned = []
    for px, py in corners:
        if orient == "N":
            point = (px, py)
        elif orient == "S":
            point = (width - px, height - py)
        elif orient == "FN":
            point = (width - px, py)
        elif orient == "FS":
            point = (px, height - py)
        elif orient == "W":
            point = (height - py, px)
        elif orient == "E":
            point = (py, width - px)
        elif orient == "FW":
            point = (py, px)
        elif orient == "FE":
            point = (height - py, width - px)
        else:
            raise CheckError(f"unknown orientation {orient}")
        turned.append(point)
    (x1, y1), (x2, y2) = turned
    return (min(x1, x2) + x, min(y1, y2) + y, max(x1, x2) + x, max(y1, y2) + y)


def grow(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


def cut_between(layers, lower, upper):
    """The cut layer that joins two routing layers, from the LEF's order."""
    names = list(layers)
    if lower not in layers or upper not in layers:
        raise CheckError(f"a via joins {lower} and {upper}, which the LEF lacks")
    first, second = sorted((names.index(lower), names.index(upper)))
    cuts = [name for name in names[first + 1:second] if layers[name]["type"] == "CUT"]
    if len(cuts) != 1:
        raise CheckError(f"no single cut layer joins {lower} and {upper}")
    return cuts[0]


def def_statements(text, section):
    start = re.search(rf"^{section}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END {section}\b", text, re.M)
    if not start or not end:
        return []
    return text[start.end():end.start()].split(";")


def read_def(path, layers, lef_vias, macros, nets):
    """Return the supply nets' metal as {net: [(layer, width, box)]}: the DEF's
    wires with their width, and the metal of its vias and the supply pins of
    its instances with none, as rectangles. Vias come apart as {net: [(cut
    layer, cuts, box)]}. All in database units."""
    if not os.path.isfile(path):
        raise CheckError(f"no DEF at {path}")
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path} gives no units")
    dbu = int(units.group(1))

    # vias of the LEF and of the DEF, each with its cut count and metal
    vias = {}
    for name, (cut, cuts, box, metal) in lef_vias.items():
        vias[name] = (cut, cuts, tuple(round(value * dbu) for value in box),
                      [(layer, tuple(round(value * dbu) for value in shape)) for layer, shape in metal])
    for statement in def_statements(text, "VIAS"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"unparsed via in {path}: {statement.strip()[:80]}")
        name = words[1]
        fields = " ".join(words[2:])
        generated = re.search(r"\+ CUTSIZE (\d+) (\d+) .*?\+ LAYERS (\S+) (\S+) (\S+) .*?\+ CUTSPACING (\d+) (\d+)"
                              r" .*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", fields)
        if generated:
            cut_x, cut_y, bottom, cut, top, space_x, space_y = generated.groups()[:7]
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in generated.groups()[7:])
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", fields)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            half_x = (columns * int(cut_x) + (columns - 1) * int(space_x)) // 2
            half_y = (rows * int(cut_y) + (rows - 1) * int(space_y)) // 2
            metal = [(bottom, (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)),
                     (top, (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y))]
            extra = max(bottom_x, bottom_y, top_x, top_y)
            vias[name] = (cut, rows * columns, (-half_x - extra, -half_y - extra, half_x + extra, half_y + extra), metal)
            continue
        cut, cuts, box, metal = None, 0, None, []
        for rect in re.finditer(r"\+ RECT (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fields):
            layer = rect.group(1)
            x1, y1, x2, y2 = (int(value) for value in rect.groups()[1:])
            shape = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            box = grow(box, shape)
            if layers.get(layer, {}).get("type") == "CUT":
                cut = layer
                cuts += 1
            else:
                metal.append((layer, shape))
        if not cut:
            raise CheckError(f"via {name} of {path} has no cut that is read")
        vias[name] = (cut, cuts, box, metal)

    # wires and vias of the supply nets, and the pins that join them
    wires = {net: [] for net in nets}
    placed = {net: [] for net in nets}
    pin_names = {net: set() for net in nets}
    pin_pairs = {net: set() for net in nets}
    counts = {net: [0, 0, 0] for net in nets}

    def add_via(net, name, point):
        cut, cuts, box, metal = vias[name]
        placed[net].append((cut, cuts, (box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1])))
        for layer, shape in metal:
            moved = (shape[0] + point[0], shape[1] + point[1], shape[2] + point[0], shape[3] + point[1])
            wires[net].append((layer, None, moved))
            counts[net][1] += 1

    for statement in def_statements(text, "SPECIALNETS"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                instance, pin = words[index + 1], words[index + 2]
                if instance == "*":
                    pin_names[net].add(pin)
                elif instance != "PIN":
                    pin_pairs[net].add((instance, pin))
                index += 4
                continue
            index += 1
        layer, width, previous = None, 0, None
        while index < len(words):
            word = words[index]
            if word in ("+", "NEW") and index + 1 < len(words):
                key = words[index + 1] if word == "+" else "NEW"
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                    step = 3 if key == "SHIELD" else 2
                    step = step if word == "+" else 1
                    layer = words[index + step]
                    width = int(words[index + step + 1])
                    previous = None
                    index += step + 2
                    continue
                if key in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                           "ESTCAP", "VOLTAGE", "FIXEDBUMP"):
                    index += 3
                    continue
                if key == "RECT":
                    rect_layer = words[index + 2]
                    x1, y1 = int(words[index + 4]), int(words[index + 5])
                    x2, y2 = int(words[index + 8]), int(words[index + 9])
                    box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    wires[net].append((rect_layer, None, box))
                    counts[net][0] += 1
                    index += 11
                    continue
                raise CheckError(f"unparsed '{word} {key}' in net {net} of {path}")
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and width > 0:
                    half = width // 2
                    box = (min(previous[0], x) - half, min(previous[1], y) - half,
                           max(previous[0], x) + half, max(previous[1], y) + half)
                    wires[net].append((layer, width, box))
                    counts[net][0] += 1
                previous = (x, y)
                index = close + 1
                continue
            if word in vias and previous is not None:
                add_via(net, word, previous)
                index += 1
                continue
            raise CheckError(f"unparsed word '{word}' in net {net} of {path}")

    # supply pins of the placed instances
    missing = set()
    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not match:
            continue
        instance, master, x, y, orient = match.groups()
        if master not in macros:
            missing.add(master)
            continue
        width, height, pins = macros[master]
        for net in nets:
            for pin, shapes in pins.items():
                if pin not in pin_names[net] and (instance, pin) not in pin_pairs[net]:
                    continue
                for layer, shape in shapes:
                    moved = place_box(tuple(round(value * dbu) for value in shape), orient, round(width * dbu),
                                      round(height * dbu), int(x), int(y))
                    wires[net].append((layer, None, moved))
                    counts[net][2] += 1
    if missing:
        raise CheckError(f"no cell LEF gives the masters {' '.join(sorted(missing)[:5])}")
    for net in nets:
        if not counts[net][0]:
            raise CheckError(f"the DEF has no wires of {net}")
        print(f"{net} in {path}: {counts[net][0]} wires, {len(placed[net])} vias with {counts[net][1]} metal shapes, "
              f"{counts[net][2]} pin shapes")
    return dbu, wires, placed


class Index:
    """Boxes binned on a coarse grid, each kept with its own item."""

    def __init__(self):
        self.bins = {}

    def add(self, key, box, item):
        for bin_x in range(box[0] // BIN, box[2] // BIN + 1):
            for bin_y in range(box[1] // BIN, box[3] // BIN + 1):
                self.bins.setdefault((key, bin_x, bin_y), []).append((box, item))

    def holding(self, key, point):
        x, y = point
        return [(box, item) for box, item in self.bins.get((key, x // BIN, y // BIN), [])
                if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE]


def read_currents(path):
    if not os.path.isfile(path):
        raise CheckError(f"no current file {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != COLUMNS:
            raise CheckError(f"{path} does not start with the columns {', '.join(COLUMNS)}")
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                values = (row[0].strip(), float(row[1]), float(row[2]), row[3].strip(), float(row[4]),
                          float(row[5]), float(row[6]))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {','.join(row)[:100]}")
            if not all(math.isfinite(value) for value in values[1:3] + values[4:]):
                raise CheckError(f"{path}:{number}: a value is not a number: {','.join(row)[:100]}")
            rows.append(values)
    if not rows:
        raise CheckError(f"{path} holds no segment")
    return rows


def across(box, width, first, second):
    """The width that a segment's current crosses: a wire's own width, or the
    side of a rectangle across the segment (the shorter side if it is slanted)."""
    if width is not None:
        return width
    if first[0] == second[0] and first[1] != second[1]:
        return box[2] - box[0]
    if first[1] == second[1] and first[0] != second[0]:
        return box[3] - box[1]
    return min(box[2] - box[0], box[3] - box[1])


def judge_net(net, rows, layers, dbu, wires, placed, scale, share):
    """Return one entry for every wire segment and every via of the net."""
    wire_index = Index()
    for number, (layer, width, box) in enumerate(wires):
        wire_index.add(layer, box, (number, width))
    via_index = Index()
    for number, (cut, cuts, box) in enumerate(placed):
        via_index.add(cut, box, number)

    entries = []
    via_current = {}
    via_place = {}
    loose_vias = 0
    loose_wires = 0
    first_loose = ""
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        first = (round(x0 * dbu), round(y0 * dbu))
        second = (round(x1 * dbu), round(y1 * dbu))
        milliamperes = abs(amperes) * 1000.0
        if layer0 == layer1:
            if layer0 not in layers or layers[layer0]["limit"] is None:
                raise CheckError(f"the LEF gives no DCCURRENTDENSITY for {layer0}")
            at_first = {number: across(box, width, first, second) for box, (number, width)
                        in wire_index.holding(layer0, first)}
            at_second = {number: across(box, width, first, second) for box, (number, width)
                         in wire_index.holding(layer0, second)}
            common = [width for number, width in at_first.items() if number in at_second]
            if common:
                width_um = max(common) / dbu
            elif at_first and at_second:
                # A segment from one shape onto another is held to the narrower of the two.
                width_um = min(max(at_first.values()), max(at_second.values())) / dbu
            else:
                loose_wires += 1
                if loose_wires == 1:
                    first_loose = f"{layer0} at ({x0:g}, {y0:g})"
                continue
            allowed = share * layers[layer0]["limit"] * width_um
            entries.append({"kind": "wire", "layer": layer0, "at": ((x0 + x1) / 2, (y0 + y1) / 2),
                            "size": f"{width_um:g} um", "current": milliamperes, "scaled": milliamperes * scale,
                            "allowed": allowed})
            continue
        cut = cut_between(layers, layer0, layer1)
        if layers[cut]["limit"] is None:
            raise CheckError(f"the LEF gives no DCCURRENTDENSITY for {cut}")
        found = via_index.holding(cut, first) or via_index.holding(cut, second)
        if found:
            centre = ((first[0] + second[0]) / 2, (first[1] + second[1]) / 2)
            _box, number = min(found, key=lambda pair: math.dist(centre, ((pair[0][0] + pair[0][2]) / 2,
                                                                         (pair[0][1] + pair[0][3]) / 2)))
            via_current[number] = via_current.get(number, 0.0) + milliamperes
            via_place.setdefault(number, ((x0 + x1) / 2, (y0 + y1) / 2))
        else:
            # A via on no via of the DEF belongs to a pad or macro: judge it as a single cut.
            loose_vias += 1
            allowed = share * layers[cut]["limit"]
            entries.append({"kind": "via", "layer": cut, "at": ((x0 + x1) / 2, (y0 + y1) / 2), "size": "1 cut",
                            "current": milliamperes, "scaled": milliamperes * scale, "allowed": allowed})
    # Current on metal that the DEF lacks means that the files are of two layouts.
    if loose_wires:
        raise CheckError(f"{net}: {loose_wires} segments lie on no metal of the DEF, the first on {first_loose}, "
                         f"so the current file and the DEF are not of one layout")
    if loose_vias > max(10, len(rows) // 1000):
        raise CheckError(f"{net}: {loose_vias} vias lie on no via of the DEF, so the current file and the DEF are "
                         f"not of one layout")
    for number, milliamperes in via_current.items():
        cut, cuts, _box = placed[number]
        per_cut = milliamperes / cuts
        entries.append({"kind": "via", "layer": cut, "at": via_place[number], "size": f"{cuts} cuts",
                        "current": per_cut, "scaled": per_cut * scale, "allowed": share * layers[cut]["limit"]})
    print(f"{net}: {len(rows)} resistors, {sum(1 for entry in entries if entry['kind'] == 'wire')} wire segments, "
          f"{len(via_current)} vias of the DEF, {loose_vias} vias judged as one cut, since the DEF has none there")
    return entries


def report_dir_def(report_dir):
    """The DEF that the sign-off run read, from its report.json, checked
    against the sum that the run recorded. A run that records no DEF among its
    inputs has analysed its own export of the database, layout/final.def."""
    path = os.path.join(report_dir, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"no report.json in {report_dir} to name the DEF: give --def")
    inputs = json.load(open(path)).get("inputs", {})
    defs = [name for name in inputs if name.endswith(".def")]
    exported = os.path.join(report_dir, "layout", "final.def")
    if not defs and os.path.isfile(exported):
        return exported
    if len(defs) != 1:
        raise CheckError(f"report.json names {len(defs)} DEF files and the run has no layout/final.def: "
                         f"give --def")
    # A relative path is the project root's, which holds the run's folder.
    found = defs[0]
    if not os.path.isabs(found):
        folder = os.path.abspath(report_dir)
        while folder != os.path.dirname(folder) and not os.path.isfile(os.path.join(folder, defs[0])):
            folder = os.path.dirname(folder)
        found = os.path.join(folder, defs[0])
    if not os.path.isfile(found):
        raise CheckError(f"the run's DEF {defs[0]} is in no folder above {report_dir}")
    digest = hashlib.sha256()
    with open(found, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != inputs[defs[0]]:
        raise CheckError(f"{found} has changed since the sign-off run that wrote the currents")
    return found


def default_cell_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [os.path.join(platform, "sg13g2_stdcell.lef"), os.path.join(platform, "sg13g2_io.lef"),
            os.path.join(platform, "bondpad_70x70.lef"), os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
            os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report_dir", help="the sign-off's report folder, which holds ir/NET.current.csv")
    parser.add_argument("--def", dest="def_file", help="layout of the run (default: the DEF in report.json)")
    parser.add_argument("--lef", help="technology LEF (default: the flow platform's)")
    parser.add_argument("--cell-lef", nargs="+", help="LEFs of the cells, pads and macros (default: the flow's)")
    parser.add_argument("--scale", type=float, default=1.25, help="current margin over the workload")
    parser.add_argument("--share", type=float, default=0.70, help="share of the LEF limit that may be used")
    parser.add_argument("--worst", type=int, default=10, help="entries to print")
    args = parser.parse_args()
    started = time.monotonic()

    lef = args.lef or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef",
                                   "sg13g2_tech.lef")
    try:
        layers, lef_vias = read_lef(lef)
        limits = ", ".join(f"{name} {layer['limit']:g}" for name, layer in layers.items() if layer["limit"] is not None)
        print(f"limits of {lef} (mA per um of width, per cut): {limits}")
        macros = read_cell_lefs(args.cell_lef or default_cell_lefs())
        def_file = args.def_file or report_dir_def(args.report_dir)
        dbu, wires, placed = read_def(def_file, layers, lef_vias, macros, NETS)
        entries = []
        for net in NETS:
            rows = read_currents(os.path.join(args.report_dir, "ir", f"{net}.current.csv"))
            for entry in judge_net(net, rows, layers, dbu, wires[net], placed[net], args.scale, args.share):
                entry["net"] = net
                entries.append(entry)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"electromigration check took {time.monotonic() - started:.1f} s")
        print(f"electromigration FAIL: {error}")
        return 1

    for entry in entries:
        entry["ratio"] = entry["scaled"] / entry["allowed"] if entry["allowed"] > 0 else math.inf
    entries.sort(key=lambda entry: -entry["ratio"])
    print(f"worst {min(args.worst, len(entries))} of {len(entries)}: currents in mA (per cut for vias), scaled by "
          f"{args.scale:g} and held to {100 * args.share:g}% of the LEF limit")
    print(f"{'net':4} {'kind':5} {'layer':10} {'x um':>9} {'y um':>9} {'size':>9} {'mA':>9} {'scaled':>9} "
          f"{'allowed':>9} {'use':>7}")
    for entry in entries[:args.worst]:
        print(f"{entry['net']:4} {entry['kind']:5} {entry['layer']:10} {entry['at'][0]:9.2f} {entry['at'][1]:9.2f} "
              f"{entry['size']:>9} {entry['current']:9.4f} {entry['scaled']:9.4f} {entry['allowed']:9.4f} "
              f"{100 * entry['ratio']:6.1f}%")
    over = [entry for entry in entries if entry["ratio"] > 1.0]
    print(f"electromigration check took {time.monotonic() - started:.1f} s")
    if over:
        print(f"electromigration FAIL: {len(over)} of {len(entries)} wire segments and vias over "
              f"{100 * args.share:g}% of the limit")
        return 1
    print(f"electromigration PASS: the worst stands at {100 * entries[0]['ratio']:.1f}% of what is allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
