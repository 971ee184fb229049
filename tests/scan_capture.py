#!/usr/bin/env python3
"""Scan capture of a netlist, judged against the netlist's own logic"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402
from scan_chains import NetlistError  # noqa: E402

X = 2
BRACES = re.compile(r"[{}]")
NOT = (1, 0, X)


def v_and(*values):
    if 0 in values:
        return 0
    return X if X in values else 1


def v_or(*values):
    if 1 in values:
        return 1
    return X if X in values else 0


def v_xor(first, second):
    if X in (first, second):
        return X
    return first ^ second


def v_mux(select, low, high):
    if select == 0:
        return low
    if select == 1:
        return high
    return low if low == high else X


class Liberty:
    """Output functions of the combinational cells of a Liberty file."""

    def __init__(self, path):
        self.functions = {}
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            body = self.block(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = self.block(body, pin.end() - 1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if re.search(r'direction\s*:\s*"?output', pin_body) and function:
                    pins[pin.group(1)] = function.group(1)
            self.functions[match.group(1)] = pins

    @staticmethod
    def block(text, start):
        depth = 0
        for brace in BRACES.finditer(text, start):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                return text[start + 1:brace.start()]
        raise NetlistError("unbalanced Liberty block")


def compile_function(function):
    """Turn a Liberty function into Python over three-valued inputs."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise NetlistError(f"unparsed function {function}")
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            code = f"NOT[{unary()}]"
        elif token == "(":
            code = disjunction()
            if take() != ")":
                raise NetlistError(f"unbalanced function {function}")
        elif token in ("0", "1"):
            code = token
        else:
            if token not in names:
                names.append(token)
            code = f"p[{token!r}]"
        while peek() == "'":
            take()
            code = f"NOT[{code}]"
        return code

    def exclusive():
        code = unary()
        while peek() == "^":
            take()
            code = f"v_xor({code}, {unary()})"
        return code

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"v_and({', '.join(terms)})"

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"v_or({', '.join(terms)})"

    code = disjunction()
    if position != len(tokens):
        raise NetlistError(f"unparsed function {function}")
    return code, names


