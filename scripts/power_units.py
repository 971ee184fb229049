#!/usr/bin/env python3
"""Power by unit"""

import argparse
import csv
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_em  # noqa: E402
from report_inputs import ReportError, check_section, figure, load_report, provenance, sha256  # noqa: E402

# the units of the table, in its order, by the instance under u_core
UNITS = (
    ("capture", ("u_adc_capture", "u_adc_fifo")),
    ("mixer", ("u_mixer",)),
    ("CIC", ("u_cic",)),
    ("FIR", ("u_fir",)),
    ("position", ("u_position",)),
    ("tune", ("u_tune",)),
    ("buffers", ("u_buffers",)),
    ("BIST", ("u_mbist",)),
    ("links", ("u_up_link", "u_dn_link", "u_turn_tracker")),
    ("registers", ("u_regs",)),
    ("resets/synchronizers", ("u_core_rst", "u_dn_rst", "u_link_rst", "u_adc_rst", "u_dp_rst", "u_fifo_core_rst",
                              "u_fifo_wr_rst", "u_fifo_rd_rst")),
    ("scan port", ("u_scan_port",)),
)
GROUPS = ("clock tree", "scan enable tree", "pads", "physical", "spares", "no unit")
ORDER = tuple(label for label, _ in UNITS) + GROUPS
UNIT_OF_BLOCK = {block: label for label, blocks in UNITS for block in blocks}
COLUMNS = ("sequential", "combinational", "clock", "macro", "pad")
UNIT_HEADER = ["unit", "cells", "flip-flops"] + list(COLUMNS) + ["total"]

NAMED = re.compile(r"^u_core\.(u_[A-Za-z0-9_]+)\.")
PAD_NAME = re.compile(r"^(IO_BOND_)?u_pad_")
PHYSICAL_NAME = re.compile(r"fill|tap|antenna|decap", re.I)
PHYSICAL_CLASS = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "PAD SPACER", "ENDCAP")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clkinv)")
SCAN_ENABLE_NAME = re.compile(r"^scan_en_")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
SCAN_ENABLE_PORT = "scan_en"
TOLERANCE_PCT = 0.5
NUMBER = re.compile(r"^([-+]?[\d.]+(e[-+]?\d+)?|-)$")


def read_cells(paths):
    """{master: (class, output pins, input pins, all pins)} from the cell, pad and macro LEFs."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ReportError(f"no cell LEF at {path}")
        text = re.sub(r"#[^\n]*", "", open(path).read())
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]*);", body, re.M)
            outputs, inputs, pins = set(), set(), set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                pins.add(pin.group(1))
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                if direction and direction.group(1) == "OUTPUT":
                    outputs.add(pin.group(1))
                elif direction and direction.group(1) == "INPUT":
                    inputs.add(pin.group(1))
            cells[name] = (" ".join(kind.group(1).split()) if kind else "", outputs, inputs, pins)
    if not cells:
        raise ReportError("the cell LEFs hold no MACRO")
    return cells


def read_def(path):
    """Components as {name: master} and the connections of every net and
    special net as {net: [(instance or 'PIN', pin)]}, with DEF escapes removed."""
    if not os.path.isfile(path):
        raise ReportError(f"no DEF at {path}")
    components = {}
    nets = {}
    declared = {}
    section = None
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if stripped == f"END {section}":
                section = None
                current = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    if len(words) < 3:
                        raise ReportError(f"{path}:{number}: unparsed component: {stripped[:100]}")
                    components[words[1].replace("\\", "")] = words[2]
                continue
            if stripped.startswith("- "):
                current = stripped.split()[1].replace("\\", "")
                nets[current] = []
                stripped = stripped[2 + len(stripped.split()[1]):]
            elif current is None or stripped.startswith(("+", "NEW")):
                continue
            head = stripped.split("+", 1)[0].split(";", 1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if instance != "*":
                    nets[current].append((instance.replace("\\", ""), pin.replace("\\", "")))
            if "+" in stripped or ";" in stripped:
                current = None
    if "COMPONENTS" not in declared or "NETS" not in declared:
        raise ReportError(f"{path} has no COMPONENTS or NETS section")
    if len(components) != declared["COMPONENTS"]:
        raise ReportError(f"{path} declares {declared['COMPONENTS']} components and lists {len(components)}")
    if len(nets) != declared["NETS"] + declared.get("SPECIALNETS", 0):
        raise ReportError(f"{path} declares {declared['NETS'] + declared.get('SPECIALNETS', 0)} nets and special "
                          f"nets and lists {len(nets)}")
    return components, nets


class Netlist:
    """Drivers, loads and ports of every net, from the DEF and the LEFs."""

    def __init__(self, components, nets, cells):
        missing = sorted({master for master in components.values() if master not in cells})
        if missing:
            raise ReportError(f"no LEF for the masters {', '.join(missing[:5])}")
        self.components = components
        self.cells = cells
        self.nets = nets
        self.net_of = {}
        self.pins_of = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    self.ports.setdefault(net, []).append(pin)
                    continue
                if instance not in components:
                    raise ReportError(f"net {net} names {instance}, which is no component")
                _kind, outputs, inputs, pins = cells[components[instance]]
                if pin not in pins:
                    raise ReportError(f"net {net} names the pin {pin} of {instance}, which {components[instance]} "
                                      f"lacks")
                self.net_of[(instance, pin)] = net
                self.pins_of.setdefault(instance, []).append((pin, net))
                if pin in outputs:
                    self.drivers.setdefault(net, []).append((instance, pin))
                elif pin in inputs:
                    self.loads.setdefault(net, []).append((instance, pin))

    def kind(self, instance):
        return self.cells[self.components[instance]][0]

    def outputs(self, instance):
        return self.cells[self.components[instance]][1]

    def is_flop(self, instance):
        return "Q" in self.outputs(instance) and (instance, "CLK") in self.net_of

    def is_gate(self, instance):
        return "GCLK" in self.outputs(instance)

    def is_buffer(self, instance):
        return BUFFER_MASTER.match(self.components[instance]) is not None

    def clock_pins(self):
        return [(instance, pin) for (instance, pin) in self.net_of
                if (pin == "CLK" or pin.endswith("_CLK")) and pin in self.cells[self.components[instance]][2]]

    def port_behind(self, pad):
        """The port on a pad's outer pin."""
        return next((self.ports[net][0] for _pin, net in self.pins_of.get(pad, []) if net in self.ports), None)

    def output_nets(self, instance):
        return [net for pin, net in self.pins_of.get(instance, []) if pin in self.outputs(instance)]


