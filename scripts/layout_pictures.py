"""Pictures of a routed layout: units, routing usage, clock trees and the power grid"""

import argparse
import math
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

UNIT_GROUPS = [
    ("capture and FIFO", ("u_adc_capture", "u_adc_fifo"), 0xE6194B),
    ("mixer and NCO", ("u_mixer",), 0xF58231),
    ("CIC", ("u_cic",), 0xFFD23F),
    ("FIR", ("u_fir",), 0x3CB44B),
    ("position", ("u_position",), 0x42D4F4),
    ("tune", ("u_tune",), 0x4363D8),
    ("buffers", ("u_buffers",), 0x911EB4),
    ("BIST", ("u_mbist",), 0xF032E6),
    ("downstream link", ("u_dn_link",), 0x9A6324),
    ("upstream link", ("u_up_link",), 0x000075),
    ("registers", ("u_regs",), 0x808000),
    ("turn tracker, resets, scan", ("u_turn_tracker", "u_scan_port", "scan"), 0xA9A9A9),
    ("spare cells", ("spare",), 0x00A0A0),
    ("clock trees", ("clock",), 0x000000),
]
CLOCKS = [("core_clk", 0x1F5FD0, 0xB8CCF0), ("adc_clk", 0xD02020, 0xF2B8B8), ("dn_clk", 0x108A30, 0xB4E2C0)]
CLOCK_GATES = ("sg13g2_lgcp_1", "sg13g2_slgcp_1")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|Filler|Corner)|^bondpad")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_")
UNIT_PREFIX = re.compile(r"^u_core\.(u_[A-Za-z0-9_]+)\.")
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# share of a tile's tracks in use: upper bounds of the colour steps
USAGE_STEPS = [(0.1, 0xFFFFFF), (0.3, 0xFFF3B0), (0.5, 0xFFD060), (0.7, 0xFF9030), (0.9, 0xE03020), (9.9, 0x700010)]
TILE_UM = 25.0
# cell sets whose place the summary also gives
DETAILS = [
    ("ADC data capture flip-flops", re.compile(r"^u_core\.u_adc_capture\..*_(rise|fall)\[")),
    ("upstream word register", re.compile(r"^u_core\.u_up_link\.up_word\[")),
    ("upstream clock divider", re.compile(r"^u_core\.u_up_link\.up_clk")),
    ("FIR partial sums", re.compile(r"^u_core\.u_fir\.partial\[")),
]


def log(message):
    print(f"pictures: {message}", flush=True)


def read_lefs(paths):
    """Return masters {name: (class, width, height, {pin: direction})} and layers {name: (direction, pitch)}"""
    masters = {}
    layers = {}
    for path in paths:
        macro = None
        layer = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = words[1]
                    masters[macro] = ["", 0.0, 0.0, {}]
                elif key == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                    layers.setdefault(layer, ["", 0.0])
                elif key == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif key == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif macro is not None:
                    if key == "CLASS" and not masters[macro][0]:
                        masters[macro][0] = words[1]
                    elif key == "SIZE":
                        masters[macro][1] = float(words[1])
                        masters[macro][2] = float(words[3])
                    elif key == "PIN":
                        pin = words[1]
                    elif key == "DIRECTION" and pin is not None:
                        masters[macro][3][pin] = words[1]
                elif layer is not None:
                    if key == "DIRECTION":
                        layers[layer][0] = words[1]
                    elif key == "PITCH":
                        layers[layer][1] = float(words[1])
    return masters, layers


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"pictures: ERROR: no {name} section in the DEF")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Return die and core boxes, keep-outs, components {name: (master, x, y, orient)} and
    nets {name: (use, [(inst, pin)], [segments])}"""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]

    rows = [(float(x) / units, float(y) / units, int(count) * float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0 ;", text, re.M)]
    if not rows:
        sys.exit("pictures: ERROR: no rows in the DEF")
    core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows), max(x + length for x, _, length in rows), max(y for _, y, _ in rows))
    keepouts = [tuple(float(value) / units for value in box)
                for box in re.findall(r"- LAYER Metal5 RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)]

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                components[unescape(words[1])] = (words[2], float(words[index + 2]) / units,
                                                  float(words[index + 3]) / units, words[index + 5])
                break

    nets = {}
    for statement in section(text, "NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        pins = []
        segments = []
        use = "SIGNAL"
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        layer = None
        last = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = words[index + 1]
                last = None
                index += 2
            elif word == "USE":
                use = words[index + 1]
                index += 2
            elif word == "(" and layer is not None:
                end = words.index(")", index)
                x_text, y_text = words[index + 1], words[index + 2]
                x = last[0] if x_text == "*" else float(x_text) / units
                y = last[1] if y_text == "*" else float(y_text) / units
                if last is not None and (x, y) != last:
                    segments.append((layer, last[0], last[1], x, y))
                last = (x, y)
                index = end + 1
            elif word in ("RECT", "VIRTUAL"):
                index = words.index(")", index) + 1
                last = None
            elif word == "+" or word in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                index += 1 if word == "+" else 2
            else:
                # a via keeps the point but may change the layer, so no wire goes on from it
                last = None
                index += 1
        nets[name] = (use, pins, segments)
    return die, core, keepouts, components, nets


def placed_box(component, masters):
    master, x, y, orient = component
    width, height = masters[master][1], masters[master][2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def build_netlist(components, nets, masters):
    """Return the driver of each net and each instance's output and input nets"""
    driver = {}
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for name, (use, pins, segments) in nets.items():
        for inst, pin in pins:
            if inst == "PIN" or inst not in components:
                continue
            direction = masters[components[inst][0]][3].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[name] = (inst, pin)
                outputs[inst].append(name)
            else:
                inputs[inst].append((name, pin))
    return driver, outputs, inputs


