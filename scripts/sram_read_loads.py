#!/usr/bin/env python3
"""SRAM read-data loads in a DEF"""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="list what each SRAM read-data pin drives in a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--macro", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
    parser.add_argument("--pin", default="A_DOUT")
    args = parser.parse_args()

    text = open(args.def_file).read()
    if "END COMPONENTS" not in text or "END NETS" not in text:
        sys.exit(f"sram_read_loads: {args.def_file} has no COMPONENTS or NETS section")

    # instances and their masters
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = dict(re.findall(r"\n\s*- (\S+) (\S+)", components))
    macros = {name for name, master in masters.items() if master == args.macro}
    if not macros:
        sys.exit(f"sram_read_loads: no instance of {args.macro}")

    # sinks of every net that a read-data pin drives
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    kinds = collections.Counter()
    pins = 0
    buffered = []
    for block in re.split(r"\n(?=\s*- )", nets):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+ ROUTED")[0])
        drivers = [(inst, pin) for inst, pin in connections if inst in macros and pin.startswith(args.pin)]
        if not drivers:
            continue
        pins += len(drivers)
        for inst, pin in connections:
            if (inst, pin) in drivers:
                continue
            master = masters.get(inst, "PIN" if inst == "PIN" else "?")
            kind = "flip-flop" if re.match(r"sg13g2_(s?df|dl)", master) else master
            kinds[kind] += 1
            if kind != "flip-flop":
                buffered.append(f"{drivers[0][0]}/{drivers[0][1]} -> {inst} ({master})")

    print(f"{pins} read-data pins of {len(macros)} {args.macro} instances, "
          f"{kinds['flip-flop']} drive their register directly, {pins - kinds['flip-flop']} through a buffer or inverter")
    for kind, count in kinds.most_common():
        print(f"  {count:5d} loads: {kind}")
    for line in buffered[:20]:
        print(f"  {line}")
    if pins != 64 * len(macros) and args.pin == "A_DOUT" and "512x64" in args.macro:
        sys.exit(f"sram_read_loads: {pins} read-data pins found, {64 * len(macros)} expected")


if __name__ == "__main__":
    main()