class ClockTrace:
    """Each clock pin traced back through buffers, inverters and clock gates
    to its root, keeping the nearest gate and the cells passed on the way."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.tree = set()
        self.clock_pads = set()
        self.memo = {}
        self.sinks = {}
        for instance, pin in netlist.clock_pins():
            self.sinks[(instance, pin)] = self.back(netlist.net_of[(instance, pin)], set())

    def back_from(self, instance, pin, open_nets):
        net = self.netlist.net_of.get((instance, pin))
        return self.back(net, open_nets) if net else (None, ("unconnected", f"{instance}.{pin}"))

    def back(self, net, open_nets):
        """(nearest gate or None, root) of a net, the root as ('port', name) or ('cell', instance)."""
        if net in self.memo:
            return self.memo[net]
        if net in open_nets:
            raise ReportError(f"the clock path through {net} is a loop")
        open_nets.add(net)
        netlist = self.netlist
        drivers = netlist.drivers.get(net, [])
        if len(drivers) > 1:
            raise ReportError(f"clock net {net} has {len(drivers)} drivers")
        if not drivers:
            ports = netlist.ports.get(net, [])
            found = (None, ("port", ports[0]) if ports else ("undriven", net))
        else:
            instance = drivers[0][0]
            if netlist.kind(instance).startswith("PAD"):
                self.clock_pads.add(instance)
                port = netlist.port_behind(instance)
                found = (None, ("port", port) if port else ("cell", instance))
            elif netlist.is_gate(instance):
                _gate, root = self.back_from(instance, "CLK", open_nets)
                found = (instance, root)
            elif netlist.is_buffer(instance):
                self.tree.add(instance)
                found = self.back_from(instance, "A", open_nets)
            else:
                found = (None, ("cell", instance))
        self.memo[net] = found
        return found


def scan_enable_tree(netlist):
    """Buffers and inverters fed from the scan enable port, by way of its pad."""
    start = [net for net, ports in netlist.ports.items() if SCAN_ENABLE_PORT in ports]
    tree = set()
    pending = []
    for net in start:
        for instance, _pin in netlist.nets[net]:
            if instance != "PIN" and netlist.kind(instance).startswith("PAD"):
                pending.extend(netlist.output_nets(instance))
    while pending:
        net = pending.pop()
        for instance, _pin in netlist.loads.get(net, []):
            if instance not in tree and netlist.is_buffer(instance):
                tree.add(instance)
                pending.extend(netlist.output_nets(instance))
    return tree


def assign_units(netlist, trace):
    """{instance: unit}: by name first, then the trees and groups, then the unit
    of the first named cell that an unnamed cell drives, as synthesis counts cells."""
    scan_tree = scan_enable_tree(netlist)
    unit_of = {}
    unnamed = []
    for name, master in netlist.components.items():
        kind = netlist.kind(name)
        named = NAMED.match(name)
        if kind in PHYSICAL_CLASS or (PHYSICAL_NAME.search(master) and not named):
            unit_of[name] = "physical"
        elif name.startswith("spare_"):
            unit_of[name] = "spares"
        elif PAD_NAME.match(name):
            unit_of[name] = "pads"
        elif named:
            block = named.group(1)
            if block not in UNIT_OF_BLOCK:
                raise ReportError(f"u_core.{block} is in no unit of the table ({name})")
            unit_of[name] = UNIT_OF_BLOCK[block]
        elif CLOCK_NAME.match(name) or name in trace.tree:
            unit_of[name] = "clock tree"
        elif SCAN_ENABLE_NAME.match(name) or name in scan_tree:
            unit_of[name] = "scan enable tree"
        else:
            unnamed.append(name)

    # search forward, pass by pass, taking each cell's unit as soon as it is found
    readers = {}
    for name in unnamed:
        readers[name] = [load for net in netlist.output_nets(name) for load, _pin in netlist.loads.get(net, [])]
    open_cells = unnamed
    while open_cells:
        still_open = []
        for name in open_cells:
            found = next((unit_of[reader] for reader in readers[name] if reader in unit_of), None)
            if found is None:
                still_open.append(name)
            else:
                unit_of[name] = found
        if len(still_open) == len(open_cells):
            break
        open_cells = still_open
    for name in open_cells:
        unit_of[name] = "no unit"
    return unit_of


def column_of(netlist, trace, name):
    kind = netlist.kind(name)
    if kind.startswith("BLOCK"):
        return "macro"
    if kind.startswith("PAD") or kind.startswith("COVER"):
        return "pad"
    if netlist.is_gate(name) or name in trace.tree or CLOCK_NAME.match(name):
        return "clock"
    if netlist.is_flop(name):
        return "sequential"
    return "combinational"


def bank_of(name):
    """A flip-flop's register, with indexes and the synthesis suffix taken off."""
    bank = re.sub(r"\$.*$", "", name)
    bank = re.sub(r"\[[^\]]*\]", "", bank)
    return re.sub(r"_\d+$", "_*", bank) if name.startswith("spare_") else bank


