#!/usr/bin/env python3
"""Clock gating coverage by unit"""

import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_em  # noqa: E402
from power_units import ORDER, load_design, parse_arguments, table  # noqa: E402
from report_inputs import ReportError, provenance  # noqa: E402

ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def depth(lines):
    """Braces left open at the end of some Tcl lines."""
    text = re.sub(r"\\.", "", "\n".join(lines))
    return text.count("{") - text.count("}")


def read_activity(report_dir):
    """{pin or port: (toggles per second, share of time high)}."""
    path = os.path.join(report_dir, "activity", "activity.tcl")
    if not os.path.isfile(path):
        raise ReportError(f"no activity file {path}")
    activity = {}
    tail = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped:
                continue
            match = ENTRY.match(stripped)
            if match and not tail:
                try:
                    rate, high = float(match.group(2)), float(match.group(3))
                except ValueError:
                    rate, high = math.nan, math.nan
                if not (math.isfinite(rate) and rate >= 0 and 0 <= high <= 1):
                    raise ReportError(f"{path}:{number}: unparsed line: {stripped[:100]}")
                activity[match.group(1).replace("\\", "")] = (rate, high)
                continue

            # accept one applying loop after the entries, and nothing after it
            closed = bool(tail) and depth(tail) == 0
            if closed or stripped.startswith('set "::so::activity(') or not (tail or stripped.startswith("foreach ")):
                raise ReportError(f"{path}:{number}: unparsed line: {stripped[:100]}")
            tail.append(stripped)
    if not activity:
        raise ReportError(f"{path} holds no activity entry")
    if not tail or depth(tail) != 0:
        raise ReportError(f"{path} ends without the loop that applies its entries")
    return activity


def main():
    args = parse_arguments(__doc__)
    started = time.monotonic()

    try:
        activity = read_activity(args.report_dir)
        print(f"read {len(activity)} activity entries of {args.report_dir}/activity/activity.tcl", flush=True)
        netlist, trace, unit_of = load_design(args.report_dir, args.def_file,
                                              args.cell_lef or check_em.default_cell_lefs())
        source = provenance(args.def_file, args.report_dir)

        # count the sinks of each gate and the flip-flops of each unit
        gates = {name: {"flops": 0, "macros": set(), "root": None} for name in netlist.components
                 if netlist.is_gate(name)}
        flops = dict.fromkeys(ORDER, 0)
        gated_flops = {}
        gated_macros = {}
        for (instance, pin), (gate, root) in sorted(trace.sinks.items()):
            if netlist.is_gate(instance):
                gates[instance]["root"] = root
                continue
            unit = unit_of[instance]
            if netlist.is_flop(instance):
                flops[unit] += 1
                if gate:
                    gates[gate]["flops"] += 1
                    gated_flops.setdefault(unit, []).append(gate)
            elif gate and netlist.kind(instance).startswith("BLOCK") and instance not in gates[gate]["macros"]:
                gates[gate]["macros"].add(instance)
                gated_macros.setdefault(unit, []).append(gate)
        if not sum(flops.values()):
            raise ReportError(f"no flip-flop with a clock pin in {args.def_file}")

        # divide each gated clock's toggles by its root's
        for name, gate in sorted(gates.items()):
            kind, root = gate["root"] or ("undriven", name)
            if kind != "port":
                raise ReportError(f"the clock of gate {name} comes from {kind} {root}, not from a port")
            if f"{name}.GCLK" not in activity:
                raise ReportError(f"gate {name} has no activity entry for {name}.GCLK")
            if root not in activity or activity[root][0] <= 0:
                raise ReportError(f"the root {root} of gate {name} has no activity entry or never toggles")
            gate["rate"] = activity[f"{name}.GCLK"][0]
            gate["duty"] = gate["rate"] / activity[root][0]
            gate["root"] = root
    except ReportError as error:
        print(f"gating_report FAIL: {error}")
        return 1

    def mean_duty(sinks):
        return f"{sum(gates[gate]['duty'] for gate in sinks) / len(sinks):.3f}" if sinks else "-"

    unit_rows = []
    for unit in ORDER:
        unit_gates = [name for name in gates if unit_of[name] == unit]
        if not (flops[unit] or unit_gates):
            continue
        gated = gated_flops.get(unit, [])
        share = f"{100 * len(gated) / flops[unit]:.1f}" if flops[unit] else "-"
        unit_rows.append([unit, flops[unit], len(gated), share, len(unit_gates), len(gated_macros.get(unit, [])),
                          mean_duty(gated), mean_duty(gated_macros.get(unit, []))])
    every_gated = [gate for sinks in gated_flops.values() for gate in sinks]
    every_macro = [gate for sinks in gated_macros.values() for gate in sinks]
    unit_rows.append(["total", sum(flops.values()), len(every_gated),
                      f"{100 * len(every_gated) / sum(flops.values()):.1f}", len(gates), len(every_macro),
                      mean_duty(every_gated), mean_duty(every_macro)])
    gate_rows = [[name, unit_of[name], gate["root"], gate["flops"], len(gate["macros"]), f"{gate['rate']:.4g}",
                  f"{gate['duty']:.4f}"] for name, gate in sorted(gates.items(), key=lambda item: (
                      ORDER.index(unit_of[item[0]]), item[0]))]
    unit_header = ["unit", "flip-flops", "gated flip-flops", "gated %", "gates", "gated macros",
                   "mean duty (flip-flops)", "mean duty (macros)"]
    gate_header = ["gate", "unit", "root", "flip-flops", "macros", "GCLK toggles/s", "enable duty"]

    rst = not args.out.endswith(".txt")
    title = "Clock gating by unit"
    text = [title] + (["=" * len(title)] if rst else []) + ["",
            f"{source} The enable duty of a gate is the toggle rate of its gated clock over that of its root "
            f"clock, in the sign-off's workload. A unit's mean duty is weighted by the flip-flops (or macros) "
            f"behind each gate.", ""]
    text.append(table("Units", unit_header, unit_rows, rst))
    text.append(table("Gates", gate_header, gate_rows, rst))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))

    print(table("Units", unit_header, unit_rows, False))
    print(table("Gates", gate_header, gate_rows, False))
    print(f"wrote {args.out} in {time.monotonic() - started:.1f} s")
    print("gating_report PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
