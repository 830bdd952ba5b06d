#!/usr/bin/env python3
"""Floorplan picture of a placed or routed DEF: outline, notch, macros, channels, pin groups and cell density."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict

SCALE = 4.0
MARGIN = 40.0
BIN = 2.0

# Pin groups by port name, in legend order
GROUPS = [
    ("PHY beat", r"^phy_(data|ctl)\[", "#d62728"),
    ("clock, sync, valid", r"^(clk_lnk|lnk_sync|phy_valid|rst_lnk_n)$", "#000000"),
    ("ack and tokens", r"^tx_", "#9467bd"),
    ("DRAM data", r"^dram_data\[", "#1f77b4"),
    ("DRAM control and headers", r"^(dram_|rst_mem_n$)", "#17becf"),
    ("fabric", r"^(fab_|rst_fab_n$)", "#2ca02c"),
    ("ring", r"^(ring_|clk_ring$|rst_ring_n$)", "#8c564b"),
    ("test and scan", r"^(test_mode|scan_)", "#ff7f0e"),
]


def fail(message):
    print(f"floorplan_image: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS in {path}")
    dbu = float(units.group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not die:
        fail(f"no DIEAREA in {path}")
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        fail(f"no COMPONENTS in {path}")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))

    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        fail(f"no PINS in {path}")
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        if name and place:
            pins.append((name.group(1).replace("\\", ""), int(place.group(1)) / dbu, int(place.group(2)) / dbu))

    blockages = []
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if rect:
                x0, y0, x1, y1 = (int(value) / dbu for value in rect.groups())
                blockages.append((x0, y0, x1, y1))
    return points, components, pins, blockages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    outline, components, pins, blockages = read_def(args.def_file)
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)

    def px(x):
        return MARGIN + x * SCALE

    def py(y):
        return MARGIN + (height - y) * SCALE

    image_width = px(width) + 230
    image_height = py(0) + MARGIN
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{image_width:.0f}" height="{image_height:.0f}" '
           'font-family="DejaVu Sans">',
           f'<rect width="{image_width:.0f}" height="{image_height:.0f}" fill="white"/>']

    # Notch, the part of the bounding box outside the outline
    out.append(f'<rect x="{px(0):.1f}" y="{py(height):.1f}" width="{width * SCALE:.1f}" height="{height * SCALE:.1f}" '
               'fill="#e0e0e0"/>')
    polygon = " ".join(f"{px(x):.1f},{py(y):.1f}" for x, y in outline)
    out.append(f'<polygon points="{polygon}" fill="#fafafa" stroke="black" stroke-width="2"/>')

    # Cell density, per bin of 2 um
    density = defaultdict(float)
    macros = []
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if master.startswith("fakeregfile"):
            macros.append((name, master, x, y, orient, cell_width, cell_height))
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        density[(int(x // BIN), int(y // BIN))] += cell_width * cell_height
    if missing:
        fail(f"no LEF size for {', '.join(sorted(missing)[:5])}")
    for (column, row), area in density.items():
        share = min(1.0, area / (BIN * BIN))
        shade = int(235 - 150 * share)
        out.append(f'<rect x="{px(column * BIN):.1f}" y="{py((row + 1) * BIN):.1f}" width="{BIN * SCALE:.1f}" '
                   f'height="{BIN * SCALE:.1f}" fill="rgb({shade},{shade},{shade})"/>')

    # Channels between facing macros: the DEF holds no blockage once placed,
    # so a channel is the gap between two macros whose pin edges face each other.
    if not blockages:
        for west in macros:
            for east in macros:
                west_x, west_y = west[2], west[3]
                east_x, east_y = east[2], east[3]
                gap = east_x - (west_x + west[5])
                if west[4] in ("FN", "MY") and east[4] in ("N", "R0") and abs(west_y - east_y) < 0.01 and 0 < gap < 20:
                    blockages.append((west_x + west[5], west_y, east_x, west_y + min(west[6], east[6])))
    for x0, y0, x1, y1 in blockages:
        out.append(f'<rect x="{px(x0):.1f}" y="{py(y1):.1f}" width="{(x1 - x0) * SCALE:.1f}" '
                   f'height="{(y1 - y0) * SCALE:.1f}" fill="#ffd700" fill-opacity="0.45" stroke="#b8860b"/>')

    # Macros, each with its pin edge drawn thick
    for name, master, x, y, orient, macro_width, macro_height in macros:
        color = "#4a78b5" if "128x64" in master else "#6aa84f"
        out.append(f'<rect x="{px(x):.1f}" y="{py(y + macro_height):.1f}" width="{macro_width * SCALE:.1f}" '
                   f'height="{macro_height * SCALE:.1f}" fill="{color}" stroke="black"/>')
        pin_x = x + macro_width if orient in ("FN", "MY", "S", "R180") else x
        out.append(f'<rect x="{px(pin_x) - 2:.1f}" y="{py(y + macro_height):.1f}" width="4" '
                   f'height="{macro_height * SCALE:.1f}" fill="#ff1493"/>')
        number = re.search(r"(\d+)\D*$", name)
        label = ("D" if "128x64" in master else "H") + (number.group(1) if number else "?")
        out.append(f'<text x="{px(x + macro_width / 2):.1f}" y="{py(y + macro_height / 2):.1f}" font-size="13" '
                   f'fill="white" text-anchor="middle" dominant-baseline="middle">{label}</text>')

    # Spare cell groups, each at the mean of its cells
    groups = defaultdict(list)
    for name, master, x, y, orient in components:
        match = re.match(r"spare_([^_]+)_", name)
        if match:
            groups[match.group(1)].append((x, y))
    for cells in groups.values():
        x = sum(cell[0] for cell in cells) / len(cells)
        y = sum(cell[1] for cell in cells) / len(cells)
        out.append(f'<rect x="{px(x) - 4:.1f}" y="{py(y) - 4:.1f}" width="8" height="8" fill="#ff8c00" stroke="black"/>')

    # Pin groups, as marks just outside the edge they sit on
    counts = defaultdict(int)
    for name, x, y in pins:
        for label, pattern, color in GROUPS:
            if re.search(pattern, name):
                counts[label] += 1
                out.append(f'<circle cx="{px(x):.1f}" cy="{py(y):.1f}" r="2.2" fill="{color}"/>')
                break
        else:
            counts["other"] += 1
            out.append(f'<circle cx="{px(x):.1f}" cy="{py(y):.1f}" r="2.2" fill="#ff00ff"/>')

    # Legend
    legend_x = px(width) + 15
    legend_y = MARGIN + 10
    if args.title:
        out.append(f'<text x="{MARGIN:.0f}" y="{MARGIN - 14:.0f}" font-size="15">{args.title}</text>')
    entries = [(label, color, counts[label]) for label, _, color in GROUPS]
    if counts["other"]:
        entries.append(("other pins", "#ff00ff", counts["other"]))
    for index, (label, color, count) in enumerate(entries):
        y = legend_y + 20 * index
        out.append(f'<circle cx="{legend_x + 5:.1f}" cy="{y:.1f}" r="5" fill="{color}"/>')
        out.append(f'<text x="{legend_x + 16:.1f}" y="{y + 4:.1f}" font-size="12">{label} ({count})</text>')
    y = legend_y + 20 * len(entries) + 10
    if groups:
        out.append(f'<rect x="{legend_x:.1f}" y="{y - 8:.1f}" width="12" height="12" fill="#ff8c00" stroke="black"/>')
        out.append(f'<text x="{legend_x + 18:.1f}" y="{y + 2:.1f}" font-size="12">spare cell group ({len(groups)})</text>')
        y += 20
    for label, fill in (("data macro (Dn)", "#4a78b5"), ("header macro (Hn)", "#6aa84f"),
                        ("channel", "#ffd700"), ("notch: PHY lane adaptation", "#e0e0e0")):
        out.append(f'<rect x="{legend_x:.1f}" y="{y - 8:.1f}" width="12" height="12" fill="{fill}" stroke="black"/>')
        out.append(f'<text x="{legend_x + 18:.1f}" y="{y + 2:.1f}" font-size="12">{label}</text>')
        y += 20
    out.append(f'<rect x="{legend_x:.1f}" y="{y - 5:.1f}" width="12" height="4" fill="#ff1493"/>')
    out.append(f'<text x="{legend_x + 18:.1f}" y="{y + 2:.1f}" font-size="12">macro pin edge</text>')
    y += 20
    out.append(f'<text x="{legend_x:.1f}" y="{y + 2:.1f}" font-size="12">grey: cell density per 2 um</text>')
    y += 30
    scale_bar = 20.0
    out.append(f'<rect x="{legend_x:.1f}" y="{y - 1.5:.1f}" width="{scale_bar * SCALE:.1f}" height="3" fill="black"/>')
    out.append(f'<text x="{legend_x:.1f}" y="{y + 16:.1f}" font-size="12">{scale_bar:.0f} um</text>')
    out.append(f'<text x="{legend_x:.1f}" y="{y + 40:.1f}" font-size="12">die {width:.0f} x {height:.0f} um</text>')
    out.append("</svg>")

    svg = args.output.rsplit(".", 1)[0] + ".svg"
    with open(svg, "w") as handle:
        handle.write("\n".join(out) + "\n")
    result = subprocess.run(["convert", svg, args.output], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"convert failed: {result.stderr.strip()}")
    print(f"floorplan_image: {len(macros)} macros, {len(blockages)} channels, {len(pins)} pins, {args.output}")


if __name__ == "__main__":
    main()