def walk_clocks(components, nets, masters, outputs):
    """Follow each clock from its pad through buffers, inverters and clock gates"""
    trees = {}
    for clock, _, _ in CLOCKS:
        pad = f"u_pad_{clock}"
        if pad not in components:
            sys.exit(f"pictures: ERROR: no pad {pad}")
        tree_nets = []
        cells = []
        gates = []
        sinks = []
        queue = list(outputs[pad])
        while queue:
            net = queue.pop()
            tree_nets.append(net)
            for inst, pin in nets[net][1]:
                if inst == "PIN" or inst not in components:
                    continue
                master = components[inst][0]
                if masters[master][3].get(pin) == "OUTPUT":
                    continue
                if master in CLOCK_GATES and pin == "CLK":
                    gates.append(inst)
                    queue.extend(outputs[inst])
                elif TREE_CELL.match(master):
                    cells.append(inst)
                    queue.extend(outputs[inst])
                else:
                    sinks.append(inst)
        if not sinks:
            sys.exit(f"pictures: ERROR: {clock} reaches no register")
        trees[clock] = (tree_nets, cells, gates, sinks)
        log(f"{clock}: {len(cells)} tree buffers and inverters, {len(gates)} clock gates, {len(sinks)} sinks, {len(tree_nets)} nets")
    return trees


def assign_units(components, masters, nets, outputs, trees):
    """Name each cell's unit by its prefix. An unnamed cell takes the unit of
    the first named cell that it drives, as synthesis counts them."""
    unit_of = {}
    for clock, (tree_nets, cells, gates, sinks) in trees.items():
        for inst in cells + gates:
            unit_of[inst] = "clock"
    for name, component in components.items():
        if name in unit_of or PHYSICAL.match(component[0]):
            continue
        match = UNIT_PREFIX.match(name)
        if match:
            unit_of[name] = match.group(1)
        elif name.startswith("u_pad_"):
            unit_of[name] = "pads"
        elif name.startswith("scan_"):
            unit_of[name] = "scan"
        elif name.startswith("spare_"):
            unit_of[name] = "spare"
    open_cells = [name for name, component in components.items()
                  if name not in unit_of and not PHYSICAL.match(component[0])]
    while open_cells:
        still_open = []
        for name in open_cells:
            found = None
            for net in outputs[name]:
                for inst, _ in nets[net][1]:
                    if inst in unit_of and unit_of[inst] not in ("clock", "pads"):
                        found = unit_of[inst]
                        break
                if found:
                    break
            if found:
                unit_of[name] = found
            else:
                still_open.append(name)
        if len(still_open) == len(open_cells):
            for name in still_open:
                unit_of[name] = "scan"
            break
        open_cells = still_open
    return unit_of


