#!/usr/bin/env python3
"""Write the scratch top for routing: the block, the lane-adaptation stand-in on its notch pins, and a top port on each other pin."""

import argparse
import re
import sys
from collections import defaultdict

from top_route_standin import NOTCH_EDGES, read_block_lef, read_pin_table

BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def ports(table, block_pins):
    """Ports by name as (direction, msb, lsb or None, on the notch)."""
    bits = defaultdict(list)
    for row in table:
        name = row["name"]
        if name not in block_pins:
            raise ValueError(f"pin {name} of the pin table is not in the abstract")
        match = BIT.match(name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        bits[base].append((index, row["edge"] in NOTCH_EDGES, block_pins[name]["direction"]))
    missing = sorted(set(block_pins) - {row["name"] for row in table})
    if missing:
        raise ValueError(f"pins of the abstract missing from the pin table: {', '.join(missing[:5])}")

    result = {}
    for base, members in bits.items():
        sides = {notch for _, notch, _ in members}
        directions = {direction for _, _, direction in members}
        if len(sides) != 1:
            raise ValueError(f"bus {base} has bits both on the notch and on the outer edges")
        if len(directions) != 1:
            raise ValueError(f"bus {base} has bits of more than one direction")
        indices = sorted(index for index, _, _ in members)
        if indices == [None]:
            result[base] = (directions.pop(), None, None, sides.pop())
        elif None in indices or indices != list(range(indices[0], indices[-1] + 1)):
            raise ValueError(f"bus {base} has a gap or a scalar of the same name")
        else:
            result[base] = (directions.pop(), indices[-1], indices[0], sides.pop())
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", default="rpe")
    parser.add_argument("--macro", default="lane_adaptation")
    parser.add_argument("--top", default="rpe_top_route")
    parser.add_argument("pins", help="the block's pin table")
    parser.add_argument("lef", help="the block's abstract")
    parser.add_argument("output", help="Verilog file to write")
    args = parser.parse_args()

    try:
        table = read_pin_table(args.pins)
        block_pins, _ = read_block_lef(args.lef, args.block)
        by_name = ports(table, block_pins)
    except (OSError, ValueError) as error:
        print(f"top netlist: {error}")
        return 1

    keyword = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    outer = [name for name, port in by_name.items() if not port[3]]
    notch = [name for name, port in by_name.items() if port[3]]

    def width(name):
        _, msb, lsb, _ = by_name[name]
        return "" if msb is None else f"[{msb}:{lsb}] "

    lines = ["// Scratch top for routing, written by scripts/top_route_netlist.py"]
    lines.append(f"module {args.top} (" + ", ".join(outer) + ");")
    for name in outer:
        lines.append(f"  {keyword[by_name[name][0]]} {width(name)}{name};")
    for name in notch:
        lines.append(f"  wire {width(name)}{name};")
    block = ",\n".join(f"    .{name}({name})" for name in by_name)
    lines.append(f"  {args.block} u_{args.block} (\n{block}\n  );")
    standin = ",\n".join(f"    .{name}({name})" for name in notch)
    lines.append(f"  {args.macro} u_{args.macro} (\n{standin}\n  );")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"top netlist: {args.top} with {len(outer)} ports on the die edges and {len(notch)} nets to u_{args.macro}, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
