#!/usr/bin/env python3
"""Write the LEF of a stand-in for the PHY's lane-adaptation block, which fills the block's notch with a pin facing each notch pin."""

import argparse
import csv
import re
import sys
from collections import defaultdict

TABLE_HEADER = ["edge", "order", "pin", "layer", "x_um", "y_um"]
NOTCH_EDGES = ("notch west", "notch south")
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TRACK_PITCH = {"M4": 0.048, "M5": 0.048}
OPENING_TRACKS = 2
# The obstruction keeps this far off the stand-in's edges. With both macros'
# obstructions at the shared edge the router warns that they meet, and the
# block's own metal keeps 41 nm or more back from its notch edges.
EDGE_CLEARANCE = 0.072
OPPOSITE = {"INPUT": "OUTPUT", "OUTPUT": "INPUT", "INOUT": "INOUT"}


def read_pin_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != TABLE_HEADER:
        raise ValueError(f"{path}: header is not {','.join(TABLE_HEADER)}")
    pins = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(TABLE_HEADER):
            raise ValueError(f"{path} line {number}: {len(row)} fields")
        edge, order, name, layer, x, y = row
        pins.append({"edge": edge, "order": int(order), "name": name, "layer": layer, "x": float(x), "y": float(y)})
    if not pins:
        raise ValueError(f"{path}: no pins")

    # Order along each edge
    # Each edge runs west to east or south to north, so the order column
    # must follow the position along it.
    by_edge = defaultdict(list)
    for pin in pins:
        by_edge[pin["edge"]].append(pin)
    for edge, members in by_edge.items():
        along = "y" if edge in ("west", "east", "notch west") else "x"
        members.sort(key=lambda pin: pin["order"])
        if [pin["order"] for pin in members] != list(range(1, len(members) + 1)):
            raise ValueError(f"{path}: the order on edge {edge} does not count from 1 without gaps")
        for before, after in zip(members, members[1:]):
            if after[along] <= before[along]:
                raise ValueError(f"{path}: {after['name']} comes after {before['name']} on edge {edge} but does not lie beyond it")
    return pins


