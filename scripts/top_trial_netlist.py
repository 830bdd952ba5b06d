#!/usr/bin/env python3
"""Write a scratch top that holds the block as one instance, with every block port on a top port of the same name."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);", re.M)


def block_ports(path, block):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^\s*module\s+{re.escape(block)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path}: no module {block}")
    ports = []
    for direction, width, names in DECLARATION.findall(module.group(1)):
        width = " ".join(width.split())
        for name in (part.strip() for part in names.split(",")):
            ports.append((direction, width, name))
    if not ports:
        raise ValueError(f"{path}: module {block} declares no ports")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", default="rpe")
    parser.add_argument("--top", default="rpe_top_trial")
    parser.add_argument("--instance", default="u_rpe")
    parser.add_argument("netlist", help="the block's netlist")
    parser.add_argument("output", help="Verilog file to write")
    args = parser.parse_args()

    try:
        ports = block_ports(args.netlist, args.block)
    except (OSError, ValueError) as error:
        print(f"top netlist: {error}")
        return 1

    lines = [f"// Scratch top for the {args.block} timing model, written by scripts/top_trial_netlist.py"]
    lines.append(f"module {args.top} (" + ", ".join(name for _, _, name in ports) + ");")
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines.append(f"  {args.block} {args.instance} (\n{connections}\n  );")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"top netlist: {args.top} with {len(ports)} ports around {args.instance} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
