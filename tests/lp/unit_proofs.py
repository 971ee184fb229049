#!/usr/bin/env python3
"""Unit proofs of the low-power patch"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

LP_DIR = os.path.dirname(os.path.abspath(__file__))
YOSYS = os.environ.get("YOSYS", "yosys")
ABC = os.environ.get("YOSYS_ABC", "yosys-abc")

# Depth of the bounded search, in cycles of the unit's clock. It is at least
# twice the latency from an input to the output it makes, plus two cycles for
# a reset, so that traffic up to the first output, a reset in that traffic and
# the first output after it all fit. Latencies are counted along the RTL's
# pipeline stages. Inputs that set a length (turn length, tap count, post
# count) are free, so the search can pick a short one.
#
#   unit             latency  path
#   adc_capture          3    falling-edge pad capture, sample pair, FIFO word
#   async_fifo           4    write pointer, two synchronizer stages, read word;
#                             the rest leaves room for the two clocks to interleave
#   bpm_core             0    wiring only, with every child cut
#   capture_buffers      7    dump command, header, SRAM read, read register, data word
#   cic_decimator       12    four input words two cycles apart, three pipeline stages
#   clock_gate           2    latch and gated edge
#   dn_deframer         20    two start nibbles, 14 body and 2 CRC nibbles, packet word
#   dn_link             23    deframer, then the command FIFO's crossing
#   fft_butterfly        4    operands, product, sum, result
#   fft_twiddle          1    table lookup
#   fir_decimator       11    token, walk, coefficient read, multiply, accumulate, round, output
#   hann_window          1    table lookup
#   mbist                9    start, first march read, compare, log word
#   mixer                4    cosine, sine, round and output stages
#   nco                  3    phase step, table lookup, output
#   position            32    CORDIC, sums and divider, record at step 30 after the input
#   regs                 4    ready, take, execute, read response; a write settles by 11
#   reset_sync           2    two synchronizer stages
#   scan_port            0    multiplexers only
#   sram_256x32          3    macro read, read register
#   sram_512x64          3    macro read, read register
#   sync_2ff             2    two stages
#   tune_divider        19    a 16-step division and its result
#   tune_engine         11    butterfly pipeline to the first result
#   tune_estimator      11    window, engine, first result
#   turn_tracker         5    a word delivered in 2, a short turn closed in 5
#   up_link             19    grant, then header and record words on alternate load edges
#   vidin_bpm            0    pads only, with the core cut
DEPTH = {
    "adc_capture": 8,
    "async_fifo": 14,
    "bpm_core": 8,
    "capture_buffers": 16,
    "cic_decimator": 26,
    "clock_gate": 6,
    "dn_deframer": 42,
    "dn_link": 48,
    "fft_butterfly": 10,
    "fft_twiddle": 4,
    "fir_decimator": 24,
    "hann_window": 4,
    "mbist": 20,
    "mixer": 10,
    "nco": 8,
    "position": 66,
    "regs": 16,
    "reset_sync": 6,
    "scan_port": 2,
    "sram_256x32": 8,
    "sram_512x64": 8,
    "sync_2ff": 6,
    "tune_divider": 40,
    "tune_engine": 24,
    "tune_estimator": 24,
    "turn_tracker": 12,
    "up_link": 40,
    "vidin_bpm": 4,
}

# seconds of the miter's induction on a unit that the step check proved
SECOND_OPINION_S = 120

# Held in the functional mode. With scan_en high every gate is open and the
# flip-flops shift scan data in silicon, so the RTL has no function to compare.
HELD = {"scan_en": 0}

FLOP_TYPES = {"$dff", "$adff", "$aldff", "$dffsr", "$dffe", "$adffe", "$aldffe", "$dffsre", "$sdff", "$sdffe",
              "$sdffce", "$ff", "$dlatch", "$adlatch", "$dlatchsr"}
ENABLE_TYPE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre", "$sdff": "$sdffce"}
WITH_ENABLE = {"$dffe", "$adffe", "$aldffe", "$dffsre", "$sdffe", "$sdffce"}
CLOCK_PORT = re.compile(r"(^|_)clk$")
RESET_PORT = re.compile(r"(^|_)rst(_in)?_n$")
MACRO_PINS = ("A_CLK", "A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_DLY", "A_DOUT", "A_BM", "A_BIST_CLK",
              "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM")


class ProofError(Exception):
    pass


class ModelError(ProofError):
    """The step check cannot model the unit, which the miter check still can."""


def log(message):
    print(f"unit proofs: {message}", flush=True)


def module_of(path):
    names = re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M)
    if len(names) != 1:
        raise ProofError(f"{path} defines {len(names)} modules, not one")
    return names[0]


def changed_units(old_src, new_src):
    """Return {module: file name} for the RTL files that differ."""
    old_rtl = os.path.join(old_src, "rtl")
    new_rtl = os.path.join(new_src, "rtl")
    for tree in (old_rtl, new_rtl):
        if not os.path.isdir(tree):
            raise ProofError(f"no rtl folder in {os.path.dirname(tree)}")
    old_files = {name for name in os.listdir(old_rtl) if name.endswith(".sv")}
    new_files = {name for name in os.listdir(new_rtl) if name.endswith(".sv")}
    if old_files - new_files:
        raise ProofError(f"RTL files missing from the patched tree: {', '.join(sorted(old_files - new_files))}")
    for name in sorted(new_files - old_files):
        log(f"new file {name} is proved inside the units that use it")
    units = {}
    for name in sorted(old_files):
        if open(os.path.join(old_rtl, name)).read() != open(os.path.join(new_rtl, name)).read():
            units[module_of(os.path.join(new_rtl, name))] = name
    return units


def run(command, log_path, timeout, cwd):
    """Run a command into a log; return its exit code, or None on a time-out."""
    with open(log_path, "w") as log_file:
        process = subprocess.Popen(command, stdout=log_file, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def yosys(script, work, name, timeout):
    with open(os.path.join(work, f"{name}.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    log_path = os.path.join(work, f"{name}.log")
    code = run([YOSYS, "-q", "-l", f"{log_path}.full", "-s", f"{name}.ys"], log_path, timeout, work)
    if code is None:
        raise ProofError(f"Yosys step {name} ran out of time after {timeout} s")
    if code != 0:
        tail = open(log_path).read().strip().splitlines()[-3:]
        raise ProofError(f"Yosys step {name} failed: {' | '.join(tail)}")


def sources(tree):
    rtl = os.path.join(os.path.abspath(tree), "rtl")
    return [os.path.join(rtl, name) for name in sorted(os.listdir(rtl)) if name.endswith(".sv")]


def read_json(path):
    return json.load(open(path))


def write_json(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle)


def ports_of(data, top):
    return {name: (port["direction"], len(port["bits"])) for name, port in data["modules"][top]["ports"].items()}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def is_assembly(unit, tree, changed):
    """A unit with no process of its own only connects its children."""
    return re.search(r"\balways", open(os.path.join(tree, "rtl", changed[unit])).read()) is None


def keep_children(unit, changed, assembly):
    """Keep every child of an assembly out of the flattening, and the patched
    children of any other unit, which have proofs of their own."""
    if assembly:
        return ["setattr -mod -set keep_hierarchy 1 *", f"setattr -mod -unset keep_hierarchy {unit}"]
    return [f"setattr -mod -set keep_hierarchy 1 {child}$*" for child in sorted(changed) if child != unit]


def supply_pin(name, direction):
    """Supply pins of cut pad cells have no function to compare."""
    return direction == "inout" and "." in name


def note_new_input(name):
    return f"new input {name} held at {HELD[name]}" if name in HELD else f"new input {name} free"


# Enable model of the clock gates
#
# A flip-flop behind a gate sees a rising edge exactly at the rising edges of
# the gate's clock where the latch holds 1, and the latch, open through the
# low phase before the edge, then holds GATE | SCE as it stood before the
# edge. The flip-flop therefore acts as one on the gate's clock with GATE | SCE
# as its clock enable, and behind two gates with the AND of both. This holds
# for rising edges only, so a falling-edge flip-flop on a gated clock is
# refused. A macro's clock pin on a gated clock gets the enable instead, and
# is compared as "clocked in this cycle".

class Netlist:
    def __init__(self, data, top):
        self.module = data["modules"][top]
        self.cells = self.module["cells"]
        bits = [bit for group in self._groups() for bit in group if isinstance(bit, int)]
        self.next_bit = max(bits, default=1) + 1
        self.count = 0

    def _groups(self):
        for port in self.module["ports"].values():
            yield port["bits"]
        for net in self.module["netnames"].values():
            yield net["bits"]
        for cell in self.cells.values():
            yield from cell["connections"].values()

    def add_cell(self, kind, inputs):
        self.count += 1
        self.next_bit += 1
        output = [self.next_bit]
        parameters = {"Y_WIDTH": 1}
        for name, bits in inputs.items():
            parameters[f"{name}_WIDTH"] = len(bits)
            parameters[f"{name}_SIGNED"] = 0
        directions = {name: "input" for name in inputs}
        directions["Y"] = "output"
        self.cells[f"$lp_enable${self.count}"] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": dict(inputs, Y=output)}
        return output[0]


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name, default)
    if isinstance(value, str):
        return int(value, 2) if value else 0
    return int(value)


def enable_model(netlist, inputs):
    """Replace every clock gate by clock enables; return the number of gates."""
    gates = {}
    for name, cell in netlist.cells.items():
        if cell["type"] == "sg13g2_slgcp_1":
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["GATE"][0], pins["SCE"][0], name)
    resolved = {}

    def resolve(gclk, seen=()):
        if gclk not in resolved:
            if gclk in seen:
                raise ModelError("clock gates form a loop")
            clock, gate, scan, _ = gates[gclk]
            enable = netlist.add_cell("$or", {"A": [gate], "B": [scan]})
            if clock in gates:
                root, outer = resolve(clock, seen + (gclk,))
                enable = netlist.add_cell("$and", {"A": [outer], "B": [enable]})
            else:
                root = clock
            resolved[gclk] = (root, enable)
        return resolved[gclk]

    for gclk in gates:
        resolve(gclk)

    # clock each gated flip-flop from the root clock with an enable
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        pins = cell["connections"]
        if kind not in FLOP_TYPES or "CLK" not in pins or pins["CLK"][0] not in gates:
            continue
        if kind not in ENABLE_TYPE and kind not in WITH_ENABLE:
            raise ModelError(f"{kind} {name} sits on a gated clock")
        if parameter(cell, "CLK_POLARITY", 1) != 1:
            raise ModelError(f"flip-flop {name} takes the falling edge of a gated clock")
        root, enable = resolved[pins["CLK"][0]]
        if kind in ENABLE_TYPE:
            cell["type"] = ENABLE_TYPE[kind]
        else:
            own = pins["EN"][0]
            if parameter(cell, "EN_POLARITY", 1) != 1:
                own = netlist.add_cell("$not", {"A": [own]})
            enable = netlist.add_cell("$and", {"A": [own], "B": [enable]})
        pins["EN"] = [enable]
        pins["CLK"] = [root]
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"

    # drop the gates, and give any other load of a gated clock its enable
    for gclk in gates:
        del netlist.cells[gates[gclk][3]]
    for name, cell in netlist.cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and any(bit in gates for bit in bits):
                if cell["type"] in FLOP_TYPES:
                    raise ModelError(f"a gated clock reaches pin {pin} of {name}")
                cell["connections"][pin] = [resolved[bit][1] if bit in gates else bit for bit in bits]
    for name, port in netlist.module["ports"].items():
        if port["direction"] == "output" and any(bit in gates for bit in port["bits"]):
            raise ModelError(f"a gated clock drives output {name}")

    # every clock must now come straight from an input
    for name, cell in netlist.cells.items():
        if cell["type"] in FLOP_TYPES and "CLK" in cell["connections"]:
            clock = cell["connections"]["CLK"][0]
            if clock not in inputs:
                raise ModelError(f"flip-flop {name} is clocked by logic, which the step check cannot model")
    return len(gates)


# Register correspondence
#
# Each flip-flop is cut into an input for its output and an output for its
# next value. A register of revision 1.1 and one of the patched unit with the
# same name and width are paired: they share the input, and their next values
# are compared. With every pair equal in one cycle, the outputs and every
# pair must come out equal in the next. Both units power up in the same
# state, so the pairs then stay equal in every cycle, resets included; the
# check holds from any state with equal pairs. Registers that only one side
# has are free, so a check that fails for their sake proves nothing either way.

def register_key(name):
    name = re.sub(r"\$\d+$", "", name)
    return name.replace("$driver$", "").replace("$memory\\", "")


def evert_flops(netlist, side):
    """Cut every flip-flop; return {key: width}."""
    flops = {}
    ports = netlist.module["ports"]
    for name, cell in list(netlist.cells.items()):
        kind = cell["type"]
        if kind.startswith("$mem") or not kind.startswith("$"):
            raise ProofError(f"{side}: cell {name} of type {kind} is left after the cut")
        if kind not in FLOP_TYPES:
            continue
        if kind != "$dff":
            raise ModelError(f"{side}: flip-flop {name} of type {kind} is left after mapping")
        key = register_key(name)
        if key in flops:
            raise ModelError(f"{side}: two flip-flops are named {key}")
        flops[key] = parameter(cell, "WIDTH")
        ports[f"q.{key}"] = {"direction": "input", "bits": cell["connections"]["Q"]}
        ports[f"d.{key}"] = {"direction": "output", "bits": cell["connections"]["D"]}
        del netlist.cells[name]
    return flops


def side_step_netlist(unit, tree, side, changed, work, timeout):
    """Elaborate one side for the step check: kept children and macros as
    boxes, clock gates as enables, registers cut."""
    assembly = is_assembly(unit, tree, changed)
    models = [os.path.join(LP_DIR, name) for name in ("box_gate.sv", "box_sram.sv", "proof_cells.sv")]
    script = [f"read_slang {' '.join(sources(tree) + models)} --top {unit} --keep-hierarchy --no-implicit-memories",
              f"hierarchy -top {unit}"]
    script += keep_children(unit, changed, assembly)
    script += ["proc", "flatten", "memory -nomap", "memory_map", "opt_clean", f"rename {unit} {side}",
               f"write_json {side}_raw.json"]
    yosys(script, work, f"{side}_elaborate", timeout)

    data = read_json(os.path.join(work, f"{side}_raw.json"))
    module = data["modules"][side]
    inputs = {bit for port in module["ports"].values() if port["direction"] == "input" for bit in port["bits"]}
    children = {name: cell["type"].split("$")[0] for name, cell in module["cells"].items()
                if not cell["type"].startswith("$") and cell["type"] != "sg13g2_slgcp_1"}
    netlist = Netlist(data, side)
    gates = enable_model(netlist, inputs)
    write_json(os.path.join(work, f"{side}_enabled.json"), data)

    script = [f"read_json {side}_enabled.json", f"hierarchy -top {side}", "async2sync", "dffunmap",
              f"expose -evert {side}/c:* {side}/t:$* %d", "opt_clean", f"write_json {side}_cut.json"]
    yosys(script, work, f"{side}_cut", timeout)
    data = read_json(os.path.join(work, f"{side}_cut.json"))
    netlist = Netlist(data, side)
    flops = evert_flops(netlist, side)
    write_json(os.path.join(work, f"{side}_step.json"), {"creator": "unit_proofs", "modules": {side: netlist.module}})
    return ports_of({"modules": {side: netlist.module}}, side), flops, gates, children


def write_step_miter(path, gold_ports, gate_ports, gold_flops, gate_flops, patched):
    """Write the one-step check with a mismatch bit for every output and every
    paired next value; return the labels of the bits and the pairing."""
    notes = []
    inputs = {}
    compares = []
    for name, entry in sorted(gold_ports.items()):
        if name.startswith(("q.", "d.")) or supply_pin(name, entry[0]):
            continue
        if gate_ports.get(name) != entry:
            raise ProofError(f"port {name} of revision 1.1 is missing or changed in the patched unit")
        if entry[0] == "input":
            inputs[name] = entry[1]
        else:
            compares.append((name, name))
    for name, (direction, width) in sorted(gate_ports.items()):
        if name.startswith(("q.", "d.")) or name in gold_ports or supply_pin(name, direction):
            continue
        if direction == "input" and "." not in name:
            inputs[name] = width
            notes.append(note_new_input(name))
        elif direction == "output" and name.rpartition(".")[0] in patched:
            notes.append(f"new pin {name} of a patched child, covered by that child's own proof")
        else:
            raise ProofError(f"new {direction} {name} of the patched unit has no counterpart")
    paired = sorted(key for key in gold_flops if gate_flops.get(key) == gold_flops[key])
    for key in paired:
        inputs[f"q.{key}"] = gold_flops[key]
        compares.append((f"register {key}", f"d.{key}"))
    only = {"gold": sorted(set(gold_flops) - set(paired)), "gate": sorted(set(gate_flops) - set(paired))}

    ports = [f"  input wire [{width - 1}:0] {escaped('i.' + name)}" for name, width in sorted(inputs.items())
             if name not in HELD]
    for side, flops in (("gold", gold_flops), ("gate", gate_flops)):
        ports += [f"  input wire [{flops[key] - 1}:0] {escaped(side + '.q.' + key)}" for key in only[side]]
    ports.append(f"  output wire [{max(len(compares), 1) - 1}:0] mismatch")
    lines = ["module lp_step (", ",\n".join(ports), ");"]
    for side, side_ports in (("gold", gold_ports), ("gate", gate_ports)):
        connections = []
        for name, (direction, width) in sorted(side_ports.items()):
            if supply_pin(name, direction):
                continue
            if direction == "output":
                lines.append(f"  wire [{width - 1}:0] {escaped(side + '.' + name)};")
                target = escaped(f"{side}.{name}")
            elif name.startswith("q.") and name[2:] in only[side]:
                target = escaped(f"{side}.{name}")
            elif name in HELD:
                target = f"{width}'d{HELD[name]}"
            else:
                target = escaped(f"i.{name}")
            connections.append(f"    .{escaped(name)}({target})")
        lines += [f"  {side} u_{side} (", ",\n".join(connections), "  );"]
    for index, (_, name) in enumerate(compares):
        lines.append(f"  assign mismatch[{index}] = {escaped('gold.' + name)} != {escaped('gate.' + name)};")
    if not compares:
        lines.append("  assign mismatch = 1'b0;")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return [label for label, _ in compares], paired, only, notes


def step_proof(unit, old_src, new_src, changed, work, timeout):
    os.makedirs(work, exist_ok=True)
    try:
        gold_ports, gold_flops, gold_gates, _ = side_step_netlist(unit, old_src, "gold", changed, work, timeout)
        gate_ports, gate_flops, gate_gates, children = side_step_netlist(unit, new_src, "gate", changed, work,
                                                                         timeout)
    except ModelError as error:
        return {"verdict": "not run", "paired": 0, "gold_only": [], "gate_only": [], "failing": [],
                "notes": [f"step check not run: {error}"], "gates": (0, 0), "patched_children": [], "seconds": 0.0}
    patched = {name for name, module in children.items() if module in changed}
    labels, paired, only, notes = write_step_miter(os.path.join(work, "step.v"), gold_ports, gate_ports,
                                                   gold_flops, gate_flops, patched)
    script = ["read_json gold_step.json", "read_json gate_step.json", "read_verilog -sv step.v",
              "hierarchy -top lp_step", "flatten", "setundef -zero", "opt -fast", "opt_merge -share_all", "opt -fast",
              "techmap", "opt -fast", "aigmap", "opt_clean", "write_aiger -map step.map step.aig"]
    started = time.time()
    result = {"paired": len(paired), "gold_only": only["gold"], "gate_only": only["gate"], "failing": [],
              "notes": notes, "gates": (gold_gates, gate_gates), "patched_children": sorted(patched)}
    yosys(script, work, "step_miter", timeout)

    # every mismatch bit must be 0 for all inputs and register values
    code = run([ABC, "-c", "read_aiger step.aig; print_stats; iprove"], os.path.join(work, "step_prove.log"),
               timeout, work)
    text = open(os.path.join(work, "step_prove.log")).read()
    found = re.search(r"^SATISFIABLE \(output = (\d+)\)", text, re.M)
    if code is None:
        result["verdict"] = "time-out"
    elif code == 0 and re.search(r"^UNSATISFIABLE|Networks are equivalent", text, re.M):
        result["verdict"] = "proved"
    elif found:
        result["verdict"] = "failed"
        bits = {}
        for line in open(os.path.join(work, "step.map")):
            fields = line.split()
            if len(fields) == 4 and fields[0] == "output" and fields[3] == "mismatch":
                bits[int(fields[1])] = int(fields[2])
        bit = bits.get(int(found.group(1)))
        result["failing"] = [labels[bit] if bit is not None and bit < len(labels) else "(unnamed output)"]
    else:
        raise ProofError(f"no verdict in {os.path.join(work, 'step_prove.log')}")
    result["seconds"] = time.time() - started
    return result


# Miter from reset
#
# Both sides are flat and share their inputs. A unit on one clock, with no
# falling-edge flip-flop, is stepped once a cycle, with its clock gates read
# as enables as in the step check. Any other unit keeps the latch model of the
# gate, and clk2fflogic steps every flip-flop and latch on a global clock, so
# each clock is a free input and a period takes two steps. The SRAM macros are
# cut out of both sides and share one model, whose read data is a free input
# held between reads. At each macro clock edge both sides must make the same
# access (enable, write, read, address, and the masked data of a write), so
# that one model serves both.

def one_clock(netlist, inputs):
    """Return why a unit needs the two-step model, or None if it has one
    rising-edge clock from an input and uses it for nothing else."""
    clocks = set()
    for name, cell in netlist.cells.items():
        if cell["type"] in FLOP_TYPES:
            if "CLK" not in cell["connections"]:
                return f"{cell['type']} {name}"
            if parameter(cell, "CLK_POLARITY", 1) != 1:
                return f"falling-edge flip-flop {name}"
            clocks.add(cell["connections"]["CLK"][0])
    if len(clocks) > 1:
        return f"{len(clocks)} clocks"
    for name, cell in netlist.cells.items():
        if cell["type"] in FLOP_TYPES or not cell["type"].startswith("$"):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and clocks & set(bits):
                return f"the clock reaches logic at {name}"
    return None


def side_miter_netlist(unit, tree, side, changed, work, timeout, cycle):
    """Elaborate one side flat with its macros cut into pins, and an assembly
    with every child cut; return its ports, or None when a cycle model was
    asked for and the unit does not fit it."""
    assembly = is_assembly(unit, tree, changed)
    gate_model = "box_gate.sv" if cycle else "proof_gate.sv"
    models = [os.path.join(LP_DIR, name) for name in (gate_model, "proof_cells.sv", "box_sram.sv")]
    script = [f"read_slang {' '.join(sources(tree) + models)} --top {unit} --no-implicit-memories"
              + (" --keep-hierarchy" if assembly else ""), f"hierarchy -top {unit}"]
    if assembly:
        script += keep_children(unit, changed, assembly)
    cut = f"{side}/c:* {side}/t:$* %d" if assembly else f"{side}/t:RM_IHPSG13_*"
    script += ["proc", "flatten", "memory -nomap", "memory_map", "opt_clean", f"rename {unit} {side}"]
    finish = [f"expose -evert {cut}", f"select -module {side}", f"write_rtlil -selected {side}.il",
              f"write_json -selected {side}_ports.json"]
    if not cycle:
        yosys(script + finish, work, f"{side}_elaborate", timeout)
        return ports_of(read_json(os.path.join(work, f"{side}_ports.json")), side)

    # gates as enables, and a macro clocked straight from the clock clocked every cycle
    yosys(script + [f"write_json {side}_raw.json"], work, f"{side}_elaborate", timeout)
    data = read_json(os.path.join(work, f"{side}_raw.json"))
    module = data["modules"][side]
    inputs = {bit for port in module["ports"].values() if port["direction"] == "input" for bit in port["bits"]}
    netlist = Netlist(data, side)
    try:
        enable_model(netlist, inputs)
    except ProofError:
        return None
    clocks = {cell["connections"]["CLK"][0] for cell in netlist.cells.values()
              if cell["type"] in FLOP_TYPES and "CLK" in cell["connections"]}
    for cell in netlist.cells.values():
        if cell["type"].startswith("RM_IHPSG13_"):
            for pin in ("A_CLK", "A_BIST_CLK"):
                cell["connections"][pin] = ["1" if bit in clocks else bit for bit in cell["connections"][pin]]
    if one_clock(netlist, inputs) is not None:
        return None
    write_json(os.path.join(work, f"{side}_enabled.json"), data)
    yosys([f"read_json {side}_enabled.json", f"hierarchy -top {side}", "async2sync", "dffunmap"] + finish,
          work, f"{side}_cut", timeout)
    return ports_of(read_json(os.path.join(work, f"{side}_ports.json")), side)


def split_ports(ports):
    own = {}
    macros = {}
    for name, entry in ports.items():
        head, _, pin = name.rpartition(".")
        if head and pin in MACRO_PINS:
            macros.setdefault(head, {})[pin] = entry
        else:
            own[name] = entry
    return own, macros


def write_miter(path, gold_ports, gate_ports, patched, cycle):
    """Write the miter with one output per compare; return the labels."""
    gold_own, gold_macros = split_ports(gold_ports)
    gate_own, gate_macros = split_ports(gate_ports)
    if set(gold_macros) != set(gate_macros):
        raise ProofError(f"the macros differ: {sorted(gold_macros)} against {sorted(gate_macros)}")
    notes = []
    inputs = {}
    for name, (direction, width) in gold_own.items():
        if supply_pin(name, direction):
            continue
        if gate_own.get(name) != (direction, width):
            raise ProofError(f"port {name} of revision 1.1 is missing or changed in the patched unit")
        if direction not in ("input", "output"):
            raise ProofError(f"port {name} is an {direction}")
        if direction == "input":
            inputs[name] = width
    for name, (direction, width) in gate_own.items():
        if name in gold_own or supply_pin(name, direction):
            continue
        if direction == "input":
            inputs[name] = width
            notes.append(note_new_input(name))
        elif name.rpartition(".")[0] in patched:
            notes.append(f"new pin {name} of a patched child, covered by that child's own proof")
        else:
            raise ProofError(f"new {direction} {name} of the patched unit has no counterpart")
    resets = sorted(name for name in inputs if RESET_PORT.search(name) and inputs[name] == 1)
    clocks = sorted(name for name in inputs if CLOCK_PORT.search(name) and inputs[name] == 1)
    outputs = sorted(name for name, (direction, _) in gold_own.items() if direction == "output")
    ports = [f"  input wire [{width - 1}:0] {escaped(name)}" for name, width in sorted(inputs.items())
             if name not in HELD]
    body = []
    labels = []
    compares = []

    # assert the resets and hold the clocks low in the first step
    body.append("  reg started = 1'b0;")
    body.append("  always @($global_clock) started <= 1'b1;")
    driven = {name: f"{inputs[name]}'d{HELD[name]}" for name in inputs if name in HELD}
    for name in resets + clocks:
        driven[name] = f"first_{name}"
        body.append(f"  wire first_{name} = {escaped(name)} & started;")

    # both units, each macro pin on a wire of its own
    for side, side_ports in (("gold", gold_ports), ("gate", gate_ports)):
        connections = []
        for name, (direction, width) in sorted(side_ports.items()):
            if supply_pin(name, direction):
                continue
            wire = escaped(f"{side}.{name}")
            if direction == "output" or name.rpartition(".")[2] in MACRO_PINS and "." in name:
                body.append(f"  wire [{width - 1}:0] {wire};")
                connections.append(f"    .{escaped(name)}({wire})")
            else:
                connections.append(f"    .{escaped(name)}({driven.get(name, escaped(name))})")
        body += [f"  {side} u_{side} (", ",\n".join(connections), "  );"]

    for name in outputs:
        labels.append(f"output {name}")
        compares.append(f"{escaped('gold.' + name)} != {escaped('gate.' + name)}")

    # one shared model for each macro, clocked by the revision 1.1 side
    for index, macro in enumerate(sorted(gold_macros)):
        pins = gold_macros[macro]
        if gate_macros[macro] != pins:
            raise ProofError(f"macro {macro} changed its pins")
        width = pins["A_DOUT"][1]
        ports.append(f"  input wire [{width - 1}:0] read_data_{index}")
        # A cycle model holds a macro's clock enable on its clock pin, and the
        # access is that of the step. Otherwise it is the access before the edge.
        for side in ("gold", "gate"):
            prefix = f"{side}_m{index}"
            for field, bist, plain in (("clk", "A_BIST_CLK", "A_CLK"), ("men", "A_BIST_MEN", "A_MEN"),
                                       ("wen", "A_BIST_WEN", "A_WEN"), ("ren", "A_BIST_REN", "A_REN"),
                                       ("addr", "A_BIST_ADDR", "A_ADDR"), ("din", "A_BIST_DIN", "A_DIN"),
                                       ("bm", "A_BIST_BM", "A_BM")):
                size = pins[plain][1]
                select = escaped(f"{side}.{macro}.A_BIST_EN")
                body.append(f"  wire [{size - 1}:0] {prefix}_{field} = {select} ? {escaped(f'{side}.{macro}.{bist}')}"
                            f" : {escaped(f'{side}.{macro}.{plain}')};")
                if cycle:
                    body.append(f"  wire [{size - 1}:0] {prefix}_{field}_before = {prefix}_{field};")
                else:
                    body.append(f"  reg [{size - 1}:0] {prefix}_{field}_before = 0;")
                    body.append(f"  always @($global_clock) {prefix}_{field}_before <= {prefix}_{field};")
            edge = f"{prefix}_clk" if cycle else f"{prefix}_clk & !{prefix}_clk_before"
            body.append(f"  wire {prefix}_access = {edge} & {prefix}_men_before & "
                        f"({prefix}_wen_before | {prefix}_ren_before);")
        gold_m = f"gold_m{index}"
        gate_m = f"gate_m{index}"
        labels.append(f"access of macro {macro}")
        compares.append(
            f"({gold_m}_access != {gate_m}_access) || ({gold_m}_access && ("
            f"{gold_m}_wen_before != {gate_m}_wen_before || {gold_m}_ren_before != {gate_m}_ren_before || "
            f"{gold_m}_addr_before != {gate_m}_addr_before || ({gold_m}_wen_before && ("
            f"{gold_m}_bm_before != {gate_m}_bm_before || "
            f"({gold_m}_din_before & {gold_m}_bm_before) != ({gate_m}_din_before & {gate_m}_bm_before)))))")
        body.append(f"  reg [{width - 1}:0] read_{index} = 0;")
        if cycle:
            body.append(f"  always @($global_clock) if ({gold_m}_clk && {gold_m}_men && {gold_m}_ren) "
                        f"read_{index} <= read_data_{index};")
        else:
            body.append(f"  always @(posedge {gold_m}_clk) if ({gold_m}_men && {gold_m}_ren) read_{index} <= "
                        f"read_data_{index};")
        body.append(f"  assign {escaped(f'gold.{macro}.A_DOUT')} = read_{index};")
        body.append(f"  assign {escaped(f'gate.{macro}.A_DOUT')} = read_{index};")

    for index, compare in enumerate(compares):
        ports.append(f"  output wire bad_{index:04d}")
        body.append(f"  assign bad_{index:04d} = started && ({compare});")
    with open(path, "w") as handle:
        handle.write("\n".join(["module lp_miter (", ",\n".join(ports), ");"] + body + ["endmodule"]) + "\n")
    return labels, resets, clocks, notes


def read_counterexample(text, outputs, labels, result):
    asserted = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", text)
    if not asserted:
        return False
    name = outputs.get(int(asserted.group(1)), "")
    index = int(name.split("_")[-1]) if name.startswith("bad_") else -1
    result["failing"] = [labels[index] if 0 <= index < len(labels) else name]
    result["frame"] = int(asserted.group(2))
    return True


def miter_proof(unit, old_src, new_src, changed, patched, work, cycles, timeout, search=True):
    os.makedirs(work, exist_ok=True)
    gold_ports = side_miter_netlist(unit, old_src, "gold", changed, work, timeout, True)
    gate_ports = side_miter_netlist(unit, new_src, "gate", changed, work, timeout, True) if gold_ports else None
    cycle = gold_ports is not None and gate_ports is not None
    if not cycle:
        gold_ports = side_miter_netlist(unit, old_src, "gold", changed, work, timeout, False)
        gate_ports = side_miter_netlist(unit, new_src, "gate", changed, work, timeout, False)
    labels, resets, clocks, notes = write_miter(os.path.join(work, "miter.v"), gold_ports, gate_ports, patched,
                                                cycle)

    # both sides start from zero, with the resets asserted in the first step
    stepping = "formalff -clk2ff" if cycle else "clk2fflogic"
    script = ["read_rtlil gold.il", "read_rtlil gate.il", "read_verilog -formal miter.v", "hierarchy -top lp_miter",
              "proc", "flatten", "opt_clean", stepping, "setundef -undriven -zero", "setundef -zero", "opt -fast",
              "techmap", "opt -fast", "dffunmap", "zinit -all", "aigmap", "opt_clean",
              "write_aiger -zinit -map miter.map miter.aig"]
    yosys(script, work, "miter", timeout)
    outputs = {}
    for line in open(os.path.join(work, "miter.map")):
        fields = line.split()
        if fields and fields[0] == "output":
            outputs[int(fields[1])] = fields[3]
    steps = cycles + 1 if cycle else 2 * cycles + 1
    result = {"steps": steps, "cycles": cycles, "resets": resets, "clocks": clocks, "notes": notes, "failing": [],
              "frame": None, "model": "one step a cycle" if cycle else "two steps a cycle"}

    # induction with latch correspondence, which also searches for a difference
    started = time.time()
    code = run([ABC, "-c", f"read_aiger miter.aig; strash; print_stats; dprove -T {timeout}"],
               os.path.join(work, "prove.log"), timeout + 60, work)
    text = open(os.path.join(work, "prove.log")).read()
    if code is None:
        result["unbounded"] = "time-out"
    elif "Networks are equivalent" in text or re.search(r"no latches\. Running CEC\.\s+UNSATISFIABLE", text):
        result["unbounded"] = "proved"
    elif read_counterexample(text, outputs, labels, result):
        result["unbounded"] = "failed"
    else:
        result["unbounded"] = "undecided"
    result["unbounded_seconds"] = time.time() - started
    if result["unbounded"] in ("proved", "failed"):
        result["bounded"] = "covered" if result["unbounded"] == "proved" else "failed"
        result["bounded_seconds"] = 0.0
        return result
    if not search:
        result["bounded"] = "skipped"
        result["bounded_seconds"] = 0.0
        return result

    # otherwise a bounded search to the unit's depth, after merging equal registers
    started = time.time()
    code = run([ABC, "-c", f"read_aiger miter.aig; strash; scorr; print_stats; bmc3 -F {steps} -T {timeout} -v"],
               os.path.join(work, "bmc.log"), timeout + 60, work)
    text = open(os.path.join(work, "bmc.log")).read()
    reached = re.findall(r"No output asserted in (\d+) frames", text)
    if code is None:
        result["bounded"] = "time-out"
    elif read_counterexample(text, outputs, labels, result):
        result["bounded"] = "failed"
    elif code == 0 and reached and int(reached[-1]) >= steps:
        result["bounded"] = "passed"
    elif code == 0 and re.search(r"lat =\s+0\s+and =\s+0\s", text) and "combinational" in text:
        result["bounded"] = "passed"
    elif reached:
        result["bounded"] = "time-out"
        result["frame"] = int(reached[-1])
    else:
        result["bounded"] = "error"
    result["bounded_seconds"] = time.time() - started
    return result


def judge(row):
    """A difference fails; a proof, or a bounded search to the full depth,
    passes; anything that did not finish fails."""
    if "error" in row:
        return "FAIL", row["error"]
    step = row["step"]
    miter = row["miter"]
    if miter["unbounded"] == "failed" or miter["bounded"] == "failed":
        frame = miter["frame"]
        cycle = frame if miter["model"] == "one step a cycle" else frame // 2
        return "FAIL", f"{', '.join(miter['failing'])} differs in cycle {cycle} after reset"
    if step["verdict"] == "proved" or miter["unbounded"] == "proved":
        return "PASS", "equal for every depth"
    if miter["bounded"] == "passed":
        return "PASS", f"equal for {row['depth']} cycles"
    reached = f" after {miter['frame']} steps" if miter.get("frame") else ""
    return "FAIL", f"bounded search {miter['bounded']}{reached}"


def prove_unit(unit, old_src, new_src, changed, out, time_limit):
    started = time.time()
    row = {"unit": unit, "file": changed[unit], "depth": DEPTH.get(unit)}
    work = os.path.join(out, unit)
    shutil.rmtree(work, ignore_errors=True)
    try:
        if row["depth"] is None:
            raise ProofError(f"no depth is set for {unit}")
        row["step"] = step_proof(unit, old_src, new_src, changed, os.path.join(work, "step"), time_limit)

        # A unit that the step check proved gets the miter's induction for a
        # short time only, as a second opinion that a difference would still fail.
        proved = row["step"]["verdict"] == "proved"
        row["miter"] = miter_proof(unit, old_src, new_src, changed, set(row["step"]["patched_children"]),
                                   os.path.join(work, "miter"), row["depth"],
                                   min(time_limit, SECOND_OPINION_S) if proved else time_limit, search=not proved)
    except ProofError as error:
        row["error"] = str(error)
    except (OSError, ValueError, KeyError) as error:
        row["error"] = f"{type(error).__name__}: {error}"
    row["seconds"] = time.time() - started
    row["verdict"], row["reason"] = judge(row)
    return row


def describe(row):
    parts = []
    step = row.get("step")
    miter = row.get("miter")
    if step:
        text = f"step check {step['verdict']} with {step['paired']} registers paired"
        if step["failing"]:
            text += f", next value differs for {', '.join(step['failing'][:4])}"
        if step["gate_only"]:
            text += f", new registers {', '.join(step['gate_only'][:4])}"
        parts.append(text)
    if miter:
        text = f"miter ({miter['model']}) induction {miter['unbounded']} in {miter['unbounded_seconds']:.0f} s"
        if miter["bounded"] not in ("covered", "skipped"):
            text += f", bounded search {miter['bounded']} for {miter['cycles']} cycles"
        parts.append(text)
    notes = (step or {}).get("notes", []) + (miter or {}).get("notes", [])
    if notes:
        parts.append("; ".join(sorted(set(notes))))
    return "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Prove each patched unit equal to its revision 1.1 unit")
    parser.add_argument("old_src", help="source tree of revision 1.1, holding rtl/")
    parser.add_argument("new_src", help="patched source tree, holding rtl/")
    parser.add_argument("--out", default="build/lp_equiv/proofs", help="work folder")
    parser.add_argument("--unit", action="append", help="prove only this unit (repeatable)")
    parser.add_argument("--time-limit", type=int, default=600, help="seconds for each solver run")
    parser.add_argument("--jobs", type=int, default=4, help="units proved side by side")
    args = parser.parse_args()

    def stop(message):
        print(f"unit proofs: {message}")
        print("0 passed, 1 failed")
        return 1

    for tool in (YOSYS, ABC):
        if shutil.which(tool) is None:
            return stop(f"{tool} is not on the path")
    try:
        changed = changed_units(args.old_src, args.new_src)
    except ProofError as error:
        return stop(str(error))
    units = sorted(args.unit or changed)
    missing = sorted(set(units) - set(changed))
    if missing:
        return stop(f"not a patched unit: {', '.join(missing)}")
    if not units:
        return stop("the two trees hold the same RTL, so there is nothing to prove")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    log(f"{len(units)} patched units: {', '.join(units)}")

    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(prove_unit, unit, args.old_src, args.new_src, changed, out, args.time_limit)
                   for unit in units]
        for future in concurrent.futures.as_completed(futures):
            row = future.result()
            rows.append(row)
            log(f"{row['unit']}: {row['verdict']} in {row['seconds']:.0f} s, {row['reason']}")
            detail = describe(row)
            if detail:
                log(f"  {detail}")

    # summary table
    rows.sort(key=lambda row: row["unit"])
    with open(os.path.join(out, "summary.json"), "w") as handle:
        json.dump(rows, handle, indent=1, default=str)
    lines = [f"{'unit':<16} {'depth':>5} {'paired':>6}  {'step':<9} {'induction':<10} {'bounded':<9} {'verdict':<7} "
             f"{'time':>6}"]
    for row in rows:
        step = row.get("step", {})
        miter = row.get("miter", {})
        lines.append(f"{row['unit']:<16} {row['depth'] or '-':>5} {step.get('paired', '-'):>6}  "
                     f"{step.get('verdict', '-'):<9} {miter.get('unbounded', '-'):<10} {miter.get('bounded', '-'):<9} "
                     f"{row['verdict']:<7} {row['seconds']:>5.0f}s")
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    passed = sum(row["verdict"] == "PASS" for row in rows)
    print(f"{passed} passed, {len(rows) - passed} failed")
    return 0 if passed == len(rows) else 1


if __name__ == "__main__":
    sys.exit(main())
