#!/usr/bin/env python3
"""Area of a placed or routed design by class of cell, with each class's Vt mix.

    area_classes.py FINAL.def SYNTH.v --lef CELLS.lef [--lef ..] [--core-um2 N] [-o TABLE.csv]

The classes come from the cells' names and masters in the DEF, and from the
synthesized netlist, which gives every cell that synthesis made its first
master:

- macros: register file macros
- taps: tap and row-end cells
- tie cells: constants, such as the macros' unused inputs
- spares: spare cells (spare_*)
- flops: registers and lockup latches
- gates: clock gates
- clock tree: tree buffers, root and delay cells, the entry, bypass and
  divider load buffers, macro clock pin buffers
- hold buffers: cells that hold repair added (hold*)
- setup buffers: cells that setup repair added (rebuffer*, split*)
- port buffers: input and output buffers
- slew, capacitance and fanout buffers: cells that design repair added
  (load_slew*, wire*, max_cap*, fanout*), and the scan and test mode chains
- logic, by unit: cells that synthesis made, at their synthesized size; the
  unit is the first register that the cell's output reaches
- upsizing: what the layout's resizing added to the synthesized cells (a
  negative figure is net downsizing)

Fill cells are left out. A cell that no rule names stops the script.
"""

import argparse
import collections
import csv
import re
import sys


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    """Components (name -> master) and, for each net, its pins as (inst, pin)."""
    comps = {}
    nets = {}
    section = None
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "comps"
                continue
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = "nets" if stripped.startswith("NETS ") else "special"
                continue
            if stripped.startswith("END "):
                section = None
                current = None
                continue
            if section == "comps" and stripped.startswith("- "):
                words = stripped.split()
                comps[words[1]] = words[2]
            elif section == "nets":
                # A net's pins come before its first '+'; the routes after it
                # hold coordinates in the same brackets.
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                    in_pins = True
                    stripped = stripped[len("- ") + len(current):]
                if current is None:
                    continue
                if in_pins:
                    head = stripped.split("+")[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        nets[current].append((inst, pin))
                    if "+" in stripped:
                        in_pins = False
                if stripped.endswith(";"):
                    current = None
    if not comps:
        sys.exit(f"area_classes: no components in {path}")
    return comps, nets


def read_synth_masters(path):
    """Cell name -> master of the synthesized netlist (escaped names unescaped)."""
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            name = match.group(2)
            if name.startswith("\\"):
                name = name[1:]
            masters[name] = match.group(1)
    if not masters:
        sys.exit(f"area_classes: no cells in {path}")
    return masters


def def_name(name):
    return name.replace("\\", "")


def vt_of(master):
    for suffix, vt in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith(suffix):
            return vt
    return "macro"


SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL|ASYNC)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

CLOCK_TREE = re.compile(
    r"^(clkbuf_|clkload|clk_(lnk|mem|fab|ring|gate)_(root|entry)|clk_gate_delay_|u_clkgen\.\w+_(bypass|div_load)_|.*_(w|r)?clk_buffer$)")