class Canvas:
    """A generated layout with one layer per colour, drawn by KLayout"""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("pictures")
        self.styles = []
        self.text = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, hollow=False, width=1, pattern=0):
        index = len(self.styles) + 1
        self.styles.append((index, fill, fill if frame is None else frame, 1 if hollow else pattern, width))
        return self.layout.layer(index, 0)

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def label(self, layer, text, x, y, height, align="left"):
        region = self.text.text(text, self.layout.dbu, height)
        if align == "right":
            x -= region.bbox().width() * self.layout.dbu
        self.top.shapes(layer).insert(region.moved(db.Vector(round(x / self.layout.dbu), round(y / self.layout.dbu))))

    def save(self, path, window, width):
        x0, y0, x1, y1 = window
        height = round(width * (y1 - y0) / (x1 - x0))
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, fill, frame, pattern, line_width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{index}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.save_image_with_options(path, width, height, 0, 1, 0, db.DBox(x0, y0, x1, y1), False)
        log(f"wrote {path} ({width} x {height})")


def macro_name(inst):
    match = re.search(r"\.u_([a-z]+[0-9]*)\.u_macro$", inst)
    return match.group(1).upper() if match else inst


def draw_frame(canvas, die, keepouts, components, masters, dx=0.0, dy=0.0, names=True, text_height=28.0):
    """Die, pads, keep-out and macros, the frame of every picture"""
    outline = canvas.layer(0x000000, hollow=True)
    keepout = canvas.layer(0x909090, frame=0x606060, pattern=9)
    pads = canvas.layer(0xD8D8D8, frame=0xB0B0B0)
    macros = canvas.layer(0xFFFFFF, frame=0x000000, hollow=True, width=2)
    labels = canvas.layer(0x000000)
    canvas.box(outline, die[0] + dx, die[1] + dy, die[2] + dx, die[3] + dy)
    for x0, y0, x1, y1 in keepouts:
        canvas.box(keepout, x0 + dx, y0 + dy, x1 + dx, y1 + dy)
    for name, component in components.items():
        kind = masters[component[0]][0]
        if kind not in ("PAD", "BLOCK"):
            continue
        x0, y0, x1, y1 = placed_box(component, masters)
        if kind == "PAD":
            canvas.box(pads, x0 + dx, y0 + dy, x1 + dx, y1 + dy)
        else:
            canvas.box(macros, x0 + dx, y0 + dy, x1 + dx, y1 + dy)
            if names:
                canvas.label(labels, macro_name(name), x0 + dx + 8, y0 + dy + 8, text_height)
    return labels


def legend(canvas, entries, x, y, size, text_layer):
    """Colour squares with their names, from the top down"""
    for text, layer in entries:
        canvas.box(layer, x, y - size, x + size, y)
        canvas.label(text_layer, text, x + size * 1.5, y - size * 0.9, size * 0.8)
        y -= size * 1.6
    return y


def units_picture(path, die, keepouts, components, masters, unit_of, caption, width):
    canvas = Canvas()
    layers = {}
    for name, units, color in UNIT_GROUPS:
        layers[name] = canvas.layer(color)
    group_of = {unit: name for name, units, _ in UNIT_GROUPS for unit in units}
    group_of.update({unit: "turn tracker, resets, scan" for unit in ("u_core_rst", "u_dn_rst", "u_link_rst", "u_adc_rst", "u_dp_rst",
                                                                       "u_fifo_core_rst", "u_fifo_wr_rst", "u_fifo_rd_rst")})
    stats = defaultdict(lambda: [0, 0.0, [], []])
    details = defaultdict(lambda: [0, 0.0, [], []])
    for name, unit in unit_of.items():
        if unit == "pads":
            continue
        component = components[name]
        if masters[component[0]][0] == "BLOCK":
            continue
        group = group_of.get(unit, "turn tracker, resets, scan")
        x0, y0, x1, y1 = placed_box(component, masters)
        canvas.box(layers[group], x0, y0, x1, y1)
        keys = [stats[group], details[unit]]
        for title, pattern in DETAILS:
            if pattern.match(name):
                keys.append(details[title])
        for entry in keys:
            entry[0] += 1
            entry[1] += (x1 - x0) * (y1 - y0)
            entry[2].append((x0 + x1) / 2)
            entry[3].append((y0 + y1) / 2)
    labels = draw_frame(canvas, die, keepouts, components, masters, text_height=40.0)
    top = die[3] - 20
    canvas.label(labels, "Placement by unit", die[2] + 60, top - 50, 50)
    legend(canvas, [(name, layers[name]) for name, _, _ in UNIT_GROUPS if name in stats], die[2] + 60, top - 140, 52, labels)
    caption_lines(canvas, labels, caption + ["macros outlined, keep-out hatched"], die[2] + 60, die[1] + 200, 30)
    canvas.save(path, (die[0] - 30, die[1] - 30, die[2] + 850, die[3] + 30), width)

    lines = ["unit placement: cells, area um2, median position and the span of the middle 80% of the cells, in um"]
    rows = [(name, stats[name]) for name, _, _ in UNIT_GROUPS if name in stats]
    rows += [(name, details[name]) for name in sorted(details)]
    for name, (count, area, xs, ys) in rows:
        xs.sort()
        ys.sort()
        low, high = int(0.1 * (count - 1)), int(0.9 * (count - 1))
        lines.append(f"  {name:30s} {count:6d} {area:10.0f}  median ({xs[count // 2]:6.0f}, {ys[count // 2]:6.0f})"
                     f"  x {xs[low]:5.0f}..{xs[high]:<5.0f} y {ys[low]:5.0f}..{ys[high]:<5.0f}")
    return lines


