"""Windows of the die that the drc deck has covered"""

import json
import math
import os
import sys

import klayout.db as db

WINDOW = 10.0


def fail(message):
    print(f"drc_windows: FAIL {message}")
    sys.exit(1)


# Find the grid cells that one window's clip covers
def window_cells(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        fail(f"{path} has no top cell")
    # Take the layers clipped to the window
    # The clip keeps the die's outline and whole supply stripes, so only
    # layers whose shapes span under one and a half windows give the place.
    # The die is cut into windows of about 10 um, its width and height each
    # divided evenly.
    centers = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty() and box.width() < 1.5 * WINDOW and box.height() < 1.5 * WINDOW:
            centers.append(((box.left + box.right) / 2, (box.bottom + box.top) / 2))
    if not centers:
        fail(f"{path} has no layer clipped to a window")
    center_x = sorted(x for x, _ in centers)[len(centers) // 2]
    center_y = sorted(y for _, y in centers)[len(centers) // 2]
    return (int(math.floor(center_x / pitch_x)), int(math.floor(center_y / pitch_y)))


def main():
    if len(sys.argv) < 4:
        fail("usage: drc_windows.py DIE_WIDTH DIE_HEIGHT SIGNOFF_OUT...")
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns = math.ceil(width / WINDOW)
    rows = math.ceil(height / WINDOW)
    total = columns * rows
    pitch_x = width / columns
    pitch_y = height / rows
    covered = set()
    draws = {}
    print(f"die {width} by {height} um, {columns} by {rows} = {total} windows of {pitch_x:.3f} by {pitch_y:.3f} um")
    print(f"{'run':40} {'windows':>8} {'new':>5} {'covered':>8} {'markers':>8} {'stock':>8}")
    for folder in sys.argv[3:]:
        report_path = os.path.join(folder, "report.json")
        drc_dir = os.path.join(folder, "drc")
        if not os.path.isfile(report_path) or not os.path.isdir(drc_dir):
            fail(f"{folder} holds no drc report")
        with open(report_path) as handle:
            report = json.load(handle)
        check = report.get("checks", {}).get("drc")
        if check is None:
            fail(f"{report_path} has no drc check")
        figures = check.get("figures", {})
        if "drc_violations" not in figures or "drc_stock_markers" not in figures:
            fail(f"{report_path} has no drc figures")
        names = [name for name in os.listdir(drc_dir) if name.startswith("window") and name.endswith(".gds")]
        if not names:
            fail(f"{drc_dir} holds no window")
        cells = {window_cells(os.path.join(drc_dir, name), pitch_x, pitch_y) for name in names}
        if len(cells) != len(names):
            fail(f"{drc_dir}: {len(names)} windows fall on {len(cells)} grid cells")
        new = cells - covered
        for cell in cells:
            draws[cell] = draws.get(cell, 0) + 1
        covered |= cells
        print(f"{folder[-40:]:40} {len(cells):8d} {len(new):5d} {len(covered):8d} "
              f"{figures['drc_violations']['value']:8} {figures['drc_stock_markers']['value']:8} {check.get('status')}")
    # Map of the die, north at the top: how many runs drew each window
    # (9 for nine or more, '.' for none)
    print("draws per window, north at the top, west at the left")
    for row in range(rows - 1, -1, -1):
        print("    " + "".join(str(min(draws[(column, row)], 9)) if (column, row) in draws else "."
                                for column in range(columns)))
    print(f"drc_windows: {len(covered)} of {total} windows covered ({100.0 * len(covered) / total:.1f}%)")


if __name__ == "__main__":
    main()
