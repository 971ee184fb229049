#!/usr/bin/env python3
"""Design description of the revision 1.1 copy"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description="point design.json of the patched copy at the copy's files")
    parser.add_argument("copy", help="folder of the copy, relative to the project's root")
    parser.add_argument("--core-period", type=float,
                        help="period and target of core_clk in ns, for a speed grade of the copy")
    args = parser.parse_args()

    path = os.path.join(args.copy, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    # sources, bench and model of the copy; the specification is the project's
    def inside(name):
        return os.path.join(args.copy, name)

    design["files"] = [inside(name) for name in design["files"]]
    design["inc"] = [inside(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(name) for name in bench["files"]]
    bench["inc"] = [inside(name) for name in bench["inc"]]
    bench["data"] = [inside(name) for name in bench["data"]]
    cases = inside("tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    design["model"] = inside(design["model"])

    # a speed grade runs the copy with its own core clock
    if args.core_period is not None:
        clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
        if len(clocks) != 1:
            raise SystemExit("design_copy: the description names no single core_clk")
        clocks[0]["period_ns"] = args.core_period
        clocks[0]["target_ns"] = args.core_period

    # check that every file named is there
    missing = [name for name in design["files"] + bench["files"] + [design["model"]] if not os.path.exists(name)]
    if missing:
        raise SystemExit(f"design_copy: missing in the copy: {' '.join(missing)}")

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_copy: {path} names {len(design['files'])} RTL and {len(bench['files'])} bench files of the copy")


if __name__ == "__main__":
    main()