def read_block_lef(path, macro):
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise ValueError(f"{path}: no macro {macro}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: macro {macro} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        layer = re.search(r"LAYER (\S+)", pin_body)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not (direction and layer and rect):
            raise ValueError(f"{path}: pin {name} lacks a direction, layer or rectangle")
        pins[name] = {"direction": direction.group(1), "layer": layer.group(1), "rect": [float(value) for value in rect.groups()]}

    overlap = re.search(r"LAYER OVERLAP\s*;\s*POLYGON\s+([-\d.\s]+);", body)
    if not overlap:
        raise ValueError(f"{path}: macro {macro} has no OVERLAP polygon, so the notch is unknown")
    values = [float(value) for value in overlap.group(1).split()]
    corners = list(zip(values[0::2], values[1::2]))
    inner = [(x, y) for x, y in corners if 0 < x < width and 0 < y < height]
    if len(inner) != 1 or (width, height) in corners:
        raise ValueError(f"{path}: the outline {corners} is not an L with its notch at the northeast corner")
    notch = (inner[0][0], inner[0][1], width, height)
    return pins, notch


def standin_pins(table, block_pins, notch):
    notch_x0, notch_y0, notch_x1, notch_y1 = notch
    pins = []
    for row in table:
        if row["edge"] not in NOTCH_EDGES:
            continue
        name = row["name"]
        if name not in block_pins:
            raise ValueError(f"pin {name} of the pin table is not in the abstract")
        block_pin = block_pins[name]
        if block_pin["layer"] != row["layer"]:
            raise ValueError(f"pin {name} is on {block_pin['layer']} in the abstract, on {row['layer']} in the pin table")
        x0, y0, x1, y1 = block_pin["rect"]
        depth = x1 - x0 if row["edge"] == "notch west" else y1 - y0

        # Mirror across the notch edge
        # The stand-in's pin starts at its own edge, on the block pin's track,
        # so the top routes the block's set-back gap as a straight stub.
        if row["edge"] == "notch west":
            if x1 > notch_x0:
                raise ValueError(f"pin {name} reaches into the notch")
            rect = [0.0, y0 - notch_y0, depth, y1 - notch_y0]
        else:
            if y1 > notch_y0:
                raise ValueError(f"pin {name} reaches into the notch")
            rect = [x0 - notch_x0, 0.0, x1 - notch_x0, depth]
        pins.append({"name": name, "edge": row["edge"], "layer": row["layer"], "rect": rect,
                     "direction": OPPOSITE[block_pin["direction"]]})
    if not pins:
        raise ValueError("the pin table places no pin on the notch")
    return pins


def obstruction(layer, size, pins):
    """Rectangles that cover the stand-in on one layer, less an opening around each of its pins there."""
    width, height = size
    openings = []
    for pin in pins:
        if pin["layer"] != layer:
            continue
        x0, y0, x1, y1 = pin["rect"]
        widen = OPENING_TRACKS * TRACK_PITCH[layer]
        if pin["edge"] == "notch west":
            openings.append(("west", y0 - widen, y1 + widen, x1))
        else:
            openings.append(("south", x0 - widen, x1 + widen, y1))
    if not openings:
        return [(0.0, 0.0, width, height)]
    sides = {side for side, *_ in openings}
    if len(sides) != 1:
        raise ValueError(f"pins on {layer} face both notch edges")
    side = sides.pop()
    depth = max(opening[3] for opening in openings)
    spans = sorted((low, high) for _, low, high, _ in openings)
    for before, after in zip(spans, spans[1:]):
        if after[0] < before[1]:
            raise ValueError(f"openings on {layer} overlap at {after[0]:.3f}")

    # A strip along the pin edge, cut between the openings, and the rest whole
    length = height if side == "west" else width
    pieces = []
    start = 0.0
    for low, high in spans:
        if low > start:
            pieces.append((start, low))
        start = max(start, high)
    if start < length:
        pieces.append((start, length))
    if side == "west":
        rectangles = [(0.0, low, depth, high) for low, high in pieces]
        rectangles.append((depth, 0.0, width, height))
    else:
        rectangles = [(low, 0.0, high, depth) for low, high in pieces]
        rectangles.append((0.0, depth, width, height))
    return rectangles


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def write_lef(path, macro, size, pins):
    width, height = size
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS", ""]
    lines += [f"MACRO {macro}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {number(width)} BY {number(height)} ;"]
    for pin in pins:
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {pin['layer']} ;", "        RECT " + " ".join(number(value) for value in pin["rect"]) + " ;",
                  "    END", f"  END {pin['name']}"]
    lines.append("  OBS")
    for layer in ROUTING_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in obstruction(layer, size, pins):
            x0, y0 = max(x0, EDGE_CLEARANCE), max(y0, EDGE_CLEARANCE)
            x1, y1 = min(x1, width - EDGE_CLEARANCE), min(y1, height - EDGE_CLEARANCE)
            if x1 > x0 and y1 > y0:
                lines.append("      RECT " + " ".join(number(value) for value in (x0, y0, x1, y1)) + " ;")
    lines += ["  END", f"END {macro}", "", "END LIBRARY"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", default="rpe")
    parser.add_argument("--macro", default="lane_adaptation")
    parser.add_argument("pins", help="the block's pin table")
    parser.add_argument("lef", help="the block's abstract")
    parser.add_argument("output", help="LEF file to write")
    args = parser.parse_args()

    try:
        table = read_pin_table(args.pins)
        block_pins, notch = read_block_lef(args.lef, args.block)
        pins = standin_pins(table, block_pins, notch)
        size = (notch[2] - notch[0], notch[3] - notch[1])
        write_lef(args.output, args.macro, size, pins)
    except (OSError, ValueError, KeyError) as error:
        print(f"stand-in: {error}")
        return 1

    counts = {edge: sum(pin["edge"] == edge for pin in pins) for edge in NOTCH_EDGES}
    print(f"stand-in: {args.macro}, {number(size[0])} by {number(size[1])} um, with pins facing "
          f"{counts['notch west']} on the notch's west side and {counts['notch south']} on its south side, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
