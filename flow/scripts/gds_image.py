"""Routed layout picture"""

import sys

import klayout.db as db
import klayout.lay as lay

# Signal layers drawn, as GDS layer and datatype, with their colours
# ASAP7 streams M1 to M9 as layers 19, 20, 30, 40, 50, 60, 70, 80 and 90.
# M2 is left out because the cells' rails fill it, and M8 and M9 because they
# carry only the supply straps.
LAYERS = [
    ("M3", 30, 0, 0x4363D8),
    ("M4", 40, 0, 0xF58231),
    ("M5", 50, 0, 0x3CB44B),
    ("M6", 60, 0, 0xE6194B),
    ("M7", 70, 0, 0x911EB4),
]


def main(gds_file, image_file, width=1200):
    """Draw the routing layers of a GDS as a PNG image."""
    print(f"Reading {gds_file}")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(gds_file, True)
    layout = view.cellview(index).layout()

    # Show the chosen layers with the lower ones first
    view.clear_layers()
    for name, layer, datatype, colour in LAYERS:
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@{index + 1}"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)

    # Draw the whole hierarchy and write the image
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(image_file, width, height)
    print(f"Wrote {image_file} ({width} x {height})")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds_image.py LAYOUT.gds IMAGE.png")
    main(sys.argv[1], sys.argv[2])
