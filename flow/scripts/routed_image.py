"""Routed layout picture"""

import re
import struct
import sys
import zlib

import klayout.db as db

WIDTH = 1200

# Fill colours of the units, in legend order
UNIT_COLOURS = [
    ("lane 0", 0xE6194B),
    ("lane 1", 0x3CB44B),
    ("lane 2", 0x4363D8),
    ("lane 3", 0xF58231),
    ("lane 4", 0x911EB4),
    ("crossbar", 0x42D4F4),
    ("bank read registers", 0x9A6324),
    ("capture", 0xF032E6),
    ("update", 0xBFEF45),
    ("output", 0x469990),
    ("sequencer", 0xFFD8B1),
    ("registers", 0xDCBEFF),
    ("crossings", 0x800000),
    ("top level", 0x808000),
]
UNITS = {
    "u_crossbar": "crossbar",
    "u_capture": "capture",
    "u_update": "update",
    "u_llr_out": "output",
    "u_sequencer": "sequencer",
    "u_regs": "registers",
    "u_cdc": "crossings",
}
BACKGROUND = 0xFFFFFF
MACRO_FILL = 0xFFFAC8
OUTLINE = 0x202020

# Wire colours and their strongest opacity
# The wires are drawn see-through, in three steps of density, so that the
# cells show beneath them and the image keeps to a palette of 256 colours.
WIRE_GROUPS = [
    ("M2 to M4 wires", ("M2", "M3", "M4"), 0x000000, 0.3),
    ("M5 to M7 wires", ("M5", "M6", "M7"), 0x000000, 0.75),
]
WIRE_STEPS = 2
WIRE_GAIN = 2.0


def group_of(unit):
    """Name the legend group of a top-level instance."""
    lane = re.match(r"gen_lane\[(\d+)\]", unit)
    if lane:
        return f"lane {lane.group(1)}"
    if unit.startswith("gen_bank["):
        return "bank read registers"
    return UNITS.get(unit, "top level")


def read_shapes(shapes_file):
    """Sort the shapes file into regions."""
    units = 1000
    die = None
    macros = db.Region()
    cells = {}
    wires = {}
    for line in open(shapes_file):
        kind, *rest = line.split()
        if kind == "units":
            units = int(rest[0])
            continue
        box = db.Box(*(int(value) for value in rest[-4:]))
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.insert(box)
        elif kind == "cell":
            cells.setdefault(group_of(rest[0]), db.Region()).insert(box)
        else:
            wires.setdefault(kind, db.Region()).insert(box)
    if die is None or not cells or not wires:
        sys.exit(f"{shapes_file} lacks the die, the cells or the wires")
    return units, die, macros, cells, wires


def rgb(colour):
    """Split a colour into its channels."""
    return [(colour >> 16) & 255, (colour >> 8) & 255, colour & 255]


def seen_over_white(colour, opacity):
    """Return the colour that a see-through colour shows over white."""
    channels = [round(255 + (value - 255) * opacity) for value in rgb(colour)]
    return channels[0] << 16 | channels[1] << 8 | channels[2]


def covered(region, frame):
    """Return the share of each pixel that the region covers."""
    origin, pixel, columns, rows = frame
    area = float(pixel * pixel)
    cover = region.rasterize(origin, db.Vector(pixel, pixel), columns, rows)
    return [[value / area for value in row] for row in cover]


def solid(share):
    """Cover a pixel fully when a third of it or more is covered."""
    return 1.0 if share >= 1 / 3 else 0.0


def stepped(share):
    """Cover a pixel in steps of the covered share times the gain."""
    return round(min(1.0, WIRE_GAIN * share) * WIRE_STEPS) / WIRE_STEPS


def paint(canvas, shares, colour, opacity, opacity_of=solid):
    """Lay a colour over the canvas, as opaque as the covered share says."""
    red, green, blue = rgb(colour)
    for row, values in zip(canvas, shares):
        for column, share in enumerate(values):
            alpha = opacity * opacity_of(share) if share > 0 else 0.0
            if alpha > 0:
                pixel_colour = row[column]
                pixel_colour[0] += (red - pixel_colour[0]) * alpha
                pixel_colour[1] += (green - pixel_colour[1]) * alpha
                pixel_colour[2] += (blue - pixel_colour[2]) * alpha


def outline(region, width):
    """Return the band of a region's edge, width wide."""
    return region - region.sized(-width)


