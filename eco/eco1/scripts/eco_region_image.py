#!/usr/bin/env python3
"""Picture of the region an ECO changed: cells before and after, new cells, and the rerouted nets' wires."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan_image import fail, read_def, read_lef_sizes  # noqa: E402

SCALE = 90.0
LAYER_COLOURS = {"M1": "#7f7f7f", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#d62728", "M5": "#9467bd",
                 "M6": "#8c564b", "M7": "#e377c2"}


def read_wires(path, names):
    """Routed segments of the named nets, as (net, layer, x0, y0, x1, y1) in um."""
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        fail(f"no NETS in {path}")
    wires = []
    found = set()
    for entry in section.group(1).split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or head.group(1).replace("\\", "") not in names:
            continue
        net = head.group(1).replace("\\", "")
        found.add(net)
        for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            layer = part.split()[0]
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                point = (int(x) / dbu if x != "*" else last[0], int(y) / dbu if y != "*" else last[1])
                if last is not None and point != last:
                    wires.append((net, layer, *last, *point))
                last = point
    missing = set(names) - found
    if missing:
        fail(f"nets not in {path}: {', '.join(sorted(missing))}")
    return wires


def panel(components, sizes, window, new_cells, changed_cells, wires, title, left):
    x0, y0, x1, y1 = window
    height = (y1 - y0) * SCALE

    def box(x, y, width, depth, fill, stroke):
        right, top = min(x + width, x1), min(y + depth, y1)
        x, y = max(x, x0), max(y, y0)
        width, depth = right - x, top - y
        return (f'<rect x="{left + (x - x0) * SCALE:.1f}" y="{height - (y + depth - y0) * SCALE + 40:.1f}" '
                f'width="{width * SCALE:.1f}" height="{depth * SCALE:.1f}" fill="{fill}" stroke="{stroke}" stroke-width="1"/>')

    out = [f'<text x="{left + 4}" y="24" font-size="16" font-family="DejaVu Sans">{title}</text>']
    for name, master, x, y, _ in components:
        width, depth = sizes.get(master, (0.0, 0.0))
        if x + width < x0 or x > x1 or y + depth < y0 or y > y1:
            continue
        if name in new_cells:
            fill, stroke = "#d62728", "#000000"
        elif name in changed_cells:
            fill, stroke = "#ff7f0e", "#000000"
        elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
            fill, stroke = "#f2f2f2", "#cccccc"
        else:
            fill, stroke = "#c6dbef", "#6b8fb3"
        out.append(box(x, y, width, depth, fill, stroke))
    # Wires go in as thin rectangles, which the converter draws in colour.
    for _, layer, ax, ay, bx, by in wires:
        if max(ax, bx) < x0 or min(ax, bx) > x1 or max(ay, by) < y0 or min(ay, by) > y1:
            continue
        colour = LAYER_COLOURS.get(layer, "#000000")
        half = 1.5 / SCALE
        out.append(box(min(ax, bx) - half, min(ay, by) - half, abs(bx - ax) + 2 * half, abs(by - ay) + 2 * half,
                       colour, colour))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF before the ECO")
    parser.add_argument("after", help="DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--log", required=True, help="log of the ECO stage, which names the rewired pins and rerouted nets")
    parser.add_argument("--margin", type=float, default=1.5, help="um around the changed cells")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    changed = set()
    nets = []
    for line in open(args.log):
        pin = re.search(r"FLW-007[01]\] \S+: (\S+)/\S+ ", line)
        if pin:
            changed.add(pin.group(1))
        net = re.search(r"FLW-0073\] rerouted: (\S+)", line)
        if net:
            nets.append(net.group(1))
    if not changed or not nets:
        fail(f"{args.log} names no rewired pin or no rerouted net")

    sizes = read_lef_sizes(args.lef)
    _, before, _, _ = read_def(args.before)
    _, after, _, _ = read_def(args.after)
    before_names = {component[0] for component in before}
    new_cells = {component[0] for component in after if component[0] not in before_names
                 and not component[1].startswith(("FILLER", "DECAP"))}
    if not new_cells:
        fail("no new cell between the two DEFs")
    before_nets = {net for line in open(args.before) for net in re.findall(r"^\s+- (\S+) \(", line)}
    wires_before = read_wires(args.before, [net for net in nets if net in before_nets])
    wires_after = read_wires(args.after, nets)

    places = [(x, y) for name, _, x, y, _ in after if name in new_cells | changed]
    window = (min(x for x, _ in places) - args.margin, min(y for _, y in places) - args.margin,
              max(x for x, _ in places) + args.margin + 1.0, max(y for _, y in places) + args.margin + 0.27)
    x0, y0, x1, y1 = window
    width = (x1 - x0) * SCALE
    height = (y1 - y0) * SCALE + 80
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{2 * width + 20:.0f}" height="{height:.0f}" '
           f'viewBox="0 0 {2 * width + 20:.0f} {height:.0f}"><rect width="100%" height="100%" fill="white"/>']
    out += panel(before, sizes, window, set(), changed, wires_before, "release 1.0.1", 0)
    out += panel(after, sizes, window, new_cells, changed, wires_after, "ECO 1", width + 20)
    out.append(f'<text x="4" y="{height - 10:.0f}" font-size="13" font-family="DejaVu Sans">'
               'new cell: red, rewired cell: orange, wires of the rerouted nets by layer:</text>')
    for index, (layer, colour) in enumerate(LAYER_COLOURS.items()):
        out.append(f'<rect x="{470 + 50 * index}" y="{height - 22:.0f}" width="14" height="14" fill="{colour}"/>')
        out.append(f'<text x="{488 + 50 * index}" y="{height - 10:.0f}" font-size="13" '
                   f'font-family="DejaVu Sans">{layer}</text>')
    out.append("</svg>")

    svg = Path(args.output).with_suffix(".svg")
    svg.write_text("\n".join(out))
    result = subprocess.run(["convert", str(svg), args.output], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"convert failed: {result.stderr.strip()}")
    print(f"{args.output}: {len(new_cells)} new cells ({', '.join(sorted(new_cells))}), "
          f"{len(wires_after)} wire segments after, {len(wires_before)} before")


if __name__ == "__main__":
    main()