def read_power(report_dir):
    path = os.path.join(report_dir, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise ReportError(f"no per-instance power file {path}")
    wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    power = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != wanted:
            raise ReportError(f"{path} does not start with the columns {', '.join(wanted)}")
        for number, row in enumerate(reader, 2):
            try:
                values = [float(value) for value in row[2:6]]
            except ValueError:
                values = []
            if len(row) != 6 or len(values) != 4 or not all(math.isfinite(value) for value in values):
                raise ReportError(f"{path}:{number}: unparsed line: {' '.join(row)[:100]}")
            if row[0] in power:
                raise ReportError(f"{path}:{number}: {row[0]} is listed twice")
            power[row[0]] = (row[1], values[3])
    if not power:
        raise ReportError(f"{path} holds no instance")
    return power


def check_layout(report_dir, def_path):
    """The DEF must be the one that the sign-off run read."""
    recorded = {digest for path, digest in load_report(report_dir).get("inputs", {}).items() if path.endswith(".def")}
    if not recorded:
        raise ReportError(f"{report_dir}/report.json records no DEF among its inputs")
    if not os.path.isfile(def_path):
        raise ReportError(f"no DEF at {def_path}")
    if sha256(def_path) not in recorded:
        raise ReportError(f"{def_path} is not the layout that the sign-off run read (its SHA-256 is not among "
                          f"the run's inputs)")


def load_design(report_dir, def_path, lefs):
    """Netlist, clock trace and units of the layout that the sign-off run read."""
    started = time.monotonic()
    cells = read_cells(lefs)
    components, nets = read_def(def_path)
    print(f"read {len(components)} components and {len(nets)} nets of {def_path} "
          f"in {time.monotonic() - started:.1f} s", flush=True)
    check_layout(report_dir, def_path)
    netlist = Netlist(components, nets, cells)
    trace = ClockTrace(netlist)
    unit_of = assign_units(netlist, trace)
    print(f"traced {len(trace.sinks)} clock pins through {len(trace.tree)} tree cells, units of "
          f"{len(unit_of)} instances in {time.monotonic() - started:.1f} s", flush=True)
    return netlist, trace, unit_of


def table(title, header, rows, rst):
    """A simple reStructuredText table under a section title, or plain columns."""
    cells = [list(header)] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    numeric = [all(NUMBER.match(row[index]) for row in cells[1:]) for index in range(len(header))]

    def line(row):
        return "  ".join(value.rjust(width) if right else value.ljust(width)
                         for value, width, right in zip(row, widths, numeric)).rstrip()

    lines = [title] + (["-" * len(title)] if rst else []) + [""]
    body = [line(cells[0])] + [line(row) for row in cells[1:]]
    if rst:
        lines += [rule, body[0], rule] + body[1:] + [rule]
    else:
        lines += body
    return "\n".join(lines) + "\n"


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def difference(milliwatts):
    return f"{round(milliwatts, 3) + 0.0:+.3f}"


def parse_arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("report_dir", help="a whole sign-off's output folder")
    parser.add_argument("def_file", help="the layout's DEF")
    parser.add_argument("-o", "--out", required=True, help="report to write, .rst or .txt")
    parser.add_argument("--cell-lef", nargs="+", help="LEFs of the cells, pads and macros (default: the flow's)")
    return parser.parse_args()


def main():
    args = parse_arguments(__doc__)
    started = time.monotonic()

    try:
        report = load_report(args.report_dir)
        check_section(report, "power")
        total_figure = figure(report, "power_mw")
        figures = {column: figure(report, f"{column}_power_mw") for column in COLUMNS}
        power = read_power(args.report_dir)
        print(f"read {len(power)} instances of {args.report_dir}/power/instances.tsv", flush=True)
        netlist, trace, unit_of = load_design(args.report_dir, args.def_file,
                                              args.cell_lef or check_em.default_cell_lefs())

        # check that both sides name the same instances
        only_power = sorted(set(power) - set(netlist.components))
        only_layout = sorted(set(netlist.components) - set(power))
        if only_power or only_layout:
            raise ReportError(f"the power table and the DEF differ: {len(only_power)} instances only in the table "
                              f"({', '.join(only_power[:3])}), {len(only_layout)} only in the DEF "
                              f"({', '.join(only_layout[:3])})")
        source = provenance(args.def_file, args.report_dir)
    except ReportError as error:
        print(f"power_units FAIL: {error}")
        return 1

    # sum by unit, column and register bank
    sums = {unit: dict.fromkeys(COLUMNS, 0.0) for unit in ORDER}
    flops = dict.fromkeys(ORDER, 0)
    counts = dict.fromkeys(ORDER, 0)
    banks = {}
    for name, (_cell, watts) in power.items():
        unit = unit_of[name]
        counts[unit] += 1
        column = column_of(netlist, trace, name)
        sums[unit][column] += watts
        if column == "sequential":
            flops[unit] += 1
            entry = banks.setdefault(bank_of(name), [unit, 0, 0.0])
            entry[1] += 1
            entry[2] += watts
    totals = {column: sum(sums[unit][column] for unit in ORDER) for column in COLUMNS}
    total = sum(totals.values())
    error_pct = 100 * (total * 1e3 - total_figure) / total_figure if total_figure else math.inf
    passed = abs(error_pct) <= TOLERANCE_PCT

    rst = not args.out.endswith(".txt")
    unit_rows = [[unit, counts[unit], flops[unit]] + [milliwatts(sums[unit][column]) for column in COLUMNS]
                 + [milliwatts(sum(sums[unit].values()))] for unit in ORDER
                 if flops[unit] or any(sums[unit].values()) or unit not in GROUPS]
    unit_rows.append(["total", sum(counts.values()), sum(flops.values())]
                     + [milliwatts(totals[column]) for column in COLUMNS] + [milliwatts(total)])
    bank_rows = [[bank, unit, count, milliwatts(watts), f"{watts * 1e6 / count:.2f}"]
                 for bank, (unit, count, watts) in sorted(banks.items(), key=lambda item: (-item[1][2], item[0]))]
    check_rows = [[column, milliwatts(totals[column]), f"{figures[column]:.3f}",
                   difference(totals[column] * 1e3 - figures[column])] for column in COLUMNS]
    check_rows.append(["total", milliwatts(total), f"{total_figure:.3f}", difference(total * 1e3 - total_figure)])
    verdict = (f"The units add up to {total * 1e3:.3f} mW against the sign-off's power_mw of {total_figure:.3f} mW "
               f"({round(error_pct, 3) + 0.0:+.3f}%, bound {TOLERANCE_PCT}%).")

    title = "Power by unit"
    text = [title] + (["=" * len(title)] if rst else []) + ["",
            f"{source} Power is the sign-off's per-instance power over its workload window, in mW.", ""]
    text.append(table("Units", UNIT_HEADER, unit_rows, rst))
    text.append(table("Columns against the sign-off's figures", ["column", "units mW", "report mW", "difference"],
                      check_rows, rst))
    text += [verdict, ""]
    text.append(table("Register banks", ["bank", "unit", "flip-flops", "mW", "uW per flip-flop"], bank_rows, rst))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))

    # show the unit table and the largest banks
    print(table("Units", UNIT_HEADER, unit_rows, False))
    print(table("Columns against the sign-off's figures", ["column", "units mW", "report mW", "difference"],
                check_rows, False))
    print(table("Largest register banks", ["bank", "unit", "flip-flops", "mW", "uW per flip-flop"], bank_rows[:15],
                False))
    print(verdict)
    print(f"wrote {args.out} in {time.monotonic() - started:.1f} s")
    print(f"power_units {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
