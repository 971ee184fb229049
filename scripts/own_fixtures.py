#!/usr/bin/env python3
"""Small synthetic sign-off folders for the selftests of check_em.py and check_ir.py"""

import argparse
import hashlib
import json
import os
import re
import shutil

# Metal4 allows 2 mA per um and Via4 0.4 mA per cut in the kit's LEF. With the
# 1.25 margin and 70% of the limit, a 2 um strap may carry 2.24 mA and a via of
# four cuts 0.896 mA at the workload: the fixtures sit at 99% and 101% of that.
STRAP_PASS = 2.8e-3 * 0.99 / 1.25
STRAP_OVER = 2.8e-3 * 1.01 / 1.25
VIA_PASS = 4 * 0.28e-3 * 0.99 / 1.25
VIA_OVER = 4 * 0.28e-3 * 1.01 / 1.25

GRID_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fixture ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via4_5_fixture + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 50 50 50 50  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal4 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 100000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW Metal4 0 + SHAPE STRIPE ( 10000 50000 ) via4_5_fixture ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal4 2000 + SHAPE STRIPE ( 20000 0 ) ( 20000 100000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 0 60000 ) ( 100000 60000 )
      NEW Metal4 0 + SHAPE STRIPE ( 20000 60000 ) via4_5_fixture ;
