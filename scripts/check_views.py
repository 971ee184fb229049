#!/usr/bin/env python3
# Hand-off views check
"""Check that the hand-off views agree with the finished layout.

Usage: check_views.py FINAL_DEF VIEW_DIR

Exits 1 on any disagreement and on any view that is missing or unreadable.
"""

import os
import re
import subprocess
import sys

TOP = "vidin_bpm"
CORNERS = ("slow", "typ", "fast")
CAP_SCALES = {"slow": 1.12, "typ": 1.00, "fast": 0.88}
MODES = ("func", "shift", "bist", "shared")
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty view {path}")
        return ""
    with open(path, errors="replace") as handle:
        return handle.read()


def def_layout(path):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and pins):
        fail(f"{path}: no units, die area or pin section")
        return None, set()
    scale = int(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    names = set(re.findall(r"^\s*- (\S+) \+ NET", pins.group(1), re.M))
    ports = {re.sub(r"\\", "", name) for name in names}
    return box, ports


def bus_names(names):
    """Collapse name[3] to name, as a Liberty bus or a Verilog vector holds it."""
    return {re.sub(r"\[\d+\]$", "", name) for name in names}


def check_netlist(path, ports):
    text = read(path)
    match = re.search(r"module\s+" + TOP + r"\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"{path}: no module {TOP}")
        return
    declared = set()
    for kind, rng, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\])?\s*([^;]+);", text, re.M):
        declared |= {name.strip().lstrip("\\") for name in names.split(",")}
    want = bus_names(ports) - SUPPLIES
    missing = want - declared
    if missing:
        fail(f"{path}: ports of the layout missing from the netlist: {sorted(missing)[:8]}")
    cells = len(re.findall(r"^\s*sg13g2_\w+\s+\S+\s*\(", text, re.M))
    print(f"netlist: module {TOP}, {len(declared)} port names, {cells} kit cell instances")
    if cells < 10000:
        fail(f"{path}: only {cells} kit cell instances")


def check_lef(path, box, ports):
    text = read(path)
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not macro or macro.group(1) != TOP or not size:
        fail(f"{path}: no MACRO {TOP} with a SIZE")
        return
    width, height = float(size.group(1)), float(size.group(2))
    if box and (abs(width - (box[2] - box[0])) > 0.01 or abs(height - (box[3] - box[1])) > 0.01):
        fail(f"{path}: size {width} x {height} differs from the die {box}")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M))
    missing = ports - pins
    extra = pins - ports
    if missing or extra:
        fail(f"{path}: pins differ from the layout's: missing {sorted(missing)[:8]}, extra {sorted(extra)[:8]}")
    print(f"lef: {TOP} {width} x {height} um, {len(pins)} pins")


def check_liberty(path, corner, ports):
    text = read(path)
    cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell or cell.group(1) != TOP:
        fail(f"{path}: no cell {TOP}")
        return
    pins = set(re.findall(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text))
    want = bus_names(ports) - SUPPLIES
    missing = want - bus_names(pins)
    if missing:
        fail(f"{path}: ports missing from the timing view: {sorted(missing)[:8]}")
    arcs = len(re.findall(r"\btiming\s*\(", text))
    setups = len(re.findall(r"timing_type\s*:\s*\"?setup_rising", text))
    if arcs == 0 or setups == 0:
        fail(f"{path}: {arcs} timing arcs, {setups} setup checks")
    print(f"lib {corner}: {len(pins)} pins and buses, {arcs} timing groups, {setups} setup checks")


def check_spef(path, corner, counts):
    text = read(path)
    design = re.search(r"^\*DESIGN\s+\"?(\w+)\"?", text, re.M)
    unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+PF", text, re.M)
    if not design or design.group(1) != TOP or not unit:
        fail(f"{path}: no design {TOP} or no capacitance unit")
        return
    if abs(float(unit.group(1)) - CAP_SCALES[corner]) > 1e-6:
        fail(f"{path}: capacitance unit {unit.group(1)} pF, expected {CAP_SCALES[corner]}")
    nets = len(re.findall(r"^\*D_NET ", text, re.M))
    counts[corner] = nets
    print(f"spef {corner}: {nets} nets, capacitance unit {unit.group(1)} pF")


def check_gds(path, box):
    if not os.path.isfile(path):
        fail(f"missing view {path}")
        return
    python = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3")
    script = (
        "import klayout.db as db, sys\n"
        "layout = db.Layout(); layout.read(sys.argv[1])\n"
        "tops = [cell.name for cell in layout.top_cells()]\n"
        "box = layout.top_cell().dbbox()\n"
        "print(' '.join(tops), box.left, box.bottom, box.right, box.top)\n"
    )
    result = subprocess.run([python, "-c", script, path], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        fail(f"{path}: KLayout could not read it: {result.stderr.strip()[-200:]}")
        return
    fields = result.stdout.split()
    tops, numbers = fields[:-4], [float(value) for value in fields[-4:]]
    if tops != [TOP]:
        fail(f"{path}: top cells {tops}, expected {TOP}")
    if box and not (numbers[0] <= box[0] + 0.01 and numbers[1] <= box[1] + 0.01
                    and numbers[2] >= box[2] - 0.01 and numbers[3] >= box[3] - 0.01):
        fail(f"{path}: extent {numbers} does not cover the die {box}")
    print(f"gds: top {tops[0]}, extent {numbers[2] - numbers[0]:.2f} x {numbers[3] - numbers[1]:.2f} um")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    final_def, view_dir = sys.argv[1:]
    print(f"checking the views in {view_dir} against {final_def}")
    box, ports = def_layout(final_def)
    if ports:
        print(f"layout: die {box}, {len(ports)} ports")
    check_netlist(os.path.join(view_dir, f"{TOP}.v"), ports)
    check_lef(os.path.join(view_dir, f"{TOP}.lef"), box, ports)
    counts = {}
    for corner in CORNERS:
        check_liberty(os.path.join(view_dir, f"{TOP}_{corner}.lib"), corner, ports)
        check_spef(os.path.join(view_dir, f"{TOP}_{corner}.spef"), corner, counts)
    if len(set(counts.values())) > 1:
        fail(f"the corners' parasitics hold different nets: {counts}")
    check_gds(os.path.join(view_dir, f"{TOP}.gds"), box)
    for mode in MODES:
        if not os.path.isfile(os.path.join(view_dir, f"{mode}.sdc")):
            fail(f"missing constraints {mode}.sdc")
    if failures:
        print(f"views check FAILED: {len(failures)} problems")
        return 1
    print("views check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