class Netlist:
    """Zero-delay three-valued model of the netlist's flip-flops, clock gates and logic."""

    def __init__(self, netlist, models, liberty, used_spares=()):
        outputs = scan_chains.cell_directions(models)
        self.instances, self.drivers, self.loads = scan_chains.read_netlist(netlist, outputs)
        self.liberty = Liberty(liberty)
        self.net_index = {}
        self.flops = []
        self.gates = []
        self.pads = {}
        self.unknown_sources = set()
        self.spares = []
        nodes = []
        sram_outputs = self.sram_outputs(netlist)
        for name, (cell, pins) in self.instances.items():
            kind = scan_chains.cell_kind(cell)
            if kind == "scan_flop" and name.startswith(scan_chains.SPARE_PREFIX) and name not in used_spares:
                self.spares.append(name)
            elif kind == "scan_flop":
                self.flops.append(name)
                for pin_name in ("Q", "CLK", "D", "SCD", "SCE", "RESET_B"):
                    if not pins.get(pin_name):
                        raise NetlistError(f"{name} has no net on {pin_name}")
                    self.net(pins[pin_name])
            elif cell.startswith("sg13g2_slgcp"):
                self.gates.append(name)
                nodes.append((name, [pins["CLK"], pins["GATE"], pins["SCE"]], [pins["GCLK"]], "gate"))
            elif cell == "sg13g2_IOPadIn":
                nodes.append((name, [pins["pad"]], [pins["p2c"]], "pad"))
                self.pads[pins["pad"]] = self.net(pins["pad"])
            elif cell.startswith("RM_IHPSG13"):
                for net in sram_outputs.get(name, []):
                    self.unknown_sources.add(self.net(net))
            elif cell in self.liberty.functions and self.liberty.functions[cell]:
                for pin, function in self.liberty.functions[cell].items():
                    if pin not in pins or not pins[pin]:
                        continue
                    code, inputs = compile_function(function)
                    if cell.startswith("sg13g2_mux2"):
                        code, inputs = "v_mux(p['S'], p['A0'], p['A1'])", ["S", "A0", "A1"]
                    missing = [pin_name for pin_name in inputs if not pins.get(pin_name)]
                    if missing:
                        raise NetlistError(f"{name} ({cell}) has no net on {' '.join(missing)}")
                    nodes.append((name, [pins[pin_name] for pin_name in inputs], [pins[pin]], (code, inputs)))
            elif outputs.get(cell) and not cell.startswith("sg13g2_IOPad"):
                raise NetlistError(f"no function for {cell} ({name})")
        self.flop_pins = {name: self.instances[name][1] for name in self.flops}
        self.undriven = self.find_undriven(nodes)
        self.order = self.levelize(nodes)
        self.program = self.build(nodes)

    def find_undriven(self, nodes):
        """Nets read by the logic or a flip-flop that nothing drives."""
        driven = {"1'b0", "1'b1"} | set(self.pads)
        driven |= {self.flop_pins[flop]["Q"] for flop in self.flops}
        driven |= {net for _name, _inputs, outputs, _function in nodes for net in outputs}
        names = {index: net for net, index in self.net_index.items()}
        driven |= {names[index] for index in self.unknown_sources}
        read = {net for _name, inputs, _outputs, _function in nodes for net in inputs}
        read |= {pins[pin] for pins in self.flop_pins.values() for pin in ("CLK", "D", "SCD", "SCE", "RESET_B")}
        return sorted(read - driven)

    @staticmethod
    def sram_outputs(netlist):
        text = open(netlist).read()
        outputs = {}
        for match in re.finditer(r"RM_IHPSG13\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
            bus = re.search(r"\.A_DOUT\(\{(.*?)\}\)", match.group(2), re.S)
            if bus:
                outputs[scan_chains.plain(match.group(1))] = [scan_chains.plain(net + " ")
                                                              for net in bus.group(1).split(",")]
        return outputs

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.net_index)
        return self.net_index[name]

    def levelize(self, nodes):
        producers = {}
        for index, (_name, _inputs, outputs, _function) in enumerate(nodes):
            for net in outputs:
                producers[net] = index
        waiting = [0] * len(nodes)
        users = {}
        for index, (_name, inputs, _outputs, _function) in enumerate(nodes):
            for net in set(inputs):
                if net in producers:
                    waiting[index] += 1
                    users.setdefault(net, []).append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for net in nodes[index][2]:
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(nodes):
            stuck = [nodes[index][0] for index, count in enumerate(waiting) if count][:5]
            raise NetlistError(f"combinational loop through {' '.join(stuck)}")
        return order

    def build(self, nodes):
        """Generate one function that evaluates every net in order."""
        lines = ["def evaluate(v, latch):"]
        literals = {"1'b0": 0, "1'b1": 1}
        for net, value in literals.items():
            lines.append(f"    v[{self.net(net)}] = {value}")
        for index in self.order:
            name, inputs, outputs, function = nodes[index]
            ids = [self.net(net) for net in inputs]
            out = self.net(outputs[0])
            if function == "pad":
                lines.append(f"    v[{out}] = v[{ids[0]}]")
            elif function == "gate":
                gate = self.gates.index(name)
                lines.append(f"    e = v_or(v[{ids[1]}], v[{ids[2]}])")
                lines.append(f"    c = v[{ids[0]}]")
                lines.append(f"    keep = latch[{gate}] if c == 1 or latch[{gate}] == e else X")
                lines.append(f"    latch[{gate}] = e if c == 0 else keep")
                lines.append(f"    v[{out}] = v_and(c, latch[{gate}])")
            else:
                code, pin_names = function
                for pin_name, net_id in zip(pin_names, ids):
                    code = code.replace(f"p[{pin_name!r}]", f"v[{net_id}]")
                lines.append(f"    v[{out}] = {code}")
        scope = {"NOT": NOT, "X": X, "v_and": v_and, "v_or": v_or, "v_xor": v_xor, "v_mux": v_mux}
        exec("\n".join(lines), scope)
        return scope["evaluate"]

    def evaluate(self, state, inputs, latch):
        values = [X] * len(self.net_index)
        for net, value in inputs.items():
            if net not in self.pads:
                raise NetlistError(f"no input pad on {net}")
            values[self.pads[net]] = value
        for flop, value in state.items():
            values[self.net(self.flop_pins[flop]["Q"])] = value
        self.program(values, latch)
        return values

    def pin(self, values, flop, pin):
        net = self.flop_pins[flop].get(pin)
        if net is None:
            raise NetlistError(f"{flop} has no {pin}")
        return values[self.net(net)]


def settle(model, state, inputs, latch):
    """Evaluate, and clear the flip-flops whose reset is asserted, until stable."""
    state = dict(state)
    for _ in range(20):
        values = model.evaluate(state, inputs, latch)
        reset = {}
        for flop in model.flops:
            level = model.pin(values, flop, "RESET_B")
            if level != 1 and state[flop] != 0:
                reset[flop] = 0 if level == 0 else X
        if not reset:
            return state, values
        state.update(reset)
    raise NetlistError("the resets do not settle in the capture")


