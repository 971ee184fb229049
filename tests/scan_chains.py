#!/usr/bin/env python3
"""Scan chains of a netlist, and the judgement of a shift run"""

import argparse
import json
import re
import sys

CHAIN_CLOCKS = ["core_clk"] * 6 + ["adc_clk", "dn_clk"]
MIN_COMPARED = 64
# Spare cells for metal-only changes. A spare flip-flop that a change took is
# chained and checked like any other; an unused one stays out of the chains.
SPARE_PREFIX = "spare_"


class NetlistError(Exception):
    pass


def cell_directions(model_files):
    """Map each cell of the models to its output pins."""
    outputs = {}
    for path in model_files:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            pins = set()
            for declaration in re.finditer(r"^\s*output\s+(?:wire\s+|reg\s+)?([^;]+);", body, re.M):
                for pin in declaration.group(1).split(","):
                    pins.add(pin.strip().split()[-1])
            # ports declared in the module header
            for declaration in re.finditer(r"\boutput\s+(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)", header):
                pins.add(declaration.group(1))
            outputs[name] = pins
    return outputs


def plain(name):
    """Drop the escape of an identifier and any backslash before brackets."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


def read_netlist(path, outputs):
    """Return instances {name: (cell, {pin: net})}, drivers {net: (inst, pin)}
    and loads {net: [(inst, pin)]}."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = text.find("module vidin_bpm")
    if start < 0:
        raise NetlistError("no module vidin_bpm")
    end = text.find("endmodule", start)
    body = text[start:end]

    instances = {}
    drivers = {}
    loads = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in keywords:
            if first == "assign":
                raise NetlistError("assign statements are not followed: " + statement[:80])
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise NetlistError("unparsed statement: " + statement[:120])
        cell, name, ports = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for port in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", ports):
            pins[port.group(1)] = plain(port.group(2)) if not port.group(2).strip().startswith("{") else None
        instances[name] = (cell, pins)
        if cell not in outputs:
            continue
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs[cell]:
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, drivers, loads


def cell_kind(cell):
    if cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate"):
        return "buffer"
    if cell.startswith("sg13g2_inv_"):
        return "inverter"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock_gate"
    if cell == "sg13g2_IOPadIn":
        return "input_pad"
    if cell.startswith("sg13g2_sdf"):
        return "scan_flop"
    if cell in ("sg13g2_tielo", "sg13g2_tiehi"):
        return "tie"
    return "other"


def on_tie(net, instances, drivers):
    if net in ("1'b0", "1'b1"):
        return True
    return net in drivers and cell_kind(instances[drivers[net][0]][0]) == "tie"


def used_spares(spares, instances, drivers, chained):
    """Spare flip-flops that a change took: those in a chain, and those whose D
    or RESET_B is off the tie nets. Each maps to the reasons."""
    used = {}
    for name in spares:
        pins = instances[name][1]
        reasons = ["in a chain"] if name in chained else []
        for pin in ("D", "RESET_B"):
            if not on_tie(pins.get(pin), instances, drivers):
                reasons.append(f"{pin} on {pins.get(pin) or 'no net'}")
        if reasons:
            used[name] = reasons
    return used


def trace_clock(flop, instances, drivers):
    """Follow a flip-flop's clock back to its pad: the port, and whether it is inverted."""
    net = instances[flop][1].get("CLK")
    inverted = False
    for _ in range(200):
        if net not in drivers:
            raise NetlistError(f"clock of {flop} stops at undriven net {net}")
        inst, _pin = drivers[net]
        cell, pins = instances[inst]
        kind = cell_kind(cell)
        if kind == "buffer":
            net = pins["A"]
        elif kind == "inverter":
            net = pins["A"]
            inverted = not inverted
        elif kind == "clock_gate":
            net = pins["CLK"]
        elif kind == "input_pad":
            return pins["pad"], inverted
        else:
            raise NetlistError(f"clock of {flop} passes {cell} {inst}")
    raise NetlistError(f"clock of {flop} is deeper than 200 cells")


def trace_chain(chain, mux, instances, drivers):
    """Walk one chain back from its scan-out mux: flops head first, inversions."""
    net = instances[mux][1].get("A1")
    flops = []
    inverted = False
    scan_in = f"adca_d[{chain}]"
    for _ in range(100000):
        if net is None or net not in drivers:
            raise NetlistError(f"chain {chain} stops at undriven net {net}")
        inst, pin = drivers[net]
        cell, pins = instances[inst]
        kind = cell_kind(cell)
        if kind == "scan_flop":
            if pin != "Q":
                raise NetlistError(f"chain {chain} leaves {inst} by {pin}")
            flops.append(inst)
            net = pins.get("SCD")
        elif kind == "buffer":
            net = pins["A"]
        elif kind == "inverter":
            net = pins["A"]
            inverted = not inverted
        elif kind == "input_pad":
            if pins["pad"] != scan_in:
                raise NetlistError(f"chain {chain} starts at {pins['pad']}, not {scan_in}")
            flops.reverse()
            return flops, inverted
        else:
            raise NetlistError(f"chain {chain} passes {cell} {inst}")
    raise NetlistError(f"chain {chain} does not end")