def caption_lines(canvas, layer, lines, x, y, height):
    for line in lines:
        canvas.label(layer, line, x, y, height)
        y -= height * 1.6


def routing_picture(path, die, core, keepouts, components, masters, layers, nets, caption, width):
    columns = int(math.ceil((die[2] - die[0]) / TILE_UM))
    rows = int(math.ceil((die[3] - die[1]) / TILE_UM))
    used = {layer: [[0.0] * columns for _ in range(rows)] for layer in ROUTING_LAYERS}
    for name, (use, pins, segments) in nets.items():
        if use in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in segments:
            if layer not in used:
                continue
            grid = used[layer]
            if y0 == y1:
                row = min(rows - 1, int((y0 - die[1]) / TILE_UM))
                low, high = sorted((x0, x1))
                column = int((low - die[0]) / TILE_UM)
                while low < high and column < columns:
                    edge = min(high, die[0] + (column + 1) * TILE_UM)
                    grid[row][column] += edge - low
                    low = edge
                    column += 1
            elif x0 == x1:
                column = min(columns - 1, int((x0 - die[0]) / TILE_UM))
                low, high = sorted((y0, y1))
                row = int((low - die[1]) / TILE_UM)
                while low < high and row < rows:
                    edge = min(high, die[1] + (row + 1) * TILE_UM)
                    grid[row][column] += edge - low
                    low = edge
                    row += 1

    canvas = Canvas()
    step_layers = [canvas.layer(color, frame=color) for _, color in USAGE_STEPS]
    pitch = {layer: layers[layer][1] for layer in ROUTING_LAYERS}
    capacity = {layer: TILE_UM * TILE_UM / pitch[layer] for layer in ROUTING_LAYERS}
    gap = 250.0
    size = die[2] - die[0]
    panels = [(layer, [layer]) for layer in ROUTING_LAYERS] + [("Metal2 to Metal5", ROUTING_LAYERS[1:])]
    lines = [f"routing usage: signal and clock wires over the tracks of each {TILE_UM:.0f} um tile of the core"]

    def core_tile(column, row):
        x = die[0] + (column + 0.5) * TILE_UM
        y = die[1] + (row + 0.5) * TILE_UM
        return core[0] <= x <= core[2] and core[1] <= y <= core[3]

    text_layer = None
    for number, (title, members) in enumerate(panels):
        dx = (number % 3) * (size + gap)
        dy = -(number // 3) * (size + gap + 120)
        shares = []
        for row in range(rows):
            for column in range(columns):
                share = sum(used[layer][row][column] for layer in members) / sum(capacity[layer] for layer in members)
                shares.append(((column, row), share))
                if share <= 0.0:
                    continue
                step = next(index for index, (bound, _) in enumerate(USAGE_STEPS) if share <= bound)
                if step == 0:
                    continue
                x0 = die[0] + column * TILE_UM + dx
                y0 = die[1] + row * TILE_UM + dy
                canvas.box(step_layers[step], x0, y0, x0 + TILE_UM, y0 + TILE_UM)
        text_layer = draw_frame(canvas, die, keepouts, components, masters, dx, dy, names=False)
        canvas.label(text_layer, title, die[0] + dx, die[3] + dy + 50, 150)
        core_shares = sorted(share for (column, row), share in shares if core_tile(column, row))
        over = sum(1 for share in core_shares if share > 0.9)
        lines.append(f"  {title:18s} mean {sum(core_shares) / len(core_shares):5.1%}"
                     f"  95th percentile {core_shares[int(0.95 * (len(core_shares) - 1))]:5.1%}"
                     f"  largest {core_shares[-1]:6.1%}  tiles over 90% {over}")
    # Draw the colour steps in a row below the panels
    key_frame = canvas.layer(0x000000, hollow=True)
    bounds = [0.0] + [bound for bound, _ in USAGE_STEPS]
    x = die[0]
    y = die[1] - (size + gap + 120) - 250
    key = 150.0
    for index, (bound, _) in enumerate(USAGE_STEPS):
        text = f"{bounds[index]:.0%} to {bound:.0%}" if bound < 1.0 else f"over {bounds[index]:.0%}"
        canvas.box(step_layers[index], x, y - key, x + key, y)
        canvas.box(key_frame, x, y - key, x + key, y)
        canvas.label(text_layer, text, x + key * 1.4, y - key * 0.85, key * 0.7)
        x += 1450
    caption_lines(canvas, text_layer, [f"share of the tracks used by signal and clock wires in each {TILE_UM:.0f} um tile; "
                                       "supply wires and macro blockages are not taken off"] + caption,
                  die[0], y - key - 120, 110)
    canvas.save(path, (die[0] - 60, y - key - 140 - 180 * (len(caption) + 1), die[0] + 3 * size + 2 * gap + 60, die[3] + 260), width)
    return lines


def clocks_picture(path, die, keepouts, components, masters, nets, trees, caption, width):
    canvas = Canvas()
    sink_layers = {clock: canvas.layer(light) for clock, _, light in CLOCKS}
    wire_layers = {clock: canvas.layer(color) for clock, color, _ in CLOCKS}
    cell_layer = canvas.layer(0x000000)
    gate_layer = canvas.layer(0xFF00FF, frame=0x000000)
    lines = ["clock trees: routed wire length, tree cells, clock gates and sinks"]
    for clock, color, _ in CLOCKS:
        tree_nets, cells, gates, sinks = trees[clock]
        for inst in sinks:
            x0, y0, x1, y1 = placed_box(components[inst], masters)
            if masters[components[inst][0]][0] != "BLOCK":
                canvas.box(sink_layers[clock], x0 - 1.5, y0 - 1.5, x1 + 1.5, y1 + 1.5)
        length = 0.0
        for net in tree_nets:
            for layer, x0, y0, x1, y1 in nets[net][2]:
                canvas.box(wire_layers[clock], min(x0, x1) - 1.5, min(y0, y1) - 1.5, max(x0, x1) + 1.5, max(y0, y1) + 1.5)
                length += abs(x1 - x0) + abs(y1 - y0)
        for inst in cells:
            x0, y0, x1, y1 = placed_box(components[inst], masters)
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            canvas.box(cell_layer, cx - 5, cy - 5, cx + 5, cy + 5)
        for inst in gates:
            x0, y0, x1, y1 = placed_box(components[inst], masters)
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            canvas.box(gate_layer, cx - 14, cy - 14, cx + 14, cy + 14)
        lines.append(f"  {clock:9s} {length / 1000:7.1f} mm of wire, {len(cells)} buffers and inverters, "
                     f"{len(gates)} clock gates, {len(sinks)} sinks")
    labels = draw_frame(canvas, die, keepouts, components, masters, text_height=40.0)
    # Name the clock pads, inside the ring
    for clock in [name for name, _, _ in CLOCKS] + ["up_clk"]:
        x0, y0, x1, y1 = placed_box(components[f"u_pad_{clock}"], masters)
        if x1 < die[0] + 400:
            canvas.label(labels, clock, x1 + 15, (y0 + y1) / 2 - 18, 36)
        elif x0 > die[2] - 400:
            canvas.label(labels, clock, x0 - 15, (y0 + y1) / 2 - 18, 36, align="right")
        elif y1 < die[1] + 400:
            canvas.label(labels, clock, x0, y1 + 15, 36)
        else:
            canvas.label(labels, clock, x0, y0 - 51, 36)
    top = die[3] - 20
    canvas.label(labels, "Clock trees", die[2] + 60, top - 50, 50)
    entries = []
    for clock, _, _ in CLOCKS:
        entries.append((f"{clock} wires", wire_layers[clock]))
        entries.append((f"{clock} sinks", sink_layers[clock]))
    entries.append(("tree buffers, inverters", cell_layer))
    entries.append(("clock gates", gate_layer))
    legend(canvas, entries, die[2] + 60, top - 140, 52, labels)
    caption_lines(canvas, labels, caption + ["macros outlined, keep-out hatched", "up_clk is forwarded", "from a flip-flop, no tree"],
                  die[2] + 60, die[1] + 280, 30)
    canvas.save(path, (die[0] - 30, die[1] - 30, die[2] + 850, die[3] + 30), width)
    return lines


GRID_LAYERS = [("Metal5", 0x40A040), ("TopMetal1", 0x3060D0), ("TopMetal2", 0xD04040)]


def read_grid(path):
    """Return the supply wires of VDD and VSS: [(net, layer, x0, y0, x1, y1)] in um, widths drawn"""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    wires = []
    wire = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (\S+) (\S+) \) \( (\S+) (\S+) \)")
    for statement in section(text, "SPECIALNETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in ("VDD", "VSS"):
            continue
        for layer, width, x0, y0, x1, y1 in wire.findall(statement):
            half = float(width) / units / 2.0
            if half == 0.0:
                continue
            x0, y0 = float(x0) / units, float(y0) / units
            x1 = x0 if x1 == "*" else float(x1) / units
            y1 = y0 if y1 == "*" else float(y1) / units
            wires.append((words[1], layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    if not wires:
        sys.exit("pictures: ERROR: no VDD or VSS wires in the DEF's special nets")
    return wires


def grid_picture(path, def_file, die, keepouts, components, masters, caption, width):
    wires = read_grid(def_file)
    canvas = Canvas()
    layers = {name: canvas.layer(color, frame=color) for name, color in GRID_LAYERS}
    counts = defaultdict(lambda: [0, 0.0])
    for net, layer, x0, y0, x1, y1 in wires:
        if layer not in layers:
            continue
        canvas.box(layers[layer], x0, y0, x1, y1)
        counts[(layer, net)][0] += 1
        counts[(layer, net)][1] += max(x1 - x0, y1 - y0)
    labels = draw_frame(canvas, die, keepouts, components, masters, text_height=40.0)
    top = die[3] - 20
    canvas.label(labels, "Power grid", die[2] + 60, top - 50, 50)
    legend(canvas, [(name, layers[name]) for name, _ in GRID_LAYERS], die[2] + 60, top - 140, 52, labels)
    caption_lines(canvas, labels, caption + ["VDD and VSS wires from Metal5 up; macros outlined"], die[2] + 60, die[1] + 200, 30)
    canvas.save(path, (die[0] - 30, die[1] - 30, die[2] + 850, die[3] + 30), width)
    lines = ["power grid: VDD and VSS wires on Metal5 and the top metals, count and length in mm"]
    for (layer, net), (count, length) in sorted(counts.items()):
        lines.append(f"  {layer:10s} {net:4s} {count:6d} {length / 1000.0:8.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--caption", default="")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()
    caption = [line for line in args.caption.split("|") if line]

    log(f"reading {len(args.lef)} LEF files")
    masters, layers = read_lefs(args.lef)
    missing = [layer for layer in ROUTING_LAYERS if layers.get(layer, ("", 0.0))[1] <= 0.0]
    if missing:
        sys.exit(f"pictures: ERROR: no pitch for {', '.join(missing)} in the LEF files")
    log(f"reading {args.def_file}")
    die, core, keepouts, components, nets = read_def(args.def_file)
    unknown = sorted({component[0] for component in components.values() if component[0] not in masters})
    if unknown:
        sys.exit(f"pictures: ERROR: no LEF for {', '.join(unknown[:5])}")
    wired = sum(1 for net in nets.values() if net[2])
    log(f"{len(components)} instances, {len(nets)} nets, {wired} of them routed")
    if wired == 0:
        sys.exit("pictures: ERROR: the DEF has no routed wires")

    driver, outputs, inputs = build_netlist(components, nets, masters)
    trees = walk_clocks(components, nets, masters, outputs)
    unit_of = assign_units(components, masters, nets, outputs, trees)

    summary = [f"layout {args.def_file}"]
    summary += units_picture(f"{args.out}/units.png", die, keepouts, components, masters, unit_of, caption, args.width)
    lines = routing_picture(f"{args.out}/routing.png", die, core, keepouts, components, masters, layers, nets, caption, args.width)
    summary += lines
    summary += clocks_picture(f"{args.out}/clock_trees.png", die, keepouts, components, masters, nets, trees, caption, args.width)
    summary += grid_picture(f"{args.out}/grid.png", args.def_file, die, keepouts, components, masters, caption, args.width)
    with open(f"{args.out}/pictures.txt", "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
