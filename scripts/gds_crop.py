# Picture of a window of a GDS on the two top metals and their vias, without
# fill, for the documents (runs/kit_rules.rst: the pad straps before and
# after they were drawn in pieces).
#
# Usage: gds_crop.py GDS PNG X0 Y0 X1 Y1 [SIZE]

import sys

import klayout.db as db
import klayout.lay as lay

# layer, datatype, colour: TopMetal1 blue, TopMetal2 red, TopVia1 green,
# TopVia2 yellow
LAYERS = [(126, 0, 0x3070FF), (134, 0, 0xFF5050), (125, 0, 0x20A020), (133, 0, 0xD0B000)]


def main():
    if len(sys.argv) not in (7, 8):
        sys.exit("usage: gds_crop.py GDS PNG X0 Y0 X1 Y1 [SIZE]")
    gds, png = sys.argv[1], sys.argv[2]
    x0, y0, x1, y1 = (float(value) for value in sys.argv[3:7])
    size = int(sys.argv[7]) if len(sys.argv) == 8 else 600
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    view.clear_layers()
    layout = view.cellview(0).layout()
    drawn = 0
    for layer, datatype, colour in LAYERS:
        if layout.find_layer(layer, datatype) is None:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 5
        view.insert_layer(view.end_layers(), node)
        drawn += 1
    if drawn == 0:
        sys.exit(f"{gds} holds none of the top metal layers")
    view.set_config("background-color", "#ffffff")
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(png, size, size)


if __name__ == "__main__":
    main()
