#!/usr/bin/env python3
"""Pad order of the ring"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report_inputs import repo_path, sha256, work_tree_commit  # noqa: E402

DIRECTIONS = {
    "sg13g2_IOPadIn": "input",
    "sg13g2_IOPadOut16mA": "output",
    "sg13g2_IOPadVdd": "core power",
    "sg13g2_IOPadVss": "core ground",
    "sg13g2_IOPadIOVdd": "I/O power",
    "sg13g2_IOPadIOVss": "I/O ground",
}
SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
PAD_PITCH_UM = 80.0
CORNER_UM = 180.0
PAD_COUNT = 72

# side of a pad cell by its orientation, and where each side starts counting
SIDE_OF_ORIENT = {"FW": "west", "E": "west", "W": "east", "FE": "east",
                  "N": "south", "FN": "south", "S": "north", "FS": "north"}
SIDES = (("west", "from the south"), ("south", "from the west"), ("east", "from the south"), ("north", "from the west"))


def bits(name, count):
    return [f"{name}[{index}]" for index in range(count)]


# Port groups of the interface and the sides that the physical design gives them
GROUPS = [
    ("ADC clock", ["adc_clk"], {"west", "south"}),
    ("ADC bus A", bits("adca_d", 14) + ["adca_or"], {"west", "south"}),
    ("ADC bus B", bits("adcb_d", 14) + ["adcb_or"], {"west", "south"}),
    ("upstream link", bits("up_d", 11) + ["up_clk"], {"east"}),
    ("downstream link", bits("dn_d", 4) + ["dn_clk"], {"north"}),
    ("markers", ["rev_marker", "pm_trig"], {"north"}),
    ("core clock and reset", ["core_clk", "rst_n"], {"north"}),
    ("test controls", ["test_mode", "scan_en"], {"north"}),
]
BUSES = ("adca_d", "adcb_d", "up_d", "dn_d")

# core supply pairs as fractions of each side, and one I/O pair at its far end
CORE_PAIRS = {"west": (0.5,), "south": (0.5,), "east": (0.5,), "north": (1.0 / 3.0, 2.0 / 3.0)}


class PadError(Exception):
    pass


def def_sections(path):
    """Statements of the COMPONENTS, SPECIALNETS and NETS sections, and the header lines."""
    sections = {"COMPONENTS": [], "SPECIALNETS": [], "NETS": []}
    header = {}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in sections and len(words) >= 2:
                    current = words[0]
                    statement = []
                elif words[0] == "UNITS":
                    header["units"] = line
                elif words[0] == "DIEAREA":
                    header["die"] = line
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                sections[current].append(" ".join(statement))
                statement = []
    return header, sections


def read_pads(path):
    """Every pad with its side, slot, position, port and supply."""
    if not os.path.isfile(path):
        raise PadError(f"no DEF at {path}")
    header, sections = def_sections(path)
    units = re.match(r"UNITS DISTANCE MICRONS (\d+)", header.get("units", ""))
    die = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header.get("die", ""))
    if not units or not die:
        raise PadError(f"{path} has no UNITS or DIEAREA line")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())

    # pad cells and corner cells
    pads = []
    corners = []
    for statement in sections["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not match:
            continue
        instance, master, x, y, orient = match.groups()
        if master == "sg13g2_Corner":
            corners.append((int(x) / dbu, int(y) / dbu))
        if not master.startswith("sg13g2_IOPad"):
            continue
        if master not in DIRECTIONS:
            raise PadError(f"pad {instance} is a {master}, which the table does not know")
        if orient not in SIDE_OF_ORIENT:
            raise PadError(f"pad {instance} has orientation {orient}, which names no side")
        pads.append({"instance": instance, "master": master, "x": int(x) / dbu, "y": int(y) / dbu,
                     "side": SIDE_OF_ORIENT[orient]})
    if len(pads) != PAD_COUNT:
        raise PadError(f"{path} has {len(pads)} pads, {PAD_COUNT} expected")
    if len(corners) != 4:
        raise PadError(f"{path} has {len(corners)} corner cells, 4 expected")

    # ports through the nets of the pads' outer pins
    port_of = {}
    for statement in sections["NETS"]:
        if "( PIN " not in statement:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", statement)
        ports = [pin for instance, pin in pins if instance == "PIN"]
        for instance, pin in pins:
            if instance.startswith("u_pad_") and pin == "pad" and ports:
                port_of[instance] = ports[0]
    supply_of_pin = {}
    for statement in sections["SPECIALNETS"]:
        match = re.match(r"- (\S+) ", statement)
        if not match:
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
            if instance == "*":
                supply_of_pin[pin] = match.group(1)
            elif instance.startswith("IO_BOND_u_pad_"):
                port_of[instance[len("IO_BOND_"):]] = match.group(1)

    # slots of one pad pitch from the corner cell at the start of each side
    rows = {"x": (min(corner[0] for corner in corners) + CORNER_UM, max(corner[0] for corner in corners)),
            "y": (min(corner[1] for corner in corners) + CORNER_UM, max(corner[1] for corner in corners))}
    for pad in pads:
        side = pad["side"]
        axis = "y" if side in ("west", "east") else "x"
        pad["along"] = pad[axis]
        pad["row_start"], pad["row_end"] = rows[axis]
        pad["slot"] = int((pad["along"] - pad["row_start"]) // PAD_PITCH_UM) + 1
        if pad["instance"] not in port_of:
            raise PadError(f"pad {pad['instance']} has no port on its outer pin")
        pad["signal"] = port_of[pad["instance"]]
        pad["direction"] = DIRECTIONS[pad["master"]]
        if pad["master"] in SUPPLY_MASTERS:
            pad["supply"] = [SUPPLY_MASTERS[pad["master"]]]
            if pad["signal"] != pad["supply"][0]:
                raise PadError(f"supply pad {pad['instance']} is on net {pad['signal']}")
        else:
            missing = [pin for pin in ("iovdd", "iovss") if pin not in supply_of_pin]
            if missing:
                raise PadError(f"no supply net joins the pads' {' and '.join(missing)} pins")
            pad["supply"] = [supply_of_pin["iovdd"], supply_of_pin["iovss"]]

    ordered = []
    for side, _start in SIDES:
        row = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["along"])
        for position, pad in enumerate(row, start=1):
            pad["position"] = position
        ordered += row
    return {"dbu": dbu, "die": (x0, y0, x1, y1), "pads": ordered}


def write_table(layout, def_path, out_path):
    digest, commit = sha256(def_path)[:12], work_tree_commit(def_path)
    source = f"``{repo_path(def_path)}`` (SHA-256 {digest}" + (f", work tree at commit {commit})" if commit else ")")
    width = layout["die"][2] - layout["die"][0]
    lines = [
        "Pad order",
        "=========",
        "",
        f".. Generated by make pad-order (scripts/pad_order.py) from {repo_path(def_path)}; do not edit it by "
        f"hand.",
        "",
        f"The ring holds {len(layout['pads'])} pads on a die of {width:,.0f} um square. This table was read from "
        f"the placed layout {source}.",
        "",
        "Slots are one pad pitch (80 um) wide and count from the corner cell at the start of each side: from the "
        "south on the west and east sides, and from the west on the south and north sides. The position is the "
        "pad cell's lower or left edge from the die's corner, so a pad pushed along by the 10 um gap beside a "
        "supply pad still counts in the slot where it starts. Signal pads work from the I/O supply, and each supply "
        "pad feeds its own net.",
        "",
        "You can check this order against the port groups of the interface with ``make check-pad-order``.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - side",
        "     - slot",
        "     - position (um)",
        "     - pad cell",
        "     - signal",
        "     - direction",
        "     - supply",
    ]
    for pad in layout["pads"]:
        lines += [
            f"   * - {pad['side']}",
            f"     - {pad['slot']}",
            f"     - {pad['along']:,.0f}",
            f"     - ``{pad['master']}``",
            f"     - ``{pad['signal']}``",
            f"     - {pad['direction']}",
            f"     - {', '.join(pad['supply'])}",
        ]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pad_order: {len(layout['pads'])} pads written to {out_path}")


def check(layout, tolerance=PAD_PITCH_UM):
    """Problems of the order against the port groups, and the supply pairs found."""
    problems = []
    notes = []
    pads = layout["pads"]
    by_signal = {}
    for pad in pads:
        if pad["master"] not in SUPPLY_MASTERS:
            if pad["signal"] in by_signal:
                problems.append(f"port {pad['signal']} has two pads")
            by_signal[pad["signal"]] = pad

    # every port in exactly one group, on an allowed side
    grouped = set()
    for name, ports, sides in GROUPS:
        for port in ports:
            grouped.add(port)
            pad = by_signal.get(port)
            if pad is None:
                problems.append(f"{name}: port {port} has no pad")
            elif pad["side"] not in sides:
                problems.append(f"{name}: {port} is on the {pad['side']} side, allowed {' or '.join(sorted(sides))}")
    for signal in sorted(set(by_signal) - grouped):
        problems.append(f"port {signal} belongs to no group of the interface")

    # each bus on one side, its bits in order from the side's start, no other signal between them
    for bus in BUSES:
        members = sorted((pad for signal, pad in by_signal.items() if signal.startswith(bus + "[")),
                         key=lambda pad: int(re.search(r"\[(\d+)\]", pad["signal"]).group(1)))
        if not members:
            continue
        if len({pad["side"] for pad in members}) != 1:
            problems.append(f"bus {bus} spreads over the sides {', '.join(sorted({pad['side'] for pad in members}))}")
            continue
        side = members[0]["side"]
        signals_on_side = [pad for pad in pads if pad["side"] == side and pad["master"] not in SUPPLY_MASTERS]
        order = [signals_on_side.index(pad) for pad in members]
        if order != sorted(order):
            problems.append(f"bus {bus} is out of order on the {side} side: "
                            f"{' '.join(pad['signal'] for pad in sorted(members, key=lambda pad: pad['along']))}")
        elif order[-1] - order[0] != len(order) - 1:
            between = [pad["signal"] for pad in signals_on_side[order[0]:order[-1] + 1] if pad not in members]
            problems.append(f"bus {bus} is split on the {side} side by {' '.join(between)}")

    # supply pairs: core pairs at their fixed places, the I/O pair at the far corner
    for side, _start in SIDES:
        row = [pad for pad in pads if pad["side"] == side]
        start, end = row[0]["row_start"], row[0]["row_end"]
        pairs = {"core": [], "io": []}
        index = 0
        while index < len(row):
            pad = row[index]
            if pad["master"] not in SUPPLY_MASTERS:
                index += 1
                continue
            kind = "io" if pad["master"].startswith("sg13g2_IOPadIO") else "core"
            partner = row[index + 1] if index + 1 < len(row) else None
            nets = {SUPPLY_MASTERS.get(pad["master"]), SUPPLY_MASTERS.get(partner["master"]) if partner else None}
            wanted = {"IOVDD", "IOVSS"} if kind == "io" else {"VDD", "VSS"}
            if nets != wanted:
                problems.append(f"{side}: supply pad {pad['signal']} in slot {pad['slot']} has no "
                                f"{' or '.join(sorted(wanted - {SUPPLY_MASTERS[pad['master']]}))} pad beside it")
                index += 1
                continue
            pairs[kind].append((pad, partner, index))
            index += 2
        planned = CORE_PAIRS[side]
        if len(pairs["core"]) != len(planned):
            problems.append(f"{side}: {len(pairs['core'])} core supply pairs, {len(planned)} planned")
        else:
            for fraction, (first, second, _index) in zip(planned, pairs["core"]):
                centre = (first["along"] + second["along"] + PAD_PITCH_UM) / 2.0
                target = start + fraction * (end - start)
                notes.append(f"{side}: core supply pair in slots {first['slot']} and {second['slot']}, centred at "
                             f"{centre:,.0f} um, planned at {target:,.0f} um")
                if abs(centre - target) > tolerance:
                    problems.append(f"{side}: core supply pair in slots {first['slot']} and {second['slot']} is "
                                    f"centred at {centre:,.0f} um, planned at {target:,.0f} um ({fraction:.3g} of "
                                    f"the side)")
        if len(pairs["io"]) != 1:
            problems.append(f"{side}: {len(pairs['io'])} I/O supply pairs, 1 planned")
        elif pairs["io"][0][2] != len(row) - 2 or end - (pairs["io"][0][1]["along"] + PAD_PITCH_UM) > PAD_PITCH_UM:
            problems.append(f"{side}: the I/O supply pair in slots {pairs['io'][0][0]['slot']} and "
                            f"{pairs['io'][0][1]['slot']} is not at the far corner")
    return problems, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF with the pad ring")
    parser.add_argument("output", nargs="?", help="reStructuredText table to write")
    parser.add_argument("--check", action="store_true", help="check the order against the port groups")
    parser.add_argument("--supply-tolerance", type=float, default=PAD_PITCH_UM, metavar="UM",
                        help="how far a core supply pair's centre may lie from its fixed position "
                             "(default one pad pitch, 80 um; the compact die holds half a pitch, 40 um)")
    args = parser.parse_args()
    if not args.check and not args.output:
        parser.error("give an output file, or --check")

    try:
        layout = read_pads(args.def_file)
    except (PadError, OSError, ValueError) as error:
        print(f"pad order FAIL: {error}")
        return 1
    print(f"pad_order: {len(layout['pads'])} pads read from {args.def_file}")
    if args.output:
        write_table(layout, args.def_file, args.output)
    if not args.check:
        return 0

    for side, start in SIDES:
        row = [pad for pad in layout["pads"] if pad["side"] == side]
        signals = [pad["signal"] for pad in row]
        print(f"{side}, {start}: {len(row)} pads, slots {row[0]['slot']} to {row[-1]['slot']}: {' '.join(signals)}")
    problems, notes = check(layout, args.supply_tolerance)
    for note in notes:
        print(note)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"pad order FAIL: {len(problems)} problems")
        return 1
    print(f"pad order PASS: {len(GROUPS)} port groups on their sides, {len(BUSES)} buses in order, "
          f"supply pairs in place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