def main(shapes_file, image_file):
    """Draw the macros, the cells by unit and the signal wires as a PNG image."""
    print(f"Reading {shapes_file}")
    units, die, macros, cells, wires = read_shapes(shapes_file)

    # Fit the die to the width, with the legend below it
    pixel = -(-die.width() // (WIDTH - 8))
    margin = 4 * pixel
    line_height = 16 * pixel
    entries = [(name, colour) for name, colour in UNIT_COLOURS if name in cells]
    entries += [("SRAM macros", MACRO_FILL)]
    entries += [(name, seen_over_white(colour, opacity)) for name, layers, colour, opacity in WIRE_GROUPS]
    per_line = 6
    legend_height = (len(entries) + per_line - 1) // per_line * line_height + 2 * margin
    left = die.left - margin
    bottom = die.bottom - margin - legend_height
    columns = -(-(die.width() + 2 * margin) // pixel)
    rows = -(-(die.top + margin - bottom) // pixel)
    frame = (db.Point(left, bottom), pixel, columns, rows)
    canvas = [[rgb(BACKGROUND) for _ in range(columns)] for _ in range(rows)]

    # Give each pixel the colour of the unit that covers most of it
    best = [[0.0] * columns for _ in range(rows)]
    owner = [[None] * columns for _ in range(rows)]
    for name, colour in UNIT_COLOURS:
        if name not in cells:
            continue
        print(f"Drawing {cells[name].count()} cells of {name}")
        for row_index, values in enumerate(covered(cells[name], frame)):
            best_row = best[row_index]
            for column, share in enumerate(values):
                if share > best_row[column]:
                    best_row[column] = share
                    owner[row_index][column] = colour
    for canvas_row, best_row, owner_row in zip(canvas, best, owner):
        for column, share in enumerate(best_row):
            if solid(share):
                canvas_row[column] = rgb(owner_row[column])

    # Draw the macros and the die outline over the cells
    paint(canvas, covered(macros, frame), MACRO_FILL, 1.0)
    paint(canvas, covered(outline(macros, 2 * pixel), frame), OUTLINE, 1.0)
    paint(canvas, covered(outline(db.Region(die), pixel), frame), OUTLINE, 1.0)

    # Draw the signal wires in steps of their density, lower layers first
    for name, layers, colour, opacity in WIRE_GROUPS:
        region = db.Region()
        for layer in layers:
            region += wires.get(layer, db.Region())
        print(f"Drawing {region.count()} segments of {name}")
        paint(canvas, covered(region, frame), colour, opacity, stepped)

    # Draw the legend: a swatch and a name for each colour
    text = db.TextGenerator.default_generator()
    magnification = 10 * pixel / (text.dheight() * units)
    for index, (name, colour) in enumerate(entries):
        x = die.left + (index % per_line) * (die.width() // per_line)
        y = die.bottom - margin - (index // per_line + 1) * line_height
        swatch = db.Region(db.Box(x, y, x + 10 * pixel, y + 10 * pixel))
        paint(canvas, covered(swatch, frame), colour, 1.0)
        paint(canvas, covered(outline(swatch, pixel), frame), OUTLINE, 1.0)
        label = text.text(name, 1.0 / units, magnification).moved(x + 14 * pixel, y)
        paint(canvas, covered(label, frame), OUTLINE, 1.0)

    # Write the image with its top row first
    write_png(image_file, [[tuple(int(value) for value in colour) for colour in row] for row in reversed(canvas)])
    print(f"Wrote {image_file} ({columns} x {rows})")


def write_png(image_file, pixels):
    """Write rows of RGB tuples as an 8-bit palette PNG."""
    step = 1
    while True:
        rounded = [[tuple(value // step * step for value in colour) for colour in row] for row in pixels]
        palette = sorted({colour for row in rounded for colour in row})
        if len(palette) <= 256:
            break
        step *= 2
    index = {colour: number for number, colour in enumerate(palette)}
    raw = b"".join(b"\0" + bytes(index[colour] for colour in row) for row in rounded)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", len(pixels[0]), len(pixels), 8, 3, 0, 0, 0)
    with open(image_file, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"PLTE", bytes(value for colour in palette for value in colour)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print(f"Palette of {len(palette)} colours, channels rounded to steps of {step}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: routed_image.py SHAPES.txt IMAGE.png")
    main(sys.argv[1], sys.argv[2])
