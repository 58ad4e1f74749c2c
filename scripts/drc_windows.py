"""Windows judged by sign-off DRC runs, their markers and the die's coverage.

usage: drc_windows.py DIE_WIDTH_UM DIE_HEIGHT_UM RUN_FOLDER...
Each RUN_FOLDER is the --out of a `signoff run --only drc` and holds report.json
and drc/window*.gds. Exits non-zero on a missing or unreadable input.
"""
import glob
import json
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY_LAYER = (235, 0)


def fail(message):
    print(f"drc_windows: {message}")
    sys.exit(1)


# The die is cut into columns and rows of equal tiles of about 10 um. A
# window's GDS holds every shape that touches its tile enlarged by 0.6 um,
# whole, so each layer's extent meets that box and most of it lies inside.
# The window's place is the tile whose box leaves the least of the layers'
# extents outside.
MARGIN_UM = 0.6


def window_place(path, columns, rows, tile_width, tile_height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if (info.layer, info.datatype) != BOUNDARY_LAYER and not box.empty():
            boxes.append(box)
    if not boxes:
        fail(f"{path} holds no shapes")
    # A via stack just past the margin can keep every tile from meeting all
    # layers; the tile that leaves least outside is then taken.
    best = None
    best_meeting = None
    for column in range(columns):
        for row in range(rows):
            zone = db.DBox(column * tile_width, row * tile_height,
                           (column + 1) * tile_width, (row + 1) * tile_height).enlarged(MARGIN_UM)
            outside = sum(max(0.0, zone.left - box.left) + max(0.0, box.right - zone.right)
                          + max(0.0, zone.bottom - box.bottom) + max(0.0, box.top - zone.top) for box in boxes)
            if best is None or outside < best[0]:
                best = (outside, (column, row))
            if all(box.overlaps(zone) or box.touches(zone) for box in boxes):
                if best_meeting is None or outside < best_meeting[0]:
                    best_meeting = (outside, (column, row))
    if best is None:
        fail(f"{path} fits no tile of the die")
    return (best_meeting or best)[1]


def main():
    if len(sys.argv) < 4:
        fail("usage: drc_windows.py DIE_WIDTH_UM DIE_HEIGHT_UM RUN_FOLDER...")
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    covered = set()
    print(f"die {width} x {height} um, {columns} x {rows} = {columns * rows} windows of {WINDOW_UM:g} um")
    print(f"{'run':<24} {'windows':>7} {'new':>4} {'union':>5} {'judged':>6} {'stock':>6}  drc      windows (column,row)")
    for folder in sys.argv[3:]:
        report_path = os.path.join(folder, "report.json")
        if not os.path.isfile(report_path):
            fail(f"no {report_path}")
        with open(report_path) as handle:
            report = json.load(handle)
        figures = report.get("figures", {})
        for key in ("drc_violations", "drc_stock_markers"):
            if key not in figures:
                fail(f"{report_path} has no figure {key}")
        check = report.get("checks", {}).get("drc")
        if not check or "status" not in check:
            fail(f"{report_path} has no drc check")
        windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not windows:
            fail(f"no window GDS in {folder}/drc")
        places = sorted({window_place(path, columns, rows, width / columns, height / rows) for path in windows})
        if len(places) != len(windows):
            fail(f"{folder}: {len(windows)} window files give only {len(places)} places")
        new = [place for place in places if place not in covered]
        covered.update(places)
        listed = " ".join(f"{column},{row}" for column, row in places)
        print(f"{os.path.basename(os.path.normpath(folder)):<24} {len(places):>7} {len(new):>4} {len(covered):>5} "
              f"{figures['drc_violations']:>6} {figures['drc_stock_markers']:>6}  {check['status']:<7}  {listed}")
    print(f"judged {len(covered)} of {columns * rows} windows; map, north at the top (# judged, . not):")
    for row in reversed(range(rows)):
        line = "".join("#" if (column, row) in covered else "." for column in range(columns))
        print(f"  row {row:>2} {line}")


if __name__ == "__main__":
    main()
