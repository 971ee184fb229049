# GDS of the finished chip

import argparse
import multiprocessing
import os
import re
import subprocess
import sys
import time

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2")
SRAM = os.path.join(KIT, "libs.ref", "sg13g2_sram")
SRAM_MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

LEF_FILES = [
    os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_io.lef"),
    os.path.join(PLATFORM, "lef", "bondpad_70x70.lef"),
] + [os.path.join(SRAM, "lef", name + ".lef") for name in SRAM_MACROS]

GDS_FILES = [
    os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(KIT, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(PLATFORM, "gds", "bondpad_70x70.gds"),
] + [os.path.join(SRAM, "gds", name + ".gds") for name in SRAM_MACROS]

# The SRAM layouts hold empty placeholder cells of their bit kit
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# GDS layers: drawing, pin, filler, no-fill and slit datatypes
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD, NWELL, NBULAY, PWELL_BLOCK = 1, 5, 6, 7, 14, 31, 32, 46
TRANS, SALBLOCK, EDGESEAL, NO_METAL_FILL = 26, 28, 39, 160
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}

# Fill shapes and their keep-outs, in um, from the kit's fill rules. A
# GatPoly bar crosses each Activ square with 0.8 um to spare on both ends,
# as the kit's own fill does, since neither layer reaches its density alone.
DEVICE_FILL = {"size": (5.0, 3.4), "step": (5.8, 5.0),
               "boxes": [(ACTIV, (0.8, 0.0, 4.2, 3.4)), (GATPOLY, (0.0, 1.0, 5.0, 2.4))]}
DEVICE_KEEPOUT = 1.1
# Large boxes go first, and small ones between the wires of a tile that is
# still below the aim. Tiles of the pad ring and the margin take large boxes
# only, so that no 800 um window passes the upper limit of 75%.
LARGE_BOX = {"size": (3.0, 3.0), "step": (4.2, 4.2)}
SMALL_BOX = {"size": (1.0, 1.0), "step": (1.5, 1.5)}
METAL_FILL = [LARGE_BOX, SMALL_BOX]
METAL_AIM = 0.45
METAL_KEEPOUT = 0.43
TOP_METAL_FILL = {"size": (5.0, 10.0), "step": (8.05, 13.05)}
TOP_METAL_KEEPOUT = 3.05
SEAL_MARGIN = 10.0
# Fill runs in square tiles on several processes; boxes stay half their
# spacing inside each tile, so that neighbouring tiles keep the spacing too
TILE = 200.0
HALO = 5.0


def set_fill_options(poly_bar, metal_aim, small_step):
    """Set the GatPoly bar of the device fill, centred on its Activ square, the metal aim and the small boxes' pitch"""
    global METAL_AIM
    activ_height = DEVICE_FILL["size"][1]
    if not 0.7 <= poly_bar <= activ_height - 0.4:
        sys.exit(f"--poly-bar {poly_bar} is outside 0.7 to {activ_height - 0.4:.1f} um")
    if not 0.2 <= metal_aim <= 0.6:
        sys.exit(f"--metal-aim {metal_aim} is outside 0.2 to 0.6")
    low = (activ_height - poly_bar) / 2.0
    DEVICE_FILL["boxes"] = [(ACTIV, (0.8, 0.0, 4.2, activ_height)), (GATPOLY, (0.0, low, 5.0, low + poly_bar))]
    if not 1.42 <= small_step <= 3.0:
        sys.exit(f"--small-step {small_step} is outside 1.42 to 3.0 um")
    METAL_AIM = metal_aim
    SMALL_BOX["step"] = (small_step, small_step)
    log(f"device fill: GatPoly bar {poly_bar} um high; metal fill aim {metal_aim:.2f} of each tile, "
        f"small boxes at {small_step} um")