def check_mux_output(chain, mux, instances, loads):
    """Follow the mux output through buffers to the up_d pad of its chain."""
    net = instances[mux][1].get("X")
    inverted = False
    for _ in range(50):
        for load, pin in loads.get(net, []):
            cell, pins = instances[load]
            if cell == "sg13g2_IOPadOut16mA" and pin == "c2p":
                if pins.get("pad") != f"up_d[{chain}]":
                    raise NetlistError(f"chain {chain} mux drives the pad of {pins.get('pad')}")
                return inverted
        followers = [load for load, pin in loads.get(net, [])
                     if pin == "A" and cell_kind(instances[load][0]) in ("buffer", "inverter")]
        if len(followers) != 1:
            break
        cell, pins = instances[followers[0]]
        inverted ^= cell_kind(cell) == "inverter"
        net = pins.get("X", pins.get("Y"))
    raise NetlistError(f"chain {chain} mux does not reach the pad of up_d[{chain}]")


def find_chains(netlist, models):
    outputs = cell_directions(models)
    instances, drivers, loads = read_netlist(netlist, outputs)
    unknown = sorted({cell for cell, _ in instances.values() if cell not in outputs})
    if unknown:
        raise NetlistError("cells without a model: " + " ".join(unknown))
    muxes = {}
    for name, (cell, _pins) in instances.items():
        match = re.search(r"u_scan_port\.g_bit\[(\d+)\]\.u_mux$", name)
        if match:
            muxes[int(match.group(1))] = name
    chains = []
    for chain in range(8):
        if chain not in muxes:
            raise NetlistError(f"no scan-out mux for chain {chain}")
        flops, inverted = trace_chain(chain, muxes[chain], instances, drivers)
        inverted ^= check_mux_output(chain, muxes[chain], instances, loads)
        edges = []
        for flop in flops:
            port, clock_inverted = trace_clock(flop, instances, drivers)
            if port != CHAIN_CLOCKS[chain]:
                raise NetlistError(f"chain {chain} holds {flop}, clocked by {port}")
            edges.append("fall" if clock_inverted else "rise")
        chains.append({"chain": chain, "clock": CHAIN_CLOCKS[chain], "flops": flops,
                       "edges": edges, "inverted": inverted})
    flops = [name for name, (cell, _pins) in instances.items() if cell_kind(cell) == "scan_flop"]
    spares = sorted(name for name in flops if name.startswith(SPARE_PREFIX))
    chained = {flop for item in chains for flop in item["flops"]}
    used = used_spares(spares, instances, drivers, chained)
    unused = [name for name in spares if name not in used]
    return chains, len(flops) - len(unused), unused, used


