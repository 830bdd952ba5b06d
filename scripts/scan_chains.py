#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write their lengths and parities."""

import argparse
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:]
    readers = {}
    aliases = {}
    for statement in body.split(";"):
        assign = ASSIGN.match(statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, name = instance.group(1), net_name(instance.group(2))
        for pin, net in CONNECTION.findall(instance.group(3)):
            net = net_name(net)
            readers.setdefault(net, []).append((name, master, pin))
    return readers, aliases


def next_elements(readers, outputs, net, targets, depth=6):
    """Scan elements reached from a net through buffers and inverters only.

    A flop's output also feeds its own logic through buffers and inverters, so
    those branches are followed a few levels and dropped where they reach no
    scan input."""
    found = []
    frontier = [(net, 0)]
    for _ in range(depth):
        following = []
        for current, parity in frontier:
            if current in targets:
                found.append((None, None, None, current, parity))
                continue
            for instance, master, pin in readers.get(current, []):
                if (pin == "SI" and SCAN_FLOP.match(master)) or (pin == "D" and LOCKUP.match(master)):
                    found.append((instance, master, pin, current, parity))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    for output, _ in outputs.get(instance, []):
                        following.append((output, parity ^ bool(INVERTER.match(master))))
        frontier = following
    return found


def trace(readers, outputs, aliases, index):
    """Follow chain index from scan_in to scan_out. Returns (flops, parity, error)."""
    target = f"scan_out[{index}]"
    targets = {target} | {source for alias, source in aliases.items() if alias == target}
    net = f"scan_in[{index}]"
    flops = 0
    parity = 0
    visited = set()
    while True:
        steps = [step for step in next_elements(readers, outputs, net, targets)
                 if step[0] not in visited]
        if len(steps) != 1:
            return flops, parity, f"{len(steps)} ways on from net {net} after {flops} flops"
        instance, master, pin, _, inversion = steps[0]
        parity ^= inversion
        if instance is None:
            return flops, parity, None
        visited.add(instance)
        if pin == "SI":
            flops += 1
        nets = outputs.get(instance, [])
        if len(nets) != 1:
            return flops, parity, f"{instance} has {len(nets)} outputs"
        net, output_pin = nets[0]
        if output_pin == "QN":
            parity ^= 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="file for the testbench's chain plusargs")
    arguments = parser.parse_args()

    readers, aliases = read_netlist(arguments.netlist)
    outputs = {}
    for net, pins in readers.items():
        for instance, _, pin in pins:
            if pin in ("Q", "QN", "Y"):
                outputs.setdefault(instance, []).append((net, pin))
    plusargs = []
    failed = False
    print("chain  flops  parity")
    for index in range(CHAINS):
        flops, parity, error = trace(readers, outputs, aliases, index)
        if error or flops == 0:
            print(f"{index:5d}  broken: {error or 'no flop'}")
            failed = True
            continue
        print(f"{index:5d}  {flops:5d}  {'inverting' if parity else 'same'}")
        plusargs += [f"+length{index}={flops}", f"+parity{index}={parity}"]
    if failed:
        print("FAIL")
        return 1
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