def capture(model, state, inputs, edges, checked):
    """Apply the capture edges in time order; return the new state and the
    problems of the flip-flops checked."""
    latch = [X] * len(model.gates)
    state, values = settle(model, state, inputs, latch)
    clocked = {flop: 0 for flop in model.flops}
    problems = []
    for _time, clock, edge in sorted(edges):
        inputs = dict(inputs)
        inputs[clock] = 1 if edge == "rise" else 0
        after = model.evaluate(state, inputs, latch)
        new_state = dict(state)
        for flop in model.flops:
            before_clock = model.pin(values, flop, "CLK")
            after_clock = model.pin(after, flop, "CLK")
            certain = before_clock == 0 and after_clock == 1
            if not certain and not (before_clock != 1 and after_clock != 0 and X in (before_clock, after_clock)):
                continue
            select = model.pin(values, flop, "SCE")
            sample = v_mux(select, model.pin(values, flop, "D"), model.pin(values, flop, "SCD"))
            if select != 0 and flop in checked:
                problems.append(f"{flop} takes its scan input at the {clock} {edge} of the capture")
            if sample != v_mux(model.pin(after, flop, "SCE"), model.pin(after, flop, "D"),
                               model.pin(after, flop, "SCD")):
                sample = X
            if certain:
                new_state[flop] = sample
                clocked[flop] += 1
            elif sample != state[flop]:
                new_state[flop] = X
        state, values = settle(model, new_state, inputs, latch)
    for flop in model.flops:
        if model.pin(values, flop, "RESET_B") != 1 and flop in checked:
            problems.append(f"{flop} is held in reset after the capture")
    return state, clocked, problems


def shift(edges, strobe, initial, pattern, tag):
    """Zero-delay shift of one chain, head first, as the testbench drives it:
    strobe, rise, new scan input, fall. Returns the state and the symbol at
    the scan output before each rise."""
    state = list(initial)
    rising = [edge == "rise" for edge in edges]
    mixed = not all(rising)
    scan_in = None
    seen = []
    for cycle in range(len(pattern)):
        if strobe:
            seen.append(state[-1])
        if mixed:
            state = [(scan_in if index == 0 else state[index - 1]) if rising[index] else state[index]
                     for index in range(len(state))]
        else:
            state = [scan_in] + state[:-1]
        scan_in = (tag, cycle)
        if mixed:
            state = [state[index] if rising[index] else (scan_in if index == 0 else state[index - 1])
                     for index in range(len(state))]
    return state, seen


def link_inversions(model, flops):
    """Inverters between neighbours of a chain, which the shift model leaves out."""
    inverted = []
    for flop in flops:
        net = model.flop_pins[flop]["SCD"]
        parity = 0
        for _ in range(200):
            if net not in model.drivers:
                break
            instance, _pin = model.drivers[net]
            kind = scan_chains.cell_kind(model.instances[instance][0])
            if kind == "inverter":
                parity ^= 1
            elif kind != "buffer":
                break
            net = model.instances[instance][1]["A"]
        if parity:
            inverted.append(flop)
    return inverted


def read_log(path):
    streams = {}
    inputs = {}
    edges = []
    for line in open(path):
        match = re.match(r"CHAIN (\d+) (LOAD|UNLOAD|OUT) ([01xz]+)\s*$", line)
        if match:
            streams[(int(match.group(1)), match.group(2))] = match.group(3)
            continue
        match = re.match(r"CAPTURE PIN (\S+) ([01xz])\s*$", line)
        if match:
            inputs[match.group(1)] = {"0": 0, "1": 1}.get(match.group(2), X)
            continue
        match = re.match(r"CAPTURE EDGE (\w+) (rise|fall) ([0-9.]+)\s*$", line)
        if match:
            edges.append((float(match.group(3)), match.group(1), match.group(2)))
    return streams, inputs, edges


