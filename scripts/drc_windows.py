#!/usr/bin/env python3
import math
import re
import sys
from pathlib import Path

import klayout.db as db

# the drc check cuts the die into equal tiles of at most 10 um, and each
# windowN.gds holds every shape within 0.6 um of its tile, but standard cells
# and long wires come whole, so the tile is placed by the M2 to M4 shapes
# that every one of them touches
boundary_layer = (235, 0)
routing_layers = [(20, 0), (21, 0), (25, 0), (30, 0), (35, 0), (40, 0)]
border = 0.6
tolerance = 0.01


def fail(message):
    print(f"FAIL drc_windows: {message}")
    sys.exit(1)


def read_window(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"cannot read {path}: {len(layout.top_cells())} top cells")
    cell = layout.top_cell()

    layers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}
    if boundary_layer not in layers:
        fail(f"{path} has no die boundary on layer {boundary_layer[0]}/{boundary_layer[1]}")
    die = cell.dbbox_per_layer(layers[boundary_layer])

    # span that every wire touches
    left = bottom = math.inf
    right = top = -math.inf
    for layer in routing_layers:
        if layer not in layers:
            continue
        for shape in cell.shapes(layers[layer]).each():
            box = shape.dbbox()
            left = min(left, box.right)
            right = max(right, box.left)
            bottom = min(bottom, box.top)
            top = max(top, box.bottom)
    if left > right or bottom > top:
        fail(f"{path} has too few M2 to M4 shapes to place it by")
    return die, (left, bottom, right, top)


def find_tile(path, die, span):
    columns = math.ceil(die.width() / 10 - tolerance)
    rows = math.ceil(die.height() / 10 - tolerance)
    width = die.width() / columns
    height = die.height() / rows
    left, bottom, right, top = span
    column = min(columns - 1, max(0, int(((left + right) / 2 - die.left) // width)))
    row = min(rows - 1, max(0, int(((bottom + top) / 2 - die.bottom) // height)))

    x0 = die.left + column * width - border - tolerance
    y0 = die.bottom + row * height - border - tolerance
    x1 = die.left + (column + 1) * width + border + tolerance
    y1 = die.bottom + (row + 1) * height + border + tolerance
    if left < x0 or bottom < y0 or right > x1 or top > y1:
        fail(f"{path} lies off the grid: its wires span {left:.3f} {bottom:.3f} to {right:.3f} {top:.3f} um, "
             f"beyond tile {column},{row} and its {border} um border")
    return (columns, rows, width, height), (column, row)


# --drawn takes windows whose deck was stopped or never ran, to learn a draw quickly
drawn = "--drawn" in sys.argv[1:]
folders = [Path(argument) for argument in sys.argv[1:] if argument != "--drawn"]
if not folders:
    fail("usage: drc_windows.py [--drawn] DRC_FOLDER...")

grid = None
covered = set()
for folder in folders:
    if not folder.is_dir():
        fail(f"no folder {folder}")
    paths = sorted(folder.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or -1))
    if not paths:
        fail(f"no window in {folder}")

    tiles = []
    for path in paths:
        if not drawn and not path.with_suffix(".lyrdb").is_file():
            fail(f"{path} has no report, so the deck did not finish on it")
        die, span = read_window(path)
        cut, tile = find_tile(path, die, span)
        if grid is None:
            grid = (die, cut)
            columns, rows, width, height = cut
            print(f"grid origin {die.left:.3f} {die.bottom:.3f} um, {columns} columns of {width:.3f} um, "
                  f"{rows} rows of {height:.3f} um")
        elif grid != (die, cut):
            fail(f"{path} has a die of {die.width():.3f} x {die.height():.3f} um, unlike the first window")
        tiles.append(tile)
        covered.add(tile)
    print(f"{folder}: {len(tiles)} windows, column,row: " + " ".join(f"{column},{row}" for column, row in tiles))

columns, rows = grid[1][0], grid[1][1]
missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in covered]
print(f"{'drawn' if drawn else 'covered'} {len(covered)} of {columns * rows} windows")
if missing:
    print(f"not {'drawn' if drawn else 'covered'}, column,row: " + " ".join(f"{column},{row}" for column, row in missing))
print("PASS drc_windows")
