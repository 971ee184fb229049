#!/usr/bin/env python3
"""IR drop report at the peak workload"""

import argparse
import csv
import math
import os
import re
import struct
import sys
import time
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_em  # noqa: E402
import check_ir  # noqa: E402
from report_inputs import (ReportError, assign_units, check_section, figure, lef_sizes_and_outputs,  # noqa: E402
                           layout_def, load_report, placed_box, provenance, read_components, read_connections,
                           repo_path)

RAILS = ("VDD", "VSS")
MACRO_MASTERS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
FILLER = re.compile(r"fill|decap|antenna", re.I)
# the grid's sizing current, 1.25 times the planned peak of each rail
SIZED_MA = 130.0
# Bin the nodes coarser than the 3.78 um row pitch, or the map comes out striped.
BIN_UM = 10.0
PIXEL_UM = 5.0


def macro_label(instance):
    parts = instance.split(".")
    return parts[-2][2:].upper() if len(parts) >= 2 and parts[-2].startswith("u_") else instance


def read_power(report_dir):
    path = os.path.join(report_dir, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise ReportError(f"no per-instance power file {path}")
    power = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != wanted:
            raise ReportError(f"{path} does not start with the columns {', '.join(wanted)}")
        for number, row in enumerate(reader, 2):
            try:
                values = [float(value) for value in row[2:6]]
            except (ValueError, IndexError):
                raise ReportError(f"{path}:{number}: unparsed line: {' '.join(row)[:100]}")
            if len(row) != 6 or not all(math.isfinite(value) for value in values):
                raise ReportError(f"{path}:{number}: unparsed line: {' '.join(row)[:100]}")
            power[row[0]] = (row[1], *values)
    if not power:
        raise ReportError(f"{path} holds no instance")
    return power


def read_workload(report_dir):
    """Times, counts and window of the workload run that gave the activity."""
    path = os.path.join(report_dir, "activity", "run.log")
    if not os.path.isfile(path):
        raise ReportError(f"no log of the workload run at {path}")
    text = open(path).read()
    if "BENCH PASS" not in text:
        raise ReportError(f"{path} does not end its run with BENCH PASS")
    notes = {name.strip(): float(ns) for ns, name in re.findall(r"^bench: ([\d.]+) ns, sample \d+: (.+)$", text, re.M)}
    for note in ("configure", "run"):
        if note not in notes:
            raise ReportError(f"{path} has no '{note}' step")
    bench_figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([\d.]+)$", text, re.M)}
    for name in ("overlap_start_ns", "overlap_end_ns"):
        if name not in bench_figures:
            raise ReportError(f"{path} prints no FIGURE {name}")
    workload = {"notes": notes, "start_ns": bench_figures["overlap_start_ns"],
                "end_ns": bench_figures["overlap_end_ns"]}

    # counts and the bench's own account of the window
    for key, pattern in (("records", r"^bench: (\d+) turn records"),
                         ("tune_reports", r"^bench: \d+ turn records, (\d+) tune reports"),
                         ("run_us", r"peak overlap is [\d.]+% of the run \(([\d.]+) us\)"),
                         ("after_setup_us", r"peak overlap is .* after configuration \(([\d.]+) us\)")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise ReportError(f"{path} has no line that matches '{pattern}'")
        workload[key] = float(match.group(1)) if key.endswith("_us") else int(match.group(1))
    for key, pattern in (("transforms", r"^bench: transform (\d+) from ([\d.]+) us to ([\d.]+) us, ([\d.]+)% inside"),
                         ("dumps", r"^bench: dump (\d+) from ([\d.]+) us to ([\d.]+) us, ([\d.]+)% inside")):
        spans = [(int(index), float(first), float(last), float(inside))
                 for index, first, last, inside in re.findall(pattern, text, re.M)]
        if not spans:
            raise ReportError(f"{path} has no line that matches '{pattern}'")
        workload[key] = spans
    workload["dump_buffers"] = [(int(buffer), int(count)) for buffer, count in
                                re.findall(r"^bench: dump of buffer (\d+), (\d+) entries", text, re.M)]
    if len(workload["dump_buffers"]) != len(workload["dumps"]):
        raise ReportError(f"{path} times {len(workload['dumps'])} dumps but heads {len(workload['dump_buffers'])}")
    drive = re.search(r"^bench: ADC data valid .*after the launch edge(.*)$", text, re.M)
    if not drive:
        raise ReportError(f"{path} does not say how the bench drives the ADC pins")
    workload["once_per_launch"] = "one change per launch" in drive.group(1)

    # toggle rates and high shares of the window, by port or pin
    activity = os.path.join(report_dir, "activity", "activity.tcl")
    if not os.path.isfile(activity):
        raise ReportError(f"no activity file {activity}")
    pins = {}
    with open(activity) as handle:
        for line in handle:
            match = re.match(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', line)
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
                pins[name] = (float(match.group(2)), float(match.group(3)))
    rates = {}
    for name, (toggles, _high) in pins.items():
        port = re.match(r"(\w+)(?:\[\d+\])?$", name)
        if port:
            rates.setdefault(port.group(1), []).append(toggles)
    for port in ("adc_clk", "adca_d", "adcb_d", "rev_marker", "up_clk", "up_d", "core_clk"):
        if port not in rates:
            raise ReportError(f"{activity} gives no activity of {port}")
    workload["rates"] = {port: sum(values) / len(values) for port, values in rates.items()}
    workload["pins"] = pins
    return workload


def check_window(power_check, workload_ns, workload, report_dir):
    """The length of the run, once the power check's note, its workload time
    and its run command show that it counted activity over the overlap window."""
    counted = None
    for note in power_check.get("notes", []):
        match = re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
        if match:
            counted = tuple(float(value) for value in match.groups())
    if counted is None:
        raise ReportError("the power check's notes do not say over which window it counted the activity")

    # the note rounds to six digits
    def near(first, second):
        return abs(first - second) <= max(1.0, 1e-5 * abs(second))

    if not (near(counted[0], workload["start_ns"]) and near(counted[1], workload["end_ns"])):
        raise ReportError(f"the power check counted from {counted[0]:g} to {counted[1]:g} ns, the bench's overlap "
                          f"window is {workload['start_ns']:g} to {workload['end_ns']:g} ns")
    if not near(workload_ns, workload["end_ns"] - workload["start_ns"]):
        raise ReportError(f"the power check's workload lasts {workload_ns:g} ns, the bench's overlap window "
                          f"{workload['end_ns'] - workload['start_ns']:g} ns")
    if not near(counted[2], workload["run_us"] * 1000.0):
        raise ReportError(f"the power check's run lasts {counted[2]:g} ns, the bench's {workload['run_us']:g} us")
    command = os.path.join(report_dir, "activity", "run.log.cmd")
    if not os.path.isfile(command):
        raise ReportError(f"no command of the workload run at {command}")
    text = open(command).read()
    given = [re.search(rf"\+so_{edge}_ns=([\d.]+)", text) for edge in ("from", "to")]
    if not all(given):
        raise ReportError(f"{command} gives the run no +so_from_ns and +so_to_ns window")
    if abs(float(given[0].group(1)) - workload["start_ns"]) > 0.05 \
            or abs(float(given[1].group(1)) - workload["end_ns"]) > 0.05:
        raise ReportError(f"{command} counts from {given[0].group(1)} to {given[1].group(1)} ns, not over the "
                          f"bench's overlap window")
    return counted[2]


def read_voltages(report_dir, rail, supply):
    path = os.path.join(report_dir, "ir", f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        raise ReportError(f"no voltage file {path}")
    nominal = supply if rail == "VDD" else 0.0
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        next(reader, None)
        for number, row in enumerate(reader, 2):
            try:
                points.append((row[0].replace("\\", ""), float(row[3]), float(row[4]),
                               abs(nominal - float(row[5])) * 1000.0))
            except (ValueError, IndexError):
                raise ReportError(f"{path}:{number}: unparsed line: {','.join(row)[:100]}")
    if not points:
        raise ReportError(f"{path} holds no node")
    return points


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


# drop map

PALETTE = [(0.0, (48, 18, 59)), (0.25, (40, 120, 220)), (0.5, (30, 200, 120)), (0.75, (250, 200, 40)),
           (1.0, (200, 30, 20))]


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(PALETTE, PALETTE[1:]):
        if share <= high:
            mix = (share - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(first, second))
    return PALETTE[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw_map(path, die, rails, boxes, worst, top):
    """One panel per rail, the worst drop of each 4 um square, and a scale below."""
    side = int(math.ceil((die[2] - die[0]) / PIXEL_UM))
    gap, bar = 20, 24
    width, height = 2 * side + gap, side + gap + bar
    pixels = bytearray([255] * (width * height * 3))

    def put(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            offset = (y * width + x) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    for panel, rail in enumerate(RAILS):
        left = panel * (side + gap)
        grid = {}
        for _instance, x, y, drop in rails[rail]:
            key = (int((x - die[0]) / BIN_UM), int((die[3] - y) / BIN_UM))
            if drop > grid.get(key, -1.0):
                grid[key] = drop
        for column in range(side):
            for row in range(side):
                put(left + column, row, (225, 225, 225))
        per_bin = BIN_UM / PIXEL_UM
        for (bin_x, bin_y), drop in grid.items():
            rgb = colour(drop / top)
            for column in range(int(bin_x * per_bin), int((bin_x + 1) * per_bin)):
                for row in range(int(bin_y * per_bin), int((bin_y + 1) * per_bin)):
                    put(left + column, row, rgb)
        for box in boxes:
            x0, x1 = int((box[0] - die[0]) / PIXEL_UM), int((box[2] - die[0]) / PIXEL_UM)
            y0, y1 = int((die[3] - box[3]) / PIXEL_UM), int((die[3] - box[1]) / PIXEL_UM)
            for column in range(x0, x1 + 1):
                put(left + column, y0, (0, 0, 0))
                put(left + column, y1, (0, 0, 0))
            for row in range(y0, y1 + 1):
                put(left + x0, row, (0, 0, 0))
                put(left + x1, row, (0, 0, 0))
        for edge in range(side):
            for rgb_at in ((edge, 0), (edge, side - 1), (0, edge), (side - 1, edge)):
                put(left + rgb_at[0], rgb_at[1], (0, 0, 0))

        # ring the worst node in white
        centre_x = left + int((worst[rail][0] - die[0]) / PIXEL_UM)
        centre_y = int((die[3] - worst[rail][1]) / PIXEL_UM)
        for step in range(360):
            for radius in (9, 10, 11):
                put(centre_x + round(radius * math.cos(math.radians(step))),
                    centre_y + round(radius * math.sin(math.radians(step))), (255, 255, 255))

    # scale from 0 to the top drop across the whole width
    for column in range(width):
        rgb = colour(column / (width - 1))
        for row in range(side + gap, side + gap + bar):
            put(column, row, rgb)
    write_png(path, width, height, pixels)
    return width, height


# report text

def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def mw(watts):
    return f"{watts * 1000.0:.3f}"


def uw(watts):
    return f"{watts * 1e6:.1f} uW"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report_dir", help="the sign-off's report folder, with report.json, power/ and ir/")
    parser.add_argument("--out", required=True, help="folder for ir_report.rst and the drop map")
    parser.add_argument("--def", dest="def_file", help="layout of the run (default: the DEF in report.json)")
    parser.add_argument("--cell-lef", nargs="+", help="LEFs of the cells, pads and macros (default: the flow's)")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage in volts")
    parser.add_argument("--scale", type=float, default=1.25, help="margin over the peak workload")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="allowed drop, percent of the supply")
    args = parser.parse_args()
    started = time.monotonic()

    try:
        report = load_report(args.report_dir)
        power_check = check_section(report, "power")
        ir_check = check_section(report, "ir")
        figures = {name: figure(report, name) for name in (
            "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")}
        def_file, source = layout_def(args.report_dir, args.def_file)
        print(f"ir_report: sign-off run {args.report_dir}, layout {def_file} from {source}")

        workload = read_workload(args.report_dir)
        run_ns = check_window(power_check, figures["workload_ns"], workload, args.report_dir)
        print(f"ir_report: workload of {run_ns / 1000.0:.1f} us, power counted from {workload['start_ns'] / 1000.0:.2f} "
              f"to {workload['end_ns'] / 1000.0:.2f} us, the bench's overlap window")
        power = read_power(args.report_dir)
        print(f"ir_report: power of {len(power)} instances")

        layout = read_components(def_file)
        sizes, outputs = lef_sizes_and_outputs(args.cell_lef or check_em.default_cell_lefs())
        nets = read_connections(def_file)
        unit_of = assign_units(layout["components"], nets, outputs)
        print(f"ir_report: {len(layout['components'])} instances, {len(nets)} nets, units given")

        rails, _figure = check_ir.judge(args.report_dir, args.supply, args.scale, args.limit_pct)
        voltages = {rail: read_voltages(args.report_dir, rail, args.supply) for rail in RAILS}
        print(f"ir_report: {', '.join(f'{rail} {len(voltages[rail])} nodes' for rail in RAILS)}")
    except (ReportError, check_ir.CheckError, check_em.CheckError, OSError, ValueError, KeyError) as error:
        print(f"ir_report FAIL: {error}")
        return 1

    missing = sorted(name for name in power if name not in layout["components"])
    if missing:
        print(f"ir_report FAIL: {len(missing)} instances of the power file are not in the DEF, e.g. {missing[0]}")
        return 1
    stale = [rail for rail in RAILS if rails[rail].get("stale")]
    if stale:
        print(f"ir_report FAIL: the voltage files and report.json disagree on {' and '.join(stale)}")
        return 1

    # power by unit and by macro
    units = {}
    for name, (cell, internal, switching, leakage, total) in power.items():
        unit = unit_of.get(name, "no unit")
        if unit == "no unit" and FILLER.search(cell):
            unit = "fill, decap and antenna cells"
        entry = units.setdefault(unit, [0, 0.0])
        entry[0] += 1
        entry[1] += total
    total_w = sum(entry[1] for entry in units.values())
    if abs(total_w * 1000.0 - figures["power_mw"]) > 0.02 * figures["power_mw"]:
        print(f"ir_report FAIL: the instances add up to {total_w * 1000.0:.2f} mW, report.json gives "
              f"{figures['power_mw']:.2f} mW")
        return 1
    macros = sorted((name, values) for name, values in power.items() if values[0] in MACRO_MASTERS)
    if len(macros) != 9:
        print(f"ir_report FAIL: {len(macros)} SRAM instances in the power file, 9 expected")
        return 1
    pad_w = units.get("pads", [0, 0.0])[1]
    core_ma = (total_w - pad_w) / args.supply * 1000.0

    # drop map over the die, with the SRAMs and the pads outlined
    os.makedirs(args.out, exist_ok=True)
    boxes = []
    for name, (master, x, y, orient) in layout["components"].items():
        if master in MACRO_MASTERS or master.startswith("sg13g2_IOPad"):
            if master not in sizes:
                print(f"ir_report FAIL: no LEF size for {master}")
                return 1
            boxes.append(placed_box(sizes[master], x, y, orient))
    logic_worst = {}
    for rail in RAILS:
        cells = [point for point in voltages[rail] if point[0] in layout["components"]
                 and not FILLER.search(layout["components"][point[0]][0])]
        if not cells:
            print(f"ir_report FAIL: no cell of the DEF in the {rail} voltage file")
            return 1
        logic_worst[rail] = max(cells, key=lambda point: point[3])
    top = max(rails[rail]["file"] for rail in RAILS)
    picture = os.path.join(args.out, "ir_drop_map.png")
    width, height = draw_map(picture, layout["die"], voltages, boxes,
                             {rail: logic_worst[rail][1:3] for rail in RAILS}, top)
    print(f"ir_report: drop map {width} x {height} in {picture}")

    # memories of the buffers and the tune estimator in the window
    memory_rows = []
    trk_shares = {}
    for name, (cell, internal, switching, leakage, total) in macros:
        if ".u_buffers." not in name and ".u_tune." not in name:
            continue
        enable = workload["pins"].get(f"{name}.A_MEN")
        if enable is None:
            print(f"ir_report FAIL: the activity file gives no activity of {name}.A_MEN")
            return 1
        label = macro_label(name)
        if label.startswith("TRK"):
            trk_shares[label] = enable[1]
        memory_rows.append([label, f"``{name}``", f"{100.0 * enable[1]:.2f}", f"{enable[0] / 1e6:.2f}", uw(total)])
    if len(memory_rows) != 8:
        print(f"ir_report FAIL: {len(memory_rows)} buffer and FFT memories in the power file, 8 expected")
        return 1

    # report
    rates = workload["rates"]
    start_ns, end_ns = workload["start_ns"], workload["end_ns"]
    window_ns = end_ns - start_ns
    after_setup_ns = workload["after_setup_us"] * 1000.0
    setup_ns = run_ns - after_setup_ns
    lines = [
        "IR drop at the peak workload",
        "============================",
        "",
        f".. Generated by make ir-report (scripts/ir_report.py) from {repo_path(args.report_dir)}; "
        f"do not edit it by hand.",
        "",
        f"The static drop of the core supply is taken from the sign-off's ``power`` and ``ir`` checks, and the "
        f"project's own IR check judges it at {args.scale:g} times the workload's current. "
        + provenance(source, args.report_dir),
        "",
        "Workload",
        "--------",
        "",
        f"Power is computed from the bench's ``test=workload`` run on the final netlist, as the sign-off runs it. "
        f"The run lasts {run_ns / 1000.0:,.2f} us. The bench configures the chip over the downstream link until "
        f"{setup_ns / 1000.0:.2f} us, and then keeps all channels, both buffers, tune estimation and the turn "
        f"records on the upstream link running together. It prints this overlap window, which opens with the "
        f"first turn record on the link and closes with the last nibble of the command that ends it: "
        f"{start_ns / 1000.0:.2f} to {end_ns / 1000.0:.2f} us ({window_ns / 1000.0:.2f} us). That is "
        f"{100.0 * window_ns / run_ns:.1f}% of the run and {100.0 * window_ns / after_setup_ns:.1f}% of the "
        f"{after_setup_ns / 1000.0:.2f} us after configuration.",
        "",
        f"The sign-off's ``power`` check counts the activity over this window alone. Its note gives the window "
        f"as {start_ns:.1f} to {end_ns:.1f} ns, and the run's command passes the same times to the activity "
        f"counters, so every power, current and drop in this report is the mean over the window.",
        "",
    ]
    transforms = " and ".join(f"from {first:.2f} to {last:.2f} us ({inside:.1f}% inside the window)"
                              for _index, first, last, inside in workload["transforms"])
    lines += table(["part", "seen in the window"], [
        ["all channels at full rate",
         f"``adc_clk`` runs at {rates['adc_clk'] / 2e6:.1f} MHz, and both ADC buses carry new data at both of its "
         f"edges for the four channels. The ``adca_d`` and ``adcb_d`` bits toggle {rates['adca_d'] / 1e6:.1f} and "
         f"{rates['adcb_d'] / 1e6:.1f} million times a second on average."],
        ["both buffers writing",
         "The raw buffer writes every sample set through RAW0 and RAW1, and the turn buffer writes one record a "
         f"turn through TRK0 to TRK3. The run sends {workload['records']} turn records."],
        ["tune estimation",
         f"One FFT memory collects a frame while the transform works in the other. The run sends "
         f"{workload['tune_reports']} tune reports, and its transforms run {transforms}."],
        ["turn records streaming",
         f"``up_clk`` runs at {rates['up_clk'] / 2e6:.1f} MHz, and the ``up_d`` bits toggle "
         f"{rates['up_d'] / 1e6:.1f} million times a second on average."],
    ])
    lines += [
        "The enable share is the part of the window in which the memory's ``A_MEN`` is high.",
        "",
    ]
    lines += table(["SRAM", "instance", "enabled (% of the window)", "enable toggles (million/s)", "power"],
                   memory_rows)
    busiest = max(trk_shares.values())
    late = sorted(label for label, share in trk_shares.items() if share < 0.5 * busiest)
    if late:
        lines += [
            f"{' and '.join(late)} {'is' if len(late) == 1 else 'are'} enabled for a far smaller share of the "
            f"window than the other turn-buffer memories, because the turn buffer reaches "
            f"{'it' if len(late) == 1 else 'them'} only after filling those.",
            "",
        ]
    stretches = [["configuration", "0.00", f"{setup_ns / 1000.0:.2f}", "0.0"],
                 ["acquisition before the first record on the link", f"{setup_ns / 1000.0:.2f}",
                  f"{start_ns / 1000.0:.2f}", "0.0"],
                 ["overlap window", f"{start_ns / 1000.0:.2f}", f"{end_ns / 1000.0:.2f}", "100.0"]]
    stretches += [[f"transform {index}", f"{first:.2f}", f"{last:.2f}", f"{inside:.1f}"]
                  for index, first, last, inside in workload["transforms"]]
    stretches += [[f"dump of buffer {buffer} ({count} entries)", f"{first:.2f}", f"{last:.2f}", f"{inside:.1f}"]
                  for (_index, first, last, inside), (buffer, count) in zip(workload["dumps"],
                                                                             workload["dump_buffers"])]
    stretches.append(["rest of the run", f"{end_ns / 1000.0:.2f}", f"{run_ns / 1000.0:.2f}", "0.0"])
    after = [f"the part of transform {index} after {end_ns / 1000.0:.2f} us" if inside > 0.0 else f"transform {index}"
             for index, _first, _last, inside in workload["transforms"] if inside < 100.0]
    after += [f"the dump of buffer {buffer}" for (_index, _first, _last, inside), (buffer, _count)
              in zip(workload["dumps"], workload["dump_buffers"]) if inside < 100.0]
    lines += [
        "Configuration and the acquisition before the first turn record on the link come before the window. "
        + (f"{(', '.join(after[:-1]) + ' and ' if len(after) > 1 else '').capitalize()}"
           f"{after[-1] if len(after) > 1 else after[-1].capitalize()} come after it. " if after else "")
        + "The sign-off counts no activity in these stretches.",
        "",
    ]
    lines += table(["stretch of the run", "from (us)", "to (us)", "inside the window (%)"], stretches)
    lines += [
        "Power",
        "-----",
        "",
        f"The sign-off's ``power`` check gives every instance's power (``power/instances.tsv``) at its typical "
        f"corner, with the parasitics of the final layout and the activity counted over the window. Glitches are "
        f"not counted. "
        f"The chip draws {figures['power_mw']:.2f} mW, of which the pads take {figures['pad_power_mw']:.2f} mW. "
        f"The core's {(total_w - pad_w) * 1000.0:.2f} mW are {core_ma:.1f} mA at {args.supply:g} V on each rail, "
        f"against the {SIZED_MA / 1.25:.0f} mA peak that the grid was sized for.",
        "",
    ]
    lines += table(["part", "power (mW)"], [
        ["internal", f"{figures['internal_power_mw']:.3f}"],
        ["switching", f"{figures['switching_power_mw']:.3f}"],
        ["leakage", f"{figures['leakage_power_mw']:.3f}"],
        ["clock network", f"{figures['clock_power_mw']:.3f}"],
        ["sequential cells", f"{figures['sequential_power_mw']:.3f}"],
        ["combinational cells", f"{figures['combinational_power_mw']:.3f}"],
        ["SRAMs", f"{figures['macro_power_mw']:.3f}"],
        ["pads", f"{figures['pad_power_mw']:.3f}"],
        ["total", f"{figures['power_mw']:.3f}"],
    ])
    lines += [
        "A cell belongs to the unit in its name. A gate that synthesis left unnamed, and a buffer of the layout "
        "flow, clock tree buffers included, takes the unit that most of the named cells it drives belong to, "
        "as in the synthesis report of cells by unit.",
        "",
    ]
    unit_rows = []
    for unit, (count, watts) in sorted(units.items(), key=lambda item: -item[1][1]):
        unit_rows.append([f"``{unit}``" if unit.startswith("u_") else unit, f"{count:,}", mw(watts),
                          f"{100.0 * watts / total_w:.1f}"])
    lines += table(["unit", "instances", "power (mW)", "share (%)"], unit_rows)
    macro_rows = []
    for name, (cell, internal, switching, leakage, total) in macros:
        macro_rows.append([macro_label(name), f"``{name}``", f"``{cell}``", mw(internal + switching),
                           f"{leakage * 1e6:.2f}", mw(total)])
    lines += table(["SRAM", "instance", "macro", "dynamic (mW)", "leakage (uW)", "total (mW)"], macro_rows)

    limit = args.supply * args.limit_pct * 10.0
    lines += [
        "Static drop",
        "-----------",
        "",
        f"The sign-off's ``ir`` check feeds each net at its pads and leaves the pads' own current out. The own "
        f"check scales the worst drop by {args.scale:g}, the grid's sizing margin, and holds it to "
        f"{args.limit_pct:g}% of {args.supply:g} V ({limit:.0f} mV).",
        "",
    ]
    drop_rows = []
    for rail in RAILS:
        result = rails[rail]
        drop_rows.append([rail, f"{result['worst']:.2f}", f"{100.0 * result['worst'] / 1000.0 / args.supply:.3f}",
                          f"{result['scaled']:.2f}", f"{limit:.0f}", f"{limit - result['scaled']:.2f}",
                          result["verdict"].lower()])
    lines += table(["rail", f"drop at 1x (mV)", "of the supply (%)", f"at {args.scale:g}x (mV)", "limit (mV)",
                    "margin (mV)", "own check"], drop_rows)
    judged = []
    for item in ir_check.get("items", []):
        match = re.match(r"drop/(\S+)", item.get("name", ""))
        bound = re.match(r"([\d.]+) % \(at most ([\d.]+)\)", item.get("text", ""))
        if match and bound:
            judged.append(f"{match.group(1)} at {float(bound.group(1)):.3f}% against its limit of "
                          f"{bound.group(2)}% ({item.get('status')})")
    if len(judged) != len(RAILS):
        print("ir_report FAIL: the ir check's drop items are not read")
        return 1
    lines += [f"The sign-off's ``ir`` check judged {' and '.join(judged)}.", ""]
    lines += [
        "The worst node of each rail can lie on a filler cell, whose rail pins are nodes too. The table gives the "
        "worst cell with a function, and the spread over all nodes.",
        "",
    ]
    place_rows = []
    for rail in RAILS:
        instance, x, y, drop = logic_worst[rail]
        values = sorted(drop for _instance, _x, _y, drop in voltages[rail])
        unit = unit_of.get(instance, "no unit")
        place_rows.append([rail, f"``{instance}``", f"``{layout['components'][instance][0]}``",
                           f"``{unit}``" if unit.startswith("u_") else unit, f"{x:,.1f}, {y:,.1f}", f"{drop:.2f}",
                           f"{percentile(values, 0.5):.2f}", f"{percentile(values, 0.999):.2f}"])
    lines += table(["rail", "worst cell", "cell type", "unit", "place (um)", "drop (mV)", "median (mV)",
                    "99.9% (mV)"], place_rows)
    lines += [
        f".. figure:: {os.path.basename(picture)}",
        "",
        f"   Static drop of VDD (left) and VSS (right) at the workload, the worst node of each {BIN_UM:g} um "
        f"square. The scale below runs from 0 mV (dark blue) to {top:.2f} mV (red). Grey has no cell pin, the "
        f"SRAMs and pads are outlined in black, and a white ring marks each rail's worst cell.",
        "",
        "Not covered",
        "-----------",
        "",
        "The drop is static, at the mean power of the overlap window. Dynamic drop, the pads' own current and "
        "the I/O supplies are not analysed, and glitch power is left out.",
        "",
    ]
    if workload["once_per_launch"]:
        lines += [
            f"In this run the bench changes each ADC, marker and trigger pin once per launch, as a real ADC does, "
            f"so ``rev_marker`` toggles {rates['rev_marker'] / 1e6:.2f} million times a second in the window.",
            "",
        ]
    else:
        lines += [
            "The bench drives each ADC, marker and trigger pin to the inverse of its next value early in the launch "
            "window, to check the capture window. These pins and the first capture stage therefore toggle more "
            "than with a real ADC, which makes the pads' and ``u_adc_capture``'s power slightly pessimistic.",
            "",
        ]
    out_path = os.path.join(args.out, "ir_report.rst")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"ir_report: {out_path} written in {time.monotonic() - started:.1f} s")
    for rail in RAILS:
        result = rails[rail]
        print(f"ir_report: {rail} {result['worst']:.2f} mV at the workload, {result['scaled']:.2f} mV at "
              f"{args.scale:g} times, margin {limit - result['scaled']:.2f} mV to {limit:.0f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