END SPECIALNETS
END DESIGN
"""

CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def current_rows(x, y, strap, via):
    """A strap in three segments, a via and a piece of the cross strap."""
    return [
        f"Metal4,{x:.4f},0.0000,Metal4,{x:.4f},25.0000,{strap / 4:.4e}\n",
        f"Metal4,{x:.4f},25.0000,Metal4,{x:.4f},{y:.4f},{strap:.6e}\n",
        f"Metal4,{x:.4f},{y:.4f},Metal4,{x:.4f},75.0000,{strap / 2:.4e}\n",
        f"Metal4,{x:.4f},{y:.4f},Metal5,{x:.4f},{y:.4f},{via:.6e}\n",
        f"Metal5,{x:.4f},{y:.4f},Metal5,40.0000,{y:.4f},{via / 3:.4e}\n",
    ]


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def em_cases(folder, lef):
    """One folder per case, each with ir/NET.current.csv, beside grid.def."""
    grid = os.path.join(folder, "grid.def")
    write(grid, GRID_DEF)
    digest = hashlib.sha256(GRID_DEF.encode()).hexdigest()
    cases = {
        "good": (STRAP_PASS, VIA_PASS, {}),
        "wire_over": (STRAP_OVER, VIA_PASS, {}),
        "via_over": (STRAP_PASS, VIA_OVER, {}),
        "not_a_number": (STRAP_PASS, VIA_PASS, {"nan": True}),
        "short_row": (STRAP_PASS, VIA_PASS, {"short": True}),
        "no_vss": (STRAP_PASS, VIA_PASS, {"no_vss": True}),
        "off_metal": (STRAP_PASS, VIA_PASS, {"off_metal": True}),
        "def_changed": (STRAP_PASS, VIA_PASS, {"def_changed": True}),
        "exported": (STRAP_PASS, VIA_PASS, {"exported": True}),
        "no_def": (STRAP_PASS, VIA_PASS, {"no_def": True}),
        "relative": (STRAP_PASS, VIA_PASS, {"relative": True}),
    }
    for name, (strap, via, flaws) in cases.items():
        if os.path.isdir(os.path.join(folder, name)):
            shutil.rmtree(os.path.join(folder, name))
        vdd = current_rows(10.0, 50.0, strap, via)
        vss = current_rows(20.0, 60.0, strap / 3, via / 3)
        if flaws.get("nan"):
            vdd[2] = vdd[2].rsplit(",", 1)[0] + ",-nan\n"
        if flaws.get("off_metal"):
            vdd.append("Metal4,30.0000,0.0000,Metal4,30.0000,25.0000,1.0000e-05\n")
        if flaws.get("short"):
            vss[1] = vss[1].split(",", 1)[1]
        # report.json names the DEF with its sum, as a sign-off run does
        recorded = "0" * 64 if flaws.get("def_changed") else digest
        inputs = {} if flaws.get("exported") or flaws.get("no_def") else {grid: recorded}
        # a run names its inputs from the project root, a folder above its own
        if flaws.get("relative"):
            inputs = {"grid.def": recorded}
        write(os.path.join(folder, name, "report.json"), json.dumps({"inputs": inputs}, indent=1))
        # a run that lists no DEF keeps the export of its database
        if flaws.get("exported"):
            write(os.path.join(folder, name, "layout", "final.def"), GRID_DEF)
        write(os.path.join(folder, name, "ir", "VDD.current.csv"), CURRENT_HEADER + "".join(vdd))
        if not flaws.get("no_vss"):
            write(os.path.join(folder, name, "ir", "VSS.current.csv"), CURRENT_HEADER + "".join(vss))

    # the kit's LEF with Metal4's limit halved, to show that the limit is read
    text = open(lef).read()
    halved, count = re.subn(r"(LAYER Metal4\b.*?DCCURRENTDENSITY AVERAGE )2\b", r"\g<1>1", text, count=1, flags=re.S)
    if count != 1:
        raise SystemExit(f"no Metal4 DCCURRENTDENSITY of 2 in {lef}")
    write(os.path.join(folder, "halved_metal4.lef"), halved)
    print(f"electromigration fixtures in {folder}: {', '.join(cases)}, halved_metal4.lef")


def voltage_rows(rail, drop_mv, supply):
    level = supply if rail == "VDD" else 0.0
    sign = -1.0 if rail == "VDD" else 1.0
    rows = []
    for index, share in enumerate((0.1, 0.5, 1.0, 0.7)):
        volts = level + sign * drop_mv * share / 1000.0
        rows.append(f"u_cell_{rail.lower()}_{index},{rail},Metal1,{10.0 * index + 5:.4f},20.0000,{volts:.6f}\n")
    return rows


def ir_report(drops, status="pass", supply=1.2):
    items = []
    for rail, drop in drops.items():
        percent = 100.0 * drop / 1000.0 / supply
        items.append({"name": f"drop/{rail}", "status": "pass" if percent <= 1.6 else "fail",
                      "text": f"{percent:.5g} % (at most 1.6), {drop:.3g} mV at u_cell_{rail.lower()}_2 (25, 20)"})
    if status == "error":
        items = [{"name": "run", "status": "error", "text": "extraction found no routed net"}]
    return {"verdict": "PARTIAL", "figures": {"ir_drop_mv": max(drops.values())},
            "checks": {"ir": {"status": status, "items": items, "figures": {}, "notes": []}}}


def ir_cases(folder, supply=1.2):
    """One folder per case with report.json and ir/NET.voltage.csv."""
    cases = {
        "good": ({"VDD": 14.4, "VSS": 19.1}, {"VDD": 14.4, "VSS": 19.1}, "pass", {}),
        "over": ({"VDD": 14.4, "VSS": 19.3}, {"VDD": 14.4, "VSS": 19.3}, "fail", {}),
        "stale": ({"VDD": 14.4, "VSS": 19.1}, {"VDD": 10.0, "VSS": 19.1}, "pass", {}),
        "ir_error": ({"VDD": 14.4, "VSS": 19.1}, {"VDD": 14.4, "VSS": 19.1}, "error", {}),
        "no_vss": ({"VDD": 14.4, "VSS": 19.1}, {"VDD": 14.4, "VSS": 19.1}, "pass", {"no_vss": True}),
        "not_a_number": ({"VDD": 14.4, "VSS": 19.1}, {"VDD": 14.4, "VSS": 19.1}, "pass", {"nan": True}),
    }
    for name, (files, reported, status, flaws) in cases.items():
        base = os.path.join(folder, name)
        if os.path.isdir(base):
            shutil.rmtree(base)
        write(os.path.join(base, "report.json"), json.dumps(ir_report(reported, status, supply), indent=1))
        for rail, drop in files.items():
            if rail == "VSS" and flaws.get("no_vss"):
                continue
            rows = voltage_rows(rail, drop, supply)
            if flaws.get("nan") and rail == "VDD":
                rows[1] = rows[1].rsplit(",", 1)[0] + ",-nan\n"
            write(os.path.join(base, "ir", f"{rail}.voltage.csv"), VOLTAGE_HEADER + "".join(rows))
    print(f"ir drop fixtures in {folder}: {', '.join(cases)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["em", "ir"])
    parser.add_argument("folder")
    parser.add_argument("--lef", help="technology LEF to copy with a halved limit (em only)")
    args = parser.parse_args()
    if args.kind == "em":
        if not args.lef:
            raise SystemExit("em fixtures need --lef")
        em_cases(args.folder, args.lef)
    else:
        ir_cases(args.folder)


if __name__ == "__main__":
    main()
