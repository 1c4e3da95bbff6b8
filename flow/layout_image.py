# ============================================================================
# layout_image.py : picture of a placed level, cells coloured by unit
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

PALETTE = [0xE6194B, 0x3CB44B, 0x4363D8, 0xF58231, 0x911EB4, 0x42D4F4,
           0xF032E6, 0xBFEF45, 0x469990, 0x9A6324, 0x800000, 0x808000]
FIXED = {"die": 0x000000, "macro": 0x606060, "tap": 0xC8C8C8, "pin": 0xFF0000}


def main(boxes_file, image_file, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    with open(boxes_file) as handle:
        for line in handle:
            kind, unit, x0, y0, x1, y1 = line.split()
            name = unit if kind == "cell" else kind
            if name not in layers:
                layers[name] = layout.layer(len(layers) + 1, 0, name)
            box = db.DBox(float(x0), float(y0), float(x1), float(y1))
            top.shapes(layers[name]).insert(box)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    units = sorted(name for name in layers if name not in FIXED)
    order = ["die", "macro", "tap"] + units + ["pin"]
    for name in order:
        if name not in layers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0"
        node.name = name
        color = FIXED[name] if name in FIXED else PALETTE[units.index(name) % len(PALETTE)]
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 1 if name == "die" else 0
        node.transparent = name == "die"
        view.insert_layer(view.end_layers(), node)

    view.max_hier()
    view.zoom_fit()
    height = int(width * 0.3)
    view.save_image(image_file, width, height)

    # Legend on stdout, since the picture has no text
    for name in units:
        print(f"{name:28s} #{PALETTE[units.index(name) % len(PALETTE)]:06x}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 2400)