def judge(args):
    streams, inputs, edges = read_log(args.log)
    if not edges or not inputs:
        print(f"FAIL no capture record in {args.log}")
        return 1
    for clock in ("core_clk", "adc_clk", "dn_clk"):
        inputs[clock] = 0
    print(f"scan capture: reference from {args.reference}")
    chains, _count, _unused, used = scan_chains.find_chains(args.reference, args.models)
    model = Netlist(args.reference, args.models, args.liberty, used)
    print(f"scan capture: {len(model.flops)} flip-flops, {len(model.gates)} clock gates, "
          f"{len(model.unknown_sources)} SRAM outputs taken as unknown")
    if used:
        print(f"scan capture: used spare flip-flops taken as registers: {' '.join(sorted(used))}")
    if model.spares:
        print(f"scan capture: {len(model.spares)} unused spare flip-flops, named {scan_chains.SPARE_PREFIX}*, "
              f"left out")
    failed = False
    if model.undriven:
        print(f"FAIL nets read but not driven: {len(model.undriven)}, such as {' '.join(model.undriven[:3])}")
        failed = True

    # state after the load, from each chain's shift
    state = {flop: X for flop in model.flops}
    chain_flops = {}
    for item in chains:
        chain = item["chain"]
        if (chain, "LOAD") not in streams or (chain, "OUT") not in streams:
            print(f"FAIL chain {chain}: no load or unload record")
            return 1
        inverted = link_inversions(model, item["flops"])
        if item["inverted"] or inverted:
            print(f"FAIL chain {chain}: inverting links are not modelled ({' '.join(inverted[:3])})")
            return 1
        load = streams[(chain, "LOAD")]
        loaded, _seen = shift(item["edges"], False, [None] * len(item["flops"]), load, "L")
        for flop, symbol in zip(item["flops"], loaded):
            state[flop] = X if symbol is None else int(load[symbol[1]])
        chain_flops[chain] = item

    chained = [flop for item in chains for flop in item["flops"]]
    outside = len(model.flops) - len(set(chained))
    if outside:
        print(f"scan capture: {outside} flip-flops outside the chains are not compared")
    captured, clocked, problems = capture(model, state, inputs, edges, set(chained))
    for problem in problems[:10]:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL {len(problems)} flip-flops do not capture in functional mode")
        failed = True
    changed = sum(1 for flop in chained if X not in (captured[flop], state[flop]) and captured[flop] != state[flop])
    held = [flop for flop in chained if clocked[flop] == 0]
    twice = [flop for flop in chained if clocked[flop] > 1]
    if twice:
        print(f"FAIL {len(twice)} flip-flops see more than one capture edge, such as {twice[0]}")
        failed = True
    print(f"scan capture: {len(chained) - len(held)} flip-flops clocked once, {len(held)} held by a closed "
          f"clock gate, {changed} known bits changed by the capture")

    # unload: each strobe shows a captured bit or a bit of the 0011 pattern
    records = []
    totals = {"compared": 0, "unknown": 0, "wrong": 0, "lost": 0, "pattern": 0}
    for chain, item in sorted(chain_flops.items()):
        flops = item["flops"]
        unload = streams[(chain, "UNLOAD")]
        out = streams[(chain, "OUT")]
        if len(out) != len(unload) or len(out) < len(flops) + 16:
            print(f"FAIL chain {chain}: {len(out)} unload cycles for {len(flops)} flip-flops")
            failed = True
            continue
        _state, seen = shift(item["edges"], True, [("C", index) for index in range(len(flops))],
                             unload, "U")
        compared = unknown = pattern = 0
        wrong = []
        observed = set()
        pattern_wrong = 0
        first_pattern = None
        for cycle, (symbol, got) in enumerate(zip(seen, out)):
            if symbol is None:
                continue
            tag, index = symbol
            if tag == "C":
                observed.add(index)
                want = captured[flops[index]]
                record = {"chain": chain, "position": index, "flop": flops[index], "expected": "01x"[want],
                          "seen": got, "held": clocked[flops[index]] == 0}
                records.append(record)
                if want == X:
                    unknown += 1
                    continue
                compared += 1
                if got != "01"[want]:
                    wrong.append(record)
            else:
                first_pattern = cycle if first_pattern is None else first_pattern
                pattern += 1
                if got != unload[index]:
                    pattern_wrong += 1
        lost = len(flops) - len(observed)
        nominal = len(flops) - (item["edges"][0] == "fall")
        delay = None if first_pattern is None else first_pattern - 1
        line = (f"chain {chain}: {len(flops)} flip-flops, {len(observed)} captured bits out, {compared} compared, "
                f"{unknown} unknown in the reference, {len(wrong)} wrong; 0011 pattern out after {delay} cycles, "
                f"{pattern_wrong} of {pattern} bits wrong")
        if wrong or pattern_wrong or lost or delay != nominal:
            failed = True
            print("FAIL " + line)
            for record in wrong[:5]:
                print(f"FAIL chain {chain} position {record['position']}: {record['flop']} captured "
                      f"{record['seen']}, the netlist gives {record['expected']}")
            if lost:
                print(f"FAIL chain {chain}: {lost} captured bits never reach the scan output")
        else:
            print(line)
        totals["compared"] += compared
        totals["unknown"] += unknown
        totals["wrong"] += len(wrong)
        totals["lost"] += lost
        totals["pattern"] += pattern
    print(f"scan capture: {totals['compared']} captured bits compared, {totals['unknown']} unknown in the "
          f"reference, {totals['wrong']} wrong, {totals['lost']} not seen; {totals['pattern']} pattern bits after them")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(records, handle)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="netlist whose logic gives the expected capture")
    parser.add_argument("log", help="log of the load, capture and unload")
    parser.add_argument("--models", nargs="+", required=True, help="cell models that give pin directions")
    parser.add_argument("--liberty", required=True, help="Liberty file with the cells' functions")
    parser.add_argument("--json", help="where each captured bit's record goes")
    args = parser.parse_args()
    try:
        return judge(args)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