def log(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def die_size(def_file):
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x0, y0, x1, y1 = map(int, match.groups())
            match = re.match(r"\s*UNITS DISTANCE MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    return (x1 - x0) / units, (y1 - y0) / units


# Draw the kit's seal ring for the die into a file of its own
def make_seal_ring(width, height, path):
    script = os.path.join(KIT, "libs.tech", "klayout", "tech", "scripts", "sealring.py")
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(KIT, "libs.tech", "klayout"))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script,
               "-rd", f"width={width}", "-rd", f"height={height}", "-rd", f"output={path}"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(path):
        sys.exit(f"seal ring script failed:\n{result.stdout}\n{result.stderr}")


# Read the DEF with every LEF named by absolute path, so that the vias and
# macros do not depend on the folder the DEF lies in
def read_def(def_file):
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    options.lefdef_config.lef_files = LEF_FILES
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


# Replace the cells' abstracts with their layouts and keep the top's tree only
def merge_cells(layout, top_name):
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"no cell {top_name} in the DEF")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in GDS_FILES:
        log(f"reading {path}")
        layout.read(path)
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(layout.cell(top_name))
    empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name)]
    if empty:
        sys.exit(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
    return merged, merged_top


def shapes(layout, top, layer, datatypes=(DRAWING,)):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def um(layout, value):
    return int(round(value / layout.dbu))


def fill_cell(layout, name, layer, pattern):
    cell = layout.create_cell(name)
    for box_layer, box in pattern.get("boxes", [(layer, (0.0, 0.0) + pattern["size"])]):
        cell.shapes(layout.layer(box_layer, FILLER)).insert(db.Box(*(um(layout, value) for value in box)))
    return cell


# Fill one kind of box into a region and return the arrays of boxes and
# what is left of the region clear of them by their own spacing. Boxes keep
# half their spacing from the tile's edges, and so from the next tile's boxes.
# Each piece of the region takes the pattern's offset that fits the most
# boxes, counted in steps of the 5 nm grid, in a layout of that unit.
GRID = 0.005
GRID_LAYOUT = db.Layout()


def fill_into(layout, region, tile, pattern):
    grid = um(layout, GRID)
    width, height = (um(layout, value) for value in pattern["size"])
    step_x, step_y = (um(layout, value) for value in pattern["step"])
    gap_x, gap_y = step_x - width, step_y - height
    inner = region & db.Region(tile.enlarged(-((gap_x + 1) // 2), -((gap_y + 1) // 2)))
    inner = inner.sized(-grid).transformed(db.ICplxTrans(1.0 / grid, 0, False, 0, 0))
    box_cell = GRID_LAYOUT.create_cell("BOX")
    box_layer = GRID_LAYOUT.layer(1, 0)
    box = db.Box(0, 0, width // grid, height // grid)
    box_cell.shapes(box_layer).insert(box)
    scratch = GRID_LAYOUT.create_cell("SCRATCH")
    scratch.fill_region(inner, box_cell.cell_index(), box, db.Vector(step_x // grid, 0),
                        db.Vector(0, step_y // grid), None, None, db.Vector(0, 0), None)
    arrays = []
    for instance in scratch.each_inst():
        array = instance.cell_inst
        arrays.append((array.trans.disp.x * grid, array.trans.disp.y * grid, array.a.x * grid, array.a.y * grid,
                       array.b.x * grid, array.b.y * grid, array.na, array.nb))
    placed = db.Region(scratch.begin_shapes_rec(box_layer)).transformed(db.ICplxTrans(float(grid), 0, False, 0, 0))
    GRID_LAYOUT.delete_cell(scratch.cell_index())
    GRID_LAYOUT.delete_cell(box_cell.cell_index())
    arrays, placed = drop_close_boxes(arrays, placed, min(gap_x, gap_y))
    return arrays, placed, region - placed.sized(max(gap_x, gap_y))


# Each piece of a region takes its own offset, so two pieces that come closer
# than the pattern's spacing can hold boxes closer than that, against the
# kit's filler spacing rules (M1Fil.b to M5Fil.b, 0.42 um; TM1Fil.b and
# TM2Fil.b, 3.0 um). Of each such pair, the box that holds the check's second
# edge is dropped, and an array that held one is written box by box without it.
def drop_close_boxes(arrays, placed, space):
    pairs = placed.space_check(space)
    if pairs.is_empty():
        return arrays, placed
    close = placed.interacting(pairs.second_edges())
    corners = {(box.left, box.bottom) for box in (polygon.bbox() for polygon in close.each())}
    kept = []
    for x, y, ax, ay, bx, by, na, nb in arrays:
        # a single instance counts 0 by 0
        spots = [(x + i * ax + j * bx, y + i * ay + j * by) for i in range(max(na, 1)) for j in range(max(nb, 1))]
        if corners.isdisjoint(spots):
            kept.append((x, y, ax, ay, bx, by, na, nb))
            continue
        kept += [(sx, sy, ax, ay, bx, by, 1, 1) for sx, sy in spots if (sx, sy) not in corners]
    return kept, placed - close


# The fill kinds: name, layer of the keep-outs' metal, patterns
# Strips of metal fill for the long gaps between vertical Metal2 wires, laid
# after the large boxes where --metal2-strips asks for them
METAL2_STRIP = {"size": (1.0, 4.0), "step": (1.45, 4.45)}
FILL_OPTIONS = {"metal2_strips": False, "small_passes": 1}


def fill_plan():
    plan = [("DEVICE", None, [DEVICE_FILL])]
    for name, layer in METALS.items():
        patterns = METAL_FILL
        if name == "Metal2" and FILL_OPTIONS["metal2_strips"]:
            patterns = [LARGE_BOX, METAL2_STRIP, SMALL_BOX]
        patterns = patterns + [SMALL_BOX] * (FILL_OPTIONS["small_passes"] - 1)
        plan.append((name.upper(), layer, patterns))
    plan += [(name.upper(), layer, [TOP_METAL_FILL]) for name, layer in TOP_METALS.items()]
    return plan


STATE = {}


# Work out the fill of one tile, as arrays of fill cells relative to the top
def fill_tile(tile):
    layout, top, seal_inside = STATE["layout"], STATE["top"], STATE["seal_inside"]
    halo = tile.enlarged(um(layout, HALO), um(layout, HALO))

    def shapes_near(layer, datatypes=(DRAWING,)):
        region = db.Region()
        for datatype in datatypes:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec_overlapping(index, halo))
        return region

    def sized(region, value):
        return region.sized(um(layout, value))

    area = seal_inside & db.Region(tile)
    if area.is_empty():
        return []
    trans = shapes_near(TRANS)
    result = []
    for name, layer, patterns in fill_plan():
        if layer is None:
            # Keep device fill out of every cell: stdcells, fillers, macros and pads
            outlines = db.Region()
            for instance in top.each_overlapping_inst(halo):
                if instance.cell.name.startswith(("VIA_", "FILL_")) or instance.cell.name == STATE["seal_name"]:
                    continue
                outlines.insert(instance.bbox())
            device = (shapes_near(ACTIV, (DRAWING, PIN, 20)) + shapes_near(GATPOLY, (DRAWING, PIN)) + shapes_near(CONT)
                      + shapes_near(PSD) + shapes_near(NSD_BLOCK, (21,)) + shapes_near(SALBLOCK) + trans
                      + shapes_near(NWELL) + shapes_near(NBULAY))
            keepout = (sized(outlines + device, DEVICE_KEEPOUT) + sized(shapes_near(PWELL_BLOCK, (21,)), 1.5)
                       + shapes_near(ACTIV, (NOFILL,)) + shapes_near(GATPOLY, (NOFILL,)))
        elif layer in TOP_METALS.values():
            keepout = (sized(shapes_near(layer, (DRAWING, PIN)), TOP_METAL_KEEPOUT) + sized(trans, 4.9)
                       + shapes_near(NO_METAL_FILL) + shapes_near(layer, (NOFILL, SLIT)))
        else:
            keepout = (sized(shapes_near(layer, (DRAWING, PIN)), METAL_KEEPOUT) + sized(trans, 1.0)
                       + shapes_near(NO_METAL_FILL) + shapes_near(layer, (NOFILL, SLIT)))
        region = area - keepout
        covered = None
        if layer in METALS.values():
            covered = (shapes_near(layer, (DRAWING, PIN)) & area).area()
        for number, pattern in enumerate(patterns):
            if region.is_empty() or (covered is not None and covered >= METAL_AIM * area.area()):
                break
            arrays, placed, region = fill_into(layout, region, tile, pattern)
            if covered is not None:
                covered += placed.area()
            result += [(name, number) + array for array in arrays]
    return result


def add_fill(layout, top, seal_inside, seal_name, threads):
    cells = {}
    for name, layer, patterns in fill_plan():
        for number, pattern in enumerate(patterns):
            cells[(name, number)] = fill_cell(layout, f"FILL_{name}_{number}", layer or ACTIV, pattern)
    STATE.update(layout=layout, top=top, seal_inside=seal_inside, seal_name=seal_name, cells=cells)

    box = seal_inside.bbox()
    step = um(layout, TILE)
    tiles = [db.Box(x, y, min(x + step, box.right), min(y + step, box.top))
             for x in range(box.left, box.right, step) for y in range(box.bottom, box.top, step)]
    log(f"filling {len(tiles)} tiles of {TILE} um on {threads} processes")
    counts = {key: 0 for key in cells}
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        for done, arrays in enumerate(pool.imap_unordered(fill_tile, tiles), 1):
            for name, number, x, y, ax, ay, bx, by, na, nb in arrays:
                cell = cells[(name, number)]
                top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(x, y)),
                                            db.Vector(ax, ay), db.Vector(bx, by), na, nb))
                counts[(name, number)] += max(na, 1) * max(nb, 1)
            if done % 50 == 0 or done == len(tiles):
                log(f"{done} of {len(tiles)} tiles filled")
    for (name, number), count in counts.items():
        log(f"FILL_{name}_{number}: {count} boxes")
        if count == 0:
            layout.delete_cell(cells[(name, number)].cell_index())


def main():
    parser = argparse.ArgumentParser(description="stream the finished design to GDS with seal ring and fill")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="vidin_bpm")
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-fill", action="store_true")
    parser.add_argument("--threads", type=int, default=8)
    # The compact die of release 1.4 has fewer filler cells, whose GatPoly
    # carried 1.0 over the kit's global GatPoly density, and more macro area
    # in some 800 um windows: it asks for taller GatPoly bars across the Activ
    # fill and a higher metal aim in each tile.
    parser.add_argument("--poly-bar", type=float, default=1.4,
                        help="height in um of the GatPoly bar across each Activ fill square (1.4, at most 3.0)")
    parser.add_argument("--metal-aim", type=float, default=METAL_AIM,
                        help="share of each tile that the metal fill tops Metal1 to Metal5 up to (0.45)")
    parser.add_argument("--small-step", type=float, default=SMALL_BOX["step"][0],
                        help="pitch in um of the small 1 um metal fill boxes between wires (1.5, at least 1.42)")
    parser.add_argument("--metal2-strips", action="store_true",
                        help="fill long gaps between Metal2 wires with 1 x 4 um strips before the small boxes")
    parser.add_argument("--small-passes", type=int, default=1, choices=(1, 2),
                        help="passes of the small metal fill boxes, each at its own best offset in what is left")
    args = parser.parse_args()
    set_fill_options(args.poly_bar, args.metal_aim, args.small_step)
    FILL_OPTIONS["metal2_strips"] = args.metal2_strips
    FILL_OPTIONS["small_passes"] = args.small_passes

    width, height = die_size(args.def_file)
    seal_file = os.path.splitext(args.out)[0] + "_sealring.gds"
    log(f"seal ring for a die of {width} x {height} um")
    make_seal_ring(width, height, seal_file)

    log(f"reading {args.def_file}")
    layout = read_def(args.def_file)
    layout, top = merge_cells(layout, args.top)

    # Add the seal ring to the top cell
    seal = db.Layout()
    seal.read(seal_file)
    seal_cell = layout.create_cell(seal.top_cell().name)
    seal_cell.copy_tree(seal.top_cell())
    top.insert(db.CellInstArray(seal_cell.cell_index(), db.Trans()))
    edge = shapes(layout, top, EDGESEAL)
    if edge.is_empty():
        sys.exit("the seal ring has no EdgeSeal shapes")
    seal_inside = edge.holes().sized(-um(layout, SEAL_MARGIN))
    log(f"seal ring inner edge at {seal_inside.bbox().p1 * layout.dbu} to {seal_inside.bbox().p2 * layout.dbu}")

    if not args.no_fill:
        add_fill(layout, top, seal_inside, seal_cell.name, args.threads)

    log(f"writing {args.out}")
    layout.write(args.out)


if __name__ == "__main__":
    main()