def classify(name, master, synth):
    if master.startswith("fakeregfile"):
        return "macros"
    if master.startswith("FILLER") or name.startswith("FILLER_"):
        return None
    if master.startswith("TAPCELL") or name.startswith(("TAP_", "PHY_EDGE")):
        return "taps"
    if name.startswith("spare_"):
        return "spares"
    if master.startswith("TIE"):
        return "tie cells"
    if master.startswith("ICG"):
        return "gates"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if SEQUENTIAL.match(master):
        return "flops"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("rebuffer", "split", "gate_clone", "clone")):
        return "setup buffers"
    if name.startswith(("input", "output")) and name not in synth:
        return "port buffers"
    if name.startswith(("load_slew", "wire", "max_cap", "max_length", "fanout", "remap", "test_mode_", "scan_en_")):
        return "slew, capacitance and fanout buffers"
    if name in synth:
        return "logic"
    return "unnamed"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("synth_netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--core-um2", type=float, default=0.0)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    comps, nets = read_def(args.def_file)
    synth = {def_name(k): v for k, v in read_synth_masters(args.synth_netlist).items()}

    # The unit of a synthesized cell: the first register its output reaches.
    loads = collections.defaultdict(list)
    driven = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in OUTPUT_PINS:
                driven[inst] = net
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin not in OUTPUT_PINS:
                loads[net].append(inst)
    unit_of = {}

    def unit(inst, depth=0):
        if inst in unit_of:
            return unit_of[inst]
        master = comps.get(inst, "")
        name = def_name(inst)
        if SEQUENTIAL.match(master) or master.startswith(("fakeregfile", "ICG")) or name.startswith("u_"):
            found = name.split(".")[0] if name.startswith("u_") else "other"
            unit_of[inst] = found
            return found
        unit_of[inst] = "other"
        if depth > 200:
            return "other"
        found = "other"
        net = driven.get(inst)
        if net:
            for load in loads.get(net, []):
                candidate = unit(load, depth + 1)
                if candidate != "other":
                    found = candidate
                    break
            else:
                if any(inst == "PIN" for inst, _ in nets.get(net, [])):
                    found = "ports"
        unit_of[inst] = found
        return found

    sys.setrecursionlimit(100000)
    area = collections.defaultdict(float)
    count = collections.Counter()
    vt_area = collections.defaultdict(lambda: collections.defaultdict(float))
    unnamed = []
    for inst, master in comps.items():
        name = def_name(inst)
        if master not in sizes:
            sys.exit(f"area_classes: no LEF size for {master} ({name})")
        cls = classify(name, master, synth)
        if cls is None:
            continue
        if cls == "unnamed":
            unnamed.append(f"{name} {master}")
            continue
        cell_area = sizes[master]
        if cls == "logic":
            first = synth[name]
            if first not in sizes:
                sys.exit(f"area_classes: no LEF size for the synthesized master {first} of {name}")
            grown = cell_area - sizes[first]
            if grown:
                area["upsizing"] += grown
                count["upsizing"] += 1
                vt_area["upsizing"][vt_of(master)] += grown
            cell_area = sizes[first]
            cls = f"logic, {unit(inst)}"
        area[cls] += cell_area
        count[cls] += 1
        vt_area[cls][vt_of(master)] += cell_area
    if unnamed:
        sys.exit("area_classes: cells of no class: " + ", ".join(unnamed[:10]) + (" .." if len(unnamed) > 10 else ""))

    order = ["flops", "gates", "clock tree", "setup buffers", "upsizing", "hold buffers",
             "slew, capacitance and fanout buffers", "port buffers", "tie cells", "taps", "spares", "macros"]
    logic = sorted(k for k in area if k.startswith("logic, "))
    rows = logic + [k for k in order if k in area]
    total = sum(area.values())
    table = [["class", "cells", "area_um2", "share_pct", "lvt_pct", "rvt_pct", "slvt_pct"]]
    for cls in rows:
        vts = vt_area[cls]
        base = sum(abs(v) for k, v in vts.items() if k != "macro") or 1.0
        share = [100.0 * abs(vts.get(vt, 0.0)) / base for vt in ("LVT", "RVT", "SLVT")]
        table.append([cls, count[cls], f"{area[cls]:.1f}", f"{100.0 * area[cls] / total:.2f}",
                      f"{share[0]:.0f}", f"{share[1]:.0f}", f"{share[2]:.0f}"])
    table.append(["total", sum(count[c] for c in rows if c != "upsizing"), f"{total:.1f}", "100.00", "", "", ""])
    if args.core_um2:
        table.append(["utilization_pct", "", f"{100.0 * total / args.core_um2:.2f}", "", "", "", ""])
    output = open(args.output, "w", newline="") if args.output else None
    for target in filter(None, [sys.stdout, output]):
        csv.writer(target, lineterminator="\n").writerows(table)
    if output:
        output.close()


if __name__ == "__main__":
    main()
