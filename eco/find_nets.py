#!/usr/bin/env python3
"""Nets of the 1.0 netlist that the revision 1.1 ECO taps"""

import argparse
import random
import re
import sys

WIDTH = 4096
CELL_RE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
SEQUENTIAL = ("df", "dll", "dlh", "lgcp", "tie", "IOPad", "sighold", "RM_")


def plain(name):
    return name.strip().lstrip("\\")


# Read the output functions of the kit's cells
def cell_functions(liberty):
    text = open(liberty).read()
    functions = {}
    starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
            attributes = pin.group(2).replace('"', "")
            function = re.search(r"function\s*:\s*([^;]*);", attributes)
            if function and re.search(r"direction\s*:\s*output", attributes):
                functions.setdefault(match.group(1), {})[pin.group(1)] = python_of(function.group(1))
    if not functions:
        sys.exit(f"FAIL no cell functions in {liberty}")
    return functions


# Turn a Liberty function into a Python expression on bit vectors
def python_of(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", text)
    return compile(text.strip(), function, "eval")


# Read instances, drivers and loads of a flat netlist
def read_netlist(path, functions):
    instances = {}
    drivers = {}
    loads = {}
    for match in CELL_RE.finditer(open(path).read()):
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin.group(1): plain(pin.group(2)) for pin in PIN_RE.finditer(body)}
        instances[name] = (cell, pins)
        outputs = functions.get(cell, {})
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs or pin in ("Q", "Q_N", "L_HI", "L_LO") or pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not instances:
        sys.exit(f"FAIL no cells read from {path}")
    return instances, drivers, loads


class Evaluator:
    """Random bit-parallel values of every net, flip-flop outputs free"""

    def __init__(self, instances, drivers, functions, chosen, seed=1):
        self.instances = instances
        self.drivers = drivers
        self.functions = functions
        self.random = random.Random(seed)
        self.mask = (1 << WIDTH) - 1
        self.values = dict(chosen)

    def free(self, net):
        return self.random.getrandbits(WIDTH)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(top)
            cell = self.instances[driver[0]][0] if driver else ""
            if not driver or any(kind in cell for kind in SEQUENTIAL) or cell not in self.functions:
                self.values[top] = self.free(top)
                stack.pop()
                continue
            name, pin = driver
            inputs = {key: net for key, net in self.instances[name][1].items() if key not in self.functions[cell]}
            waiting = [net for net in inputs.values() if net not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            environment = {key: self.values[net] for key, net in inputs.items()}
            self.values[top] = eval(self.functions[cell][pin], {}, environment) & self.mask
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser(description="find the decode and select nets that the ECO taps, by their function")
    parser.add_argument("netlist", help="netlist of the routed 1.0 layout")
    parser.add_argument("liberty", help="the kit's standard cell Liberty")
    parser.add_argument("--out", required=True, help="Tcl file of the nets found")
    args = parser.parse_args()

    functions = cell_functions(args.liberty)
    instances, drivers, loads = read_netlist(args.netlist, functions)
    print(f"find_nets: {len(instances)} cells in {args.netlist}")

    # Draw the command fields of each vector from the values that matter:
    # ID and STATUS addresses, write and read opcodes, the EXEC state, and
    # random words besides, so that each decode is met in many vectors
    draw = random.Random(2)
    fields = {"address": (16, [0x0000, 0x0000, 0x0002, 0x0002, 0x0001, 0x0003, 0x1002, 0x0102]),
              "opcode": (8, [0x01, 0x01, 0x02, 0x03]),
              "state": (3, [1, 1, 0, 2, 3, 4])}
    chosen = {}
    for field, (width, common) in fields.items():
        words = [draw.choice(common) if draw.random() < 0.8 else draw.getrandbits(width) for _ in range(WIDTH)]
        for index in range(width):
            vector = 0
            for position, word in enumerate(words):
                vector |= ((word >> index) & 1) << position
            chosen[f"u_core.u_regs.{field}[{index}]"] = vector

    values = Evaluator(instances, drivers, functions, chosen)
    mask = values.mask

    def register(name):
        net = f"u_core.u_regs.{name}"
        if net not in drivers:
            sys.exit(f"FAIL no register output {net}")
        return values.value(net)

    def equal(bits, constant):
        word = mask
        for index, bit in enumerate(bits):
            word &= bit if (constant >> index) & 1 else ~bit & mask
        return word

    address = [register(f"address[{index}]") for index in range(16)]
    opcode = [register(f"opcode[{index}]") for index in range(8)]
    state = [register(f"state[{index}]") for index in range(3)]
    execute = equal(state, 1)
    id_read = execute & equal(address, 0x0000)
    status = equal(address, 0x0002)
    # a write of STATUS is always accepted
    status_write = execute & equal(opcode, 0x01) & status

    wanted = {
        "id_read": id_read,
        "id_read_n": ~id_read & mask,
        "execute_n": ~execute & mask,
        "status_n": ~status & mask,
        "status_write": status_write,
    }
    for role, signature in wanted.items():
        hits = bin(signature).count("1")
        if not 64 <= hits <= WIDTH - 64:
            sys.exit(f"FAIL {role} holds in {hits} of {WIDTH} vectors, too few to tell nets apart")

    # Take the nets that give each function, simple gates first, then the
    # fewest loads
    simple = re.compile(r"^sg13g2_(inv|buf|and|nand|nor|or)\d*_")
    candidates = [net for net in drivers if not net.startswith(("spare_", "VDD", "VSS"))]
    signatures = {net: values.value(net) for net in candidates}
    found = {}
    for role, signature in wanted.items():
        nets = [net for net in candidates if signatures[net] == signature]
        if not nets:
            sys.exit(f"FAIL no net of the 1.0 netlist gives {role}")
        nets.sort(key=lambda net: (not simple.match(instances[drivers[net][0]][0]), len(loads.get(net, [])), net))
        found[role] = nets[0]
        cell = instances[drivers[nets[0]][0]][0]
        print(f"find_nets: {role:14s} {nets[0]} from {cell} ({len(loads.get(nets[0], []))} loads; {len(nets)} nets match)")

    with open(args.out, "w") as handle:
        handle.write(f"# Nets that the ECO taps, found by function in {args.netlist} by eco/find_nets.py\n")
        for role, net in found.items():
            handle.write(f"set tap_net({role}) {{{net}}}\n")
    print(f"find_nets: wrote {args.out}")


if __name__ == "__main__":
    main()
