#!/usr/bin/env python3
"""Copy a netlist with some instances renamed, from a two-column list."""
import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    renames = []
    for line in open(args.names):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if len(line) != 2:
            sys.exit(f"{args.names}: expected two names on a line, got {' '.join(line)}")
        renames.append(line)

    text = open(args.netlist).read()
    for old, new in renames:
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(escaped(old)).replace("\\ ", r"\s") + r"(?=\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + escaped(new), text)
        if count != 1:
            sys.exit(f"{args.netlist}: {count} instances named {old}, one expected")
        print(f"{old} -> {new}")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
