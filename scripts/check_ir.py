#!/usr/bin/env python3
"""IR drop at the margin over the peak workload"""

import argparse
import csv
import json
import math
import os
import re
import sys
import time

RAILS = ("VDD", "VSS")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class CheckError(Exception):
    pass


def report_drops(report_dir):
    """The drop of each rail in millivolts, as the sign-off's ir check judged it."""
    path = os.path.join(report_dir, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"no report.json in {report_dir}")
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CheckError("report.json holds no ir check")
    if check.get("status") not in ("pass", "fail"):
        texts = "; ".join(item.get("text", "") for item in check.get("items", []))
        raise CheckError(f"the ir check ended as {check.get('status')}: {texts[:200]}")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.search(r"([-+\d.eE]+) mV at ", item.get("text", ""))
        if not value:
            raise CheckError(f"unparsed ir item {item.get('name')}: {item.get('text', '')[:100]}")
        drops[match.group(1)] = float(value.group(1))
    for rail in RAILS:
        if rail not in drops:
            raise CheckError(f"report.json gives no drop for {rail}")
    return drops, report.get("figures", {}).get("ir_drop_mv")


def csv_drop(report_dir, rail, supply):
    """The worst drop of a rail in millivolts from its voltage file, and where it lies."""
    path = os.path.join(report_dir, "ir", f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        raise CheckError(f"no voltage file {path}")
    nominal = supply if rail == "VDD" else 0.0
    worst = None
    count = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != COLUMNS:
            raise CheckError(f"{path} does not start with the columns {', '.join(COLUMNS)}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                volts = float(row[5])
                x, y = float(row[3]), float(row[4])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {','.join(row)[:100]}")
            if not math.isfinite(volts):
                raise CheckError(f"{path}:{number}: the voltage is not a number")
            # A node beyond its own rail means the file belongs to another supply.
            if (rail == "VDD" and not 0.0 < volts <= nominal + 1e-6) or (rail == "VSS" and not -1e-6 <= volts < supply):
                raise CheckError(f"{path}:{number}: {volts} V does not fit a {rail} rail of a {supply} V supply")
            drop = abs(nominal - volts) * 1000.0
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row[0].replace("\\", ""), x, y)
    if worst is None:
        raise CheckError(f"{path} holds no node")
    return worst, count


def judge(report_dir, supply=1.2, scale=1.25, limit_pct=2.0, agree_pct=5.0):
    """Each rail's drop from report.json and its voltage file, at the workload
    and at the margin, with a verdict. Raises CheckError when an input is missing."""
    limit = supply * limit_pct * 10.0
    drops, figure = report_drops(report_dir)
    rails = {}
    for rail in RAILS:
        (drop, instance, x, y), count = csv_drop(report_dir, rail, supply)
        result = {"reported": drops[rail], "file": drop, "instance": instance, "x": x, "y": y, "nodes": count,
                  "limit": limit}
        if abs(drop - drops[rail]) > max(agree_pct / 100.0 * drops[rail], 0.1):
            result["verdict"] = "FAIL"
            result["stale"] = True
        else:
            result["worst"] = max(drop, drops[rail])
            result["scaled"] = result["worst"] * scale
            result["verdict"] = "PASS" if result["scaled"] <= limit else "FAIL"
        rails[rail] = result
    return rails, figure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report_dir", help="the sign-off's report folder, with report.json and ir/")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage in volts")
    parser.add_argument("--scale", type=float, default=1.25, help="margin over the peak workload")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="allowed drop, percent of the supply")
    parser.add_argument("--agree-pct", type=float, default=5.0,
                        help="how far the voltage files and report.json may differ, percent")
    args = parser.parse_args()
    started = time.monotonic()

    try:
        rails, figure = judge(args.report_dir, args.supply, args.scale, args.limit_pct, args.agree_pct)
    except (CheckError, OSError, ValueError) as error:
        print(f"ir drop check took {time.monotonic() - started:.1f} s")
        print(f"ir drop FAIL: {error}")
        return 1
    reported = ", ".join(f"{rail} {rails[rail]['reported']:.3f} mV" for rail in RAILS)
    print(f"report.json: ir drop {reported}"
          + (f", figure ir_drop_mv {figure:.3f}" if isinstance(figure, (int, float)) else ""))
    for rail in RAILS:
        result = rails[rail]
        print(f"{rail}: {result['nodes']} nodes, worst {result['file']:.3f} mV at {result['instance']} "
              f"({result['x']:g}, {result['y']:g})")
        if result.get("stale"):
            print(f"{rail} FAIL: the voltage file gives {result['file']:.3f} mV and report.json "
                  f"{result['reported']:.3f} mV, so they are not of one run")
            continue
        print(f"{rail} {result['verdict']}: {result['worst']:.3f} mV at the workload, {result['scaled']:.3f} mV at "
              f"{args.scale:g} times, limit {result['limit']:.3f} mV ({args.limit_pct:g}% of {args.supply:g} V)")
    print(f"ir drop check took {time.monotonic() - started:.1f} s")
    if any(result["verdict"] == "FAIL" for result in rails.values()):
        print("ir drop FAIL")
        return 1
    print("ir drop PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
