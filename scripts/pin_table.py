#!/usr/bin/env python3
"""Write the block's signal pins from a DEF as a table: edge, order, pin, layer and position."""

import argparse
import csv
import re
import sys

# Pins stand up to two tracks back from the notch edges, so anything further
# than this from every edge is an error.
EDGE_TOLERANCE_UM = 1.0

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class TableError(Exception):
    pass


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA(.*?);", text, re.M | re.S)
    pins = re.search(r"^PINS \d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise TableError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    outline = [(int(x) / scale, int(y) / scale) for x, y in POINT.findall(die.group(1))]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(outline) < 4:
        raise TableError(f"{path}: DIEAREA has {len(outline)} points")

    entries = []
    for statement in re.split(r";\s*$", pins.group(1), flags=re.M):
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layers = re.findall(r"\+ LAYER (\S+) \(\s*(-?\d+) (-?\d+) \) \(\s*(-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+) (-?\d+) \) (\w+)", statement)
        if len(layers) != 1 or not place:
            raise TableError(f"{path}: pin {name} has {len(layers)} shapes or no placement")
        layer, left, bottom, right, top = layers[0]
        center_x = (int(left) + int(right)) / 2
        center_y = (int(bottom) + int(top)) / 2
        orientation = place.group(3)
        if orientation not in ORIENTATIONS:
            raise TableError(f"{path}: pin {name} has orientation {orientation}")
        offset_x, offset_y = ORIENTATIONS[orientation](center_x, center_y)
        x = (int(place.group(1)) + offset_x) / scale
        y = (int(place.group(2)) + offset_y) / scale
        entries.append((name, layer, x, y))
    if not entries:
        raise TableError(f"{path}: no signal pins")
    return outline, entries


def edges_of(outline):
    """Each outline segment with its name: a compass side on the bounding box, else a notch side."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    box = (min(xs), min(ys), max(xs), max(ys))
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]))
    clockwise = area < 0
    edges = []
    # Walking clockwise, the outside lies to the left.
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1:
            outward = "west" if (y1 > y0) == clockwise else "east"
            on_box = x0 in (box[0], box[2])
        elif y0 == y1:
            outward = "north" if (x1 > x0) == clockwise else "south"
            on_box = y0 in (box[1], box[3])
        else:
            raise TableError(f"outline segment ({x0}, {y0}) to ({x1}, {y1}) is not straight")
        opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}[outward]
        name = outward if on_box else f"notch {opposite}"
        edges.append((name, (x0, y0), (x1, y1)))
    return edges


def distance(x, y, start, end):
    (x0, y0), (x1, y1) = start, end
    nearest_x = min(max(x, min(x0, x1)), max(x0, x1))
    nearest_y = min(max(y, min(y0, y1)), max(y0, y1))
    return ((x - nearest_x) ** 2 + (y - nearest_y) ** 2) ** 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("table", help="CSV file to write")
    args = parser.parse_args()

    try:
        outline, entries = read_def(args.def_file)
        edges = edges_of(outline)
        rows = []
        for name, layer, x, y in entries:
            gap, edge, start, end = min((distance(x, y, start, end), edge, start, end) for edge, start, end in edges)
            if gap > EDGE_TOLERANCE_UM:
                raise TableError(f"pin {name} at ({x:.3f}, {y:.3f}) is {gap:.3f} um from the nearest edge")
            along = y if start[0] == end[0] else x
            rows.append((edge, along, name, layer, x, y))
    except (OSError, TableError) as error:
        print(f"pin table: {error}")
        return 1

    # West to east along a horizontal edge, south to north along a vertical one
    edge_order = [edge for edge, _, _ in edges]
    rows.sort(key=lambda row: (edge_order.index(row[0]), row[1], row[2]))
    with open(args.table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "order", "pin", "layer", "x_um", "y_um"])
        order = {}
        for edge, _, name, layer, x, y in rows:
            order[edge] = order.get(edge, 0) + 1
            writer.writerow([edge, order[edge], name, layer, f"{x:.3f}", f"{y:.3f}"])
    counts = ", ".join(f"{edge} {count}" for edge, count in order.items())
    print(f"pin table: {len(rows)} signal pins ({counts}) in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