def shift_cycles(edges):
    """Cycles from a scan-in bit, driven after a rise, to the strobe before a
    later rise that sees it at the scan-out. Time counts half periods: a
    rising flop takes its bit at the next rise, a falling one at the next fall."""
    time = 0
    for edge in edges:
        if edge == "rise":
            time = (time // 2 + 1) * 2
        else:
            time = time + 1 if time % 2 == 0 else time + 2
    return time // 2


def late_falls(edges):
    """Falling-edge flops behind a rising-edge one. Each takes the bit that
    its rising neighbour took half a period before, so the two hold one bit."""
    return sum(1 for before, edge in zip(edges, edges[1:]) if before == "rise" and edge == "fall")


def read_order(path):
    order = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                raise NetlistError(f"{path}:{number}: unparsed line")
            order.setdefault(int(fields[0]), []).append(plain(fields[1]))
    return order


def command_chains(args):
    chains, flop_count, unused, used = find_chains(args.netlist, args.models)
    failed = False
    order = read_order(args.order) if args.order else None
    total = 0
    for item in chains:
        chain = item["chain"]
        length = len(item["flops"])
        total += length
        falling = item["edges"].count("fall")
        item["expected_cycles"] = shift_cycles(item["edges"])
        item["late_falls"] = late_falls(item["edges"])
        # A falling-edge head takes its bit half a period after the scan input
        # changes, so such a chain shows it one cycle sooner than its length.
        item["nominal_cycles"] = length - (1 if item["edges"][0] == "fall" else 0)
        line = (f"chain {chain} ({item['clock']}): {length} flip-flops, {falling} on the falling edge, "
                f"out after {item['expected_cycles']} cycles")
        if item["inverted"]:
            line += ", inverted"
        if order is not None:
            listed = order.get(chain, [])
            if listed != item["flops"]:
                first = next((index for index, pair in enumerate(zip(listed, item["flops"])) if pair[0] != pair[1]),
                             min(len(listed), length))
                print(line)
                line = (f"FAIL chain {chain}: the chain list has {len(listed)} flip-flops, the netlist {length}, "
                        f"first difference at position {first}")
                failed = True
            else:
                line += "; agrees with the chain list"
        print(line)
        item["spares"] = [(position, flop) for position, flop in enumerate(item["flops"]) if flop in used]
        for position, flop in item["spares"]:
            print(f"chain {chain} holds used spare {flop} at position {position}")
    if order is not None and sorted(order) != list(range(8)):
        print(f"FAIL chain list names chains {sorted(order)}")
        failed = True
    in_chains = {flop for item in chains for flop in item["flops"]}
    for flop, reasons in sorted(used.items()):
        print(f"used spare {flop}: {', '.join(reasons)}")
        if flop not in in_chains:
            print(f"FAIL used spare {flop} is in no chain")
            failed = True
    if total != flop_count:
        print(f"FAIL chains hold {total} of {flop_count} scan flip-flops that are not unused spares")
        failed = True
    else:
        print(f"chains hold all {flop_count} scan flip-flops that are not unused spares, "
              f"{len(used)} of them used spares")
    if unused:
        print(f"unused spare flip-flops outside the chains: {len(unused)}, named {SPARE_PREFIX}*")
    with open(args.json, "w") as handle:
        json.dump([{key: item[key] for key in ("chain", "clock", "expected_cycles", "nominal_cycles", "late_falls",
                                               "inverted")}
                   | {"length": len(item["flops"]), "spares": [flop for _position, flop in item["spares"]]}
                   for item in chains], handle, indent=1)
    return 1 if failed else 0


def command_judge(args):
    chains = json.load(open(args.json))
    streams = {}
    for line in open(args.log):
        match = re.match(r"CHAIN (\d+) (IN|OUT) ([01xz]+)\s*$", line)
        if match:
            streams[(int(match.group(1)), match.group(2))] = match.group(3)
    failed = False
    for item in chains:
        chain = item["chain"]
        if (chain, "IN") not in streams or (chain, "OUT") not in streams:
            print(f"FAIL chain {chain}: no shift record in {args.log}")
            failed = True
            continue
        pattern = streams[(chain, "IN")]
        seen = streams[(chain, "OUT")]
        if item["inverted"]:
            pattern = pattern.translate(str.maketrans("01", "10"))
        cycles = len(pattern)
        expected = item["expected_cycles"]
        if len(seen) != cycles or cycles < item["length"] + MIN_COMPARED:
            print(f"FAIL chain {chain}: {cycles} cycles shifted, the chain of {item['length']} needs "
                  f"{item['length'] + MIN_COMPARED}")
            failed = True
            continue
        matches = [delay for delay in range(cycles - MIN_COMPARED + 1)
                   if seen[delay:] == pattern[:cycles - delay]]
        nominal = item["nominal_cycles"]
        if matches == [expected] and expected == nominal:
            spares = f", with used spare {' '.join(item['spares'])}" if item["spares"] else ""
            print(f"chain {chain}: {cycles - expected} pattern bits out after exactly {expected} cycles, "
                  f"length {item['length']}{spares}")
            continue
        failed = True
        if matches == [expected]:
            print(f"FAIL chain {chain}: pattern out after {expected} cycles, not the {nominal} of its "
                  f"{item['length']} flip-flops, because {item['late_falls']} falling-edge flip-flops follow "
                  f"rising-edge ones and repeat their bit")
        elif matches:
            print(f"FAIL chain {chain}: pattern out after {matches} cycles, expected {expected}")
        else:
            window = seen[expected:]
            wrong = sum(1 for got, want in zip(window, pattern) if got != want)
            unknown_ones = sum(1 for got, want in zip(window, pattern) if got in "xz" and want == "1")
            unknown_zeros = sum(1 for got, want in zip(window, pattern) if got in "xz" and want == "0")
            hint = ""
            if wrong and unknown_ones == wrong:
                hint = ", as behind a flip-flop whose reset is unknown while shifting"
            print(f"FAIL chain {chain}: pattern not seen after {expected} cycles, {wrong} of {len(window)} "
                  f"bits wrong, of which {unknown_ones} ones and {unknown_zeros} zeros came out unknown{hint}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    chains = sub.add_parser("chains", help="trace the chains in a netlist")
    chains.add_argument("netlist")
    chains.add_argument("--models", nargs="+", required=True, help="cell models that give pin directions")
    chains.add_argument("--order", help="chain list of the placement, one 'chain flop' a line")
    chains.add_argument("--json", required=True, help="where the chains' summary goes")
    judge = sub.add_parser("judge", help="compare a shift run with the chains")
    judge.add_argument("json")
    judge.add_argument("log")
    args = parser.parse_args()
    try:
        if args.command == "chains":
            return command_chains(args)
        return command_judge(args)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
