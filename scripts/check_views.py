#!/usr/bin/env python3
"""Check that the hand-off views agree on the block's ports and outline, and that fast timing is faster than slow."""

import argparse
import collections
import csv
import fractions
import re
import sys

import lef_outline

# Tables that must be smaller at the fast corner: clock-to-output delays of the
# outputs, and the minimum period of the clock pins
CORNER_TABLES = {
    "rising_edge": ("cell_rise", "cell_fall"),
    "falling_edge": ("cell_rise", "cell_fall"),
    "minimum_period": ("rise_constraint", "fall_constraint"),
}
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")
SHOWN = 10


class ViewError(Exception):
    pass


def bits(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# Netlist

def netlist_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise ViewError(f"{path}: no module {top}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
    for direction, msb, lsb, names in declaration.findall(module.group(1)):
        for name in (part.strip() for part in names.split(",")):
            for port in bits(name, int(msb), int(lsb)) if msb else [name]:
                ports[port] = direction
    if not ports:
        raise ViewError(f"{path}: module {top} declares no ports")
    return ports


# LEF

def lef_ports(path, top):
    """Signal pins with their directions, and the layers of each supply pin."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path}: no MACRO {top}")
    ports = {}
    supplies = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", body)
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        layers = set(re.findall(r"\bLAYER\s+(\S+)\s*;", body))
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = (use.group(1), layers)
        elif direction:
            ports[name] = direction.group(1).lower()
        else:
            raise ViewError(f"{path}: pin {name} has no direction")
    if not ports:
        raise ViewError(f"{path}: macro {top} has no signal pins")
    return ports, supplies


# Outline

def die_outline(path):
    """DIEAREA corners in microns, from the die's lower left corner as the LEF counts them."""
    try:
        return lef_outline.die_outline(path)
    except lef_outline.OutlineError as error:
        raise ViewError(str(error))


def normalized(points):
    """Corners without repeats or straight-through points, clockwise, from the lowest leftmost one."""
    points = [point for index, point in enumerate(points) if point != points[index - 1]]
    corners = []
    for index, point in enumerate(points):
        before, after = points[index - 1], points[(index + 1) % len(points)]
        if not (before[0] == point[0] == after[0] or before[1] == point[1] == after[1]):
            corners.append(point)
    if polygon_area(corners) > 0:
        corners.reverse()
    first = corners.index(min(corners))
    return corners[first:] + corners[:first]


def polygon_area(points):
    return sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])) / 2


def inside(box, outline):
    """True when no part of the rectangle with area lies outside the outline."""
    x0, y0, x1, y1 = box
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx and x0 < ax < x1 and max(min(ay, by), y0) < min(max(ay, by), y1):
            return False
        if ay == by and y0 < ay < y1 and max(min(ax, bx), x0) < min(max(ax, bx), x1):
            return False
    # No edge crosses the rectangle, so its centre tells on which side it lies.
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    crossings = 0
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx and ax > centre_x and min(ay, by) < centre_y < max(ay, by):
            crossings += 1
    return crossings % 2 == 1


def lef_shapes(path, top):
    """The macro's SIZE, and every RECT and POLYGON of its pins and obstructions as (owner, layer, kind, numbers)."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path}: no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: MACRO {top} has no SIZE")
    if re.search(r"^\s*ORIGIN\s+(?!0\s+0\s*;)", body, re.M):
        raise ViewError(f"{path}: MACRO {top} has an ORIGIN other than 0 0")
    sections = [(f"pin {name}", port) for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S)
                for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.M | re.S)]
    sections += [("obstruction", part) for part in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)]
    shapes = []
    for owner, section in sections:
        layer = None
        for statement in (" ".join(part.split()) for part in section.split(";")):
            words = statement.split()
            if not words or words[0] == "CLASS":
                continue
            if words[0] == "LAYER":
                layer = words[1]
                continue
            if words[0] not in ("RECT", "POLYGON") or layer is None:
                raise ViewError(f"{path}: cannot check '{statement}' of the {owner}")
            values = words[3:] if words[1:2] == ["MASK"] else words[1:]
            try:
                numbers = [fractions.Fraction(value) for value in values]
            except ValueError:
                raise ViewError(f"{path}: cannot read '{statement}'") from None
            if len(numbers) < 4 or len(numbers) % 2 or words[0] == "RECT" and len(numbers) != 4:
                raise ViewError(f"{path}: cannot read '{statement}'")
            shapes.append((owner, layer, words[0], numbers))
    return (fractions.Fraction(size.group(1)), fractions.Fraction(size.group(2))), shapes


def bounds(numbers):
    xs, ys = numbers[::2], numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def compare_outline(outline, size, shapes):
    faults = []
    right = max(x for x, _ in outline)
    top = max(y for _, y in outline)
    if size != (right, top):
        faults.append(f"the LEF SIZE is {float(size[0]):g} by {float(size[1]):g} and DIEAREA spans {float(right):g} by {float(top):g}")

    # Pins and obstructions inside the outline. A polygon is judged by its bounding box.
    for owner, layer, kind, numbers in shapes:
        if layer == "OVERLAP":
            continue
        box = bounds(numbers)
        if box[0] >= box[2] or box[1] >= box[3]:
            faults.append(f"{kind} {' '.join(f'{float(value):g}' for value in numbers)} of the {owner} on {layer} has no area")
        elif not inside(box, outline):
            faults.append(f"{kind} {' '.join(f'{float(value):g}' for value in numbers)} of the {owner} on {layer} reaches outside DIEAREA")

    # OVERLAP against DIEAREA, as one polygon or as rectangles that tile it
    overlap = [(kind, numbers) for owner, layer, kind, numbers in shapes if layer == "OVERLAP"]
    polygons = [numbers for kind, numbers in overlap if kind == "POLYGON"]
    boxes = [bounds(numbers) for kind, numbers in overlap if kind == "RECT"]
    if not overlap:
        faults.append("the LEF has no OVERLAP shape")
    elif polygons and (boxes or len(polygons) > 1):
        faults.append(f"OVERLAP has {len(polygons)} polygons and {len(boxes)} rectangles, not one polygon or only rectangles")
    elif polygons:
        shape = list(zip(polygons[0][::2], polygons[0][1::2]))
        if normalized(shape) != normalized(outline):
            faults.append("the OVERLAP polygon differs from DIEAREA: "
                          + " ".join(f"({float(x):g}, {float(y):g})" for x, y in normalized(shape)))
    else:
        outside = [box for box in boxes if not inside(box, outline)]
        overlaps = sum(1 for index, one in enumerate(boxes) for other in boxes[index + 1:]
                       if max(one[0], other[0]) < min(one[2], other[2]) and max(one[1], other[1]) < min(one[3], other[3]))
        covered = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        if outside or overlaps or covered != abs(polygon_area(outline)):
            faults.append(f"the OVERLAP rectangles do not tile DIEAREA ({len(outside)} reach outside, {overlaps} pairs overlap, "
                          f"{float(covered):g} of {float(abs(polygon_area(outline))):g} um2)")
    return faults


def pin_openings(outline, shapes):
    """Signal pins that an obstruction on their own layer covers or closes off from their nearest edge."""
    faults = []
    edges = lef_outline.outline_edges(outline)
    obstructions = {}
    for owner, layer, kind, numbers in shapes:
        if owner == "obstruction" and layer != "OVERLAP":
            obstructions.setdefault(layer, []).extend(lef_outline.boxes_of(kind, numbers))
    for owner, layer, kind, numbers in shapes:
        if owner == "obstruction":
            continue
        box = bounds(numbers)
        x0, y0, x1, y1 = box
        nearest = lef_outline.nearest_edge(box, edges)
        if nearest is None:
            faults.append(f"{owner} on {layer} faces no edge of DIEAREA")
            continue
        gap, facing, line = nearest
        path = {"north": (x0, y0, x1, line), "south": (x0, line, x1, y1),
                "east": (x0, y0, line, y1), "west": (line, y0, x1, y1)}[facing]
        for obstruction in obstructions.get(layer, []):
            if lef_outline.overlaps(obstruction, box):
                faults.append(f"{owner} on {layer} lies under the obstruction "
                              + " ".join(f"{float(value):g}" for value in obstruction))
                break
            if lef_outline.overlaps(obstruction, path):
                faults.append(f"{owner} on {layer} stands {float(gap):g} um back from the {facing} edge, "
                              + "and the obstruction " + " ".join(f"{float(value):g}" for value in obstruction) + " closes the gap")
                break
    return faults


# Constraints

SOURCE = re.compile(r"(?:^|[;\[{])[ \t]*source(?=\s)", re.M)


def sdc_faults(path):
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise ViewError(f"{path}: empty")
    lines = sorted({text.count("\n", 0, match.end()) + 1 for match in SOURCE.finditer(text)})
    return [f"{path} line {line} sources another file" for line in lines]


CLOCK = re.compile(r"^\s*create_clock\s+(?:.*\s)?-name\s+\{?(\S+?)\}?\s+(?:.*\s)?-period\s+([0-9.]+)", re.M)


def period_faults(path, clock, period):
    """A speed grade's file must define its clock at the grade's period."""
    with open(path) as handle:
        found = [float(value) for name, value in CLOCK.findall(handle.read()) if name == clock]
    if not found:
        raise ViewError(f"{path}: no create_clock of {clock}")
    return [f"{path}: clock {clock} has a period of {value:g} ps, not {period:g}" for value in found if abs(value - period) > 1e-3]


# Liberty

TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"((?:[^"\\]|\\.)*)"|([(){}:;,])|([^\s(){}:;,"\\]+)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def value(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default


def liberty_tokens(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ViewError(f"cannot read the text at offset {position}")
        position = match.end()
        quoted, symbol, word = match.groups()
        if quoted is not None:
            tokens.append(("word", quoted))
        elif symbol:
            tokens.append((symbol, symbol))
        elif word:
            tokens.append(("word", word))
    if position != len(text):
        raise ViewError(f"cannot read the text at offset {position}")
    return tokens


def read_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    root = Group("file", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        kind, text = tokens[index]
        if kind == "}":
            if len(stack) == 1:
                raise ViewError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        if kind == ";":
            index += 1
            continue
        if kind != "word" or index + 1 >= count:
            raise ViewError(f"{path}: unexpected '{text}'")
        name = text
        following = tokens[index + 1][0]
        if following == ":":
            index += 2
            value = []
            while index < count and tokens[index][0] not in (";", "}"):
                value.append(tokens[index][1])
                index += 1
            stack[-1].attributes.setdefault(name, []).append(" ".join(value))
        elif following == "(":
            index += 2
            args = []
            while index < count and tokens[index][0] != ")":
                if tokens[index][0] != ",":
                    args.append(tokens[index][1])
                index += 1
            index += 1
            if index < count and tokens[index][0] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(name, []).append(args)
        else:
            raise ViewError(f"{path}: '{name}' is followed by '{tokens[index + 1][1]}'")
    if len(stack) != 1:
        raise ViewError(f"{path}: unbalanced braces")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def time_scale(library, path):
    unit = re.fullmatch(r"(\d+)\s*(ps|ns)", library.value("time_unit", ""))
    if not unit:
        raise ViewError(f"{path}: no time_unit in ps or ns")
    return int(unit.group(1)) * (1000 if unit.group(2) == "ns" else 1)


def liberty_pins(cell):
    """Every pin group of the cell, bus bits included, by name."""
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                pins[name] = group
        elif group.kind == "bus":
            bus = group.args[0]
            for member in (child for child in group.groups if child.kind == "pin"):
                for name in member.args:
                    span = re.fullmatch(r"(?:.*\[)?(\d+)(?::(\d+))?\]?", name)
                    if span and span.group(2):
                        for bit in bits(bus, int(span.group(1)), int(span.group(2))):
                            pins[bit] = member
                    elif span:
                        pins[f"{bus}[{span.group(1)}]"] = member
                    else:
                        raise ViewError(f"bus {bus} has a pin named {name}")
    return pins


def liberty_view(path, top):
    library = read_liberty(path)
    cells = [group for group in library.groups if group.kind == "cell" and group.args == [top]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {top}")
    scale = time_scale(library, path)
    pins = liberty_pins(cells[0])
    ports = {}
    arcs = {}
    checks = collections.defaultdict(set)
    faults = []
    for name, group in pins.items():
        direction = group.value("direction")
        if direction is None:
            raise ViewError(f"{path}: pin {name} has no direction")
        # An internal pin stands for a point inside the block and is no port
        if direction == "internal":
            continue
        ports[name] = direction
        timings = [child for child in group.groups if child.kind == "timing"]
        # Every register of the block is clocked on a rising edge, so a falling
        # edge arc tells of a divided clock that the model writer misread.
        for timing in timings:
            if "falling" in (timing.value("timing_type") or ""):
                faults.append(f"pin {name} has a {timing.value('timing_type')} arc of {timing.value('related_pin')}, "
                              "but no register of the block is clocked on a falling edge")
        if direction == "output" and group.value("clock") == "true" and not timings:
            faults.append(f"clock output {name} has no arc")
        for timing in timings:
            kind = timing.value("timing_type") or ""
            for check in ("setup", "hold"):
                if kind.startswith(check):
                    checks[name].add(check)
        for timing in timings:
            timing_type = timing.value("timing_type")
            if timing_type not in CORNER_TABLES or (timing_type != "minimum_period" and direction != "output"):
                continue
            key = (name,) + tuple(timing.value(attribute, "") for attribute in ARC_KEYS)
            for table in (child for child in timing.groups if child.kind in CORNER_TABLES[timing_type]):
                numbers = []
                for row in table.attributes.get("values", [[]])[0]:
                    numbers.extend(float(number) for number in row.split(","))
                if not numbers:
                    raise ViewError(f"{path}: {table.kind} of {name} has no values")
                table_key = key + (table.kind,)
                if table_key in arcs:
                    raise ViewError(f"{path}: two {table.kind} tables for {' '.join(filter(None, key))}")
                arcs[table_key] = min(numbers) * scale
    return ports, arcs, checks, faults


# Comparisons

def compare_ports(reference_name, reference, name, ports):
    faults = []
    for port in sorted(set(reference) - set(ports)):
        faults.append(f"{port} is in the {reference_name} but not in {name}")
    for port in sorted(set(ports) - set(reference)):
        faults.append(f"{port} is in {name} but not in the {reference_name}")
    for port in sorted(set(ports) & set(reference)):
        if ports[port] != reference[port]:
            faults.append(f"{port} is {reference[port]} in the {reference_name} and {ports[port]} in {name}")
    return faults


def arc_name(key):
    pin, related, timing_type, _, condition, when, table = key
    text = f"{pin} from {related} ({timing_type}, {table}"
    if condition:
        text += f", sdf_cond {condition}"
    if when:
        text += f", when {when}"
    return text + ")"


def compare_corners(slow_name, slow_arcs, fast_name, fast_arcs):
    faults = []
    for key in sorted(set(slow_arcs) ^ set(fast_arcs)):
        where = slow_name if key in slow_arcs else fast_name
        faults.append(f"{arc_name(key)} is only in {where}")
    ratios = []
    for key in sorted(set(slow_arcs) & set(fast_arcs)):
        slow, fast = slow_arcs[key], fast_arcs[key]
        if fast >= slow:
            faults.append(f"{arc_name(key)} is not faster in {fast_name}: {fast:.1f} ps against {slow:.1f} ps")
        if slow > 0:
            ratios.append(fast / slow)
    return faults, ratios


def report(faults, title):
    for fault in faults[:SHOWN]:
        print(f"  {fault}")
    if len(faults) > SHOWN:
        print(f"  and {len(faults) - SHOWN} more {title}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="rpe")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, whose DIEAREA the LEF must follow")
    parser.add_argument("--sdc", action="append", required=True, help="constraints that must read without other files")
    parser.add_argument("--pins", help="pin table to hold to the LEF's signal pins")
    parser.add_argument("--supply-layer", default="M7", help="layer that every supply pin must have")
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("SLOW", "FAST"),
                        help="slow and fast Liberty of one mode")
    parser.add_argument("--port", default="tx_ack_valid", help="output whose clock-to-output is printed")
    parser.add_argument("--period", nargs=3, action="append", default=[], metavar=("SDC", "CLOCK", "PS"),
                        help="constraints that must define CLOCK at PS")
    parser.add_argument("--checked", nargs=2, action="append", default=[], metavar=("LIBERTY", "PORT"),
                        help="an input that must have setup and hold checks in one of the --pair models")
    args = parser.parse_args()

    failed = False
    try:
        netlist = netlist_ports(args.netlist, args.top)
        print(f"netlist {args.netlist}: {len(netlist)} ports")

        lef, supplies = lef_ports(args.lef, args.top)
        print(f"LEF {args.lef}: {len(lef)} signal pins, supplies "
              + ", ".join(f"{name} ({use.lower()}, {' '.join(sorted(layers))})" for name, (use, layers) in sorted(supplies.items())))
        faults = compare_ports("netlist", netlist, "the LEF", lef)
        uses = {use for use, _ in supplies.values()}
        for use in ("POWER", "GROUND"):
            if use not in uses:
                faults.append(f"the LEF has no {use.lower()} pin")
        for name, (use, layers) in sorted(supplies.items()):
            if args.supply_layer not in layers:
                faults.append(f"supply pin {name} has no shape on {args.supply_layer}")
        if faults:
            failed = True
            print(f"LEF against the netlist: {len(faults)} faults")
            report(faults, "LEF faults")

        outline = die_outline(args.def_file)
        size, shapes = lef_shapes(args.lef, args.top)
        print(f"outline {args.def_file}: " + " ".join(f"({float(x):g}, {float(y):g})" for x, y in outline)
              + f", LEF: {sum(1 for shape in shapes if shape[0] == 'obstruction' and shape[1] != 'OVERLAP')} obstruction shapes, "
              + f"{sum(1 for shape in shapes if shape[0] != 'obstruction')} pin shapes")
        faults = compare_outline(outline, size, shapes)
        if faults:
            failed = True
            print(f"LEF against DIEAREA: {len(faults)} faults")
            report(faults, "outline faults")
        faults = pin_openings(outline, [shape for shape in shapes if shape[0] == "obstruction"
                                        or shape[0][len("pin "):] not in supplies])
        print("signal pins open to their edges: " + ("all" if not faults else f"{len(faults)} faults"))
        if faults:
            failed = True
            report(faults, "pin opening faults")

        for path in args.sdc:
            faults = sdc_faults(path)
            print(f"constraints {path}: " + ("stand alone" if not faults else f"{len(faults)} faults"))
            if faults:
                failed = True
                report(faults, "constraint faults")

        for path, clock, period in args.period:
            faults = period_faults(path, clock, float(period))
            print(f"constraints {path}: {clock} " + ("at " + period + " ps" if not faults else "at another period"))
            if faults:
                failed = True
                report(faults, "period faults")

        if args.pins:
            with open(args.pins, newline="") as handle:
                listed = [row["pin"] for row in csv.DictReader(handle)]
            print(f"pin table {args.pins}: {len(listed)} pins")
            faults = [f"{pin} is in the LEF but not in the pin table" for pin in sorted(set(lef) - set(listed))]
            faults += [f"{pin} is in the pin table but not in the LEF" for pin in sorted(set(listed) - set(lef))]
            faults += [f"{pin} is listed {count} times" for pin, count in sorted(collections.Counter(listed).items()) if count > 1]
            if faults:
                failed = True
                print(f"pin table against the LEF: {len(faults)} faults")
                report(faults, "pin table faults")

        checked = collections.defaultdict(list)
        for path, port in args.checked:
            checked[path].append(port)
        unread = sorted(set(checked) - {path for pair in args.pair for path in pair})
        if unread:
            raise ViewError(f"{unread[0]} is given to --checked but not to --pair")
        for slow_path, fast_path in args.pair:
            views = {}
            for path in (slow_path, fast_path):
                ports, arcs, checks, faults = liberty_view(path, args.top)
                views[path] = arcs
                faults += compare_ports("netlist", netlist, path, ports)
                for port in checked.get(path, []):
                    missing = [check for check in ("setup", "hold") if check not in checks.get(port, set())]
                    if missing:
                        faults.append(f"{port} has no {' and no '.join(missing)} check in {path}")
                    else:
                        print(f"Liberty {path}: {port} has setup and hold checks")
                periods = sum(1 for key in arcs if key[2] == "minimum_period")
                print(f"Liberty {path}: {len(ports)} ports, {len(arcs) - periods} clock-to-output and {periods} period tables")
                if faults:
                    failed = True
                    print(f"{path}: {len(faults)} faults")
                    report(faults, "Liberty faults")
            slow_arcs, fast_arcs = views[slow_path], views[fast_path]
            if not slow_arcs or not fast_arcs:
                raise ViewError(f"no clock-to-output or period tables to compare in {slow_path} and {fast_path}")
            faults, ratios = compare_corners(slow_path, slow_arcs, fast_path, fast_arcs)
            print(f"timing, {fast_path} against {slow_path}: {len(ratios)} tables, "
                  f"fast over slow {min(ratios):.3f} to {max(ratios):.3f}")
            for key in sorted(key for key in slow_arcs if key[0] == args.port and key in fast_arcs):
                print(f"  {arc_name(key)}: slow {slow_arcs[key]:.1f} ps, fast {fast_arcs[key]:.1f} ps")
            if faults:
                failed = True
                print(f"timing: {len(faults)} faults")
                report(faults, "timing faults")
    except (OSError, ValueError, ViewError, lef_outline.OutlineError) as error:
        print(f"views: cannot check: {error}")
        print("VIEWS FAIL")
        return 1

    print("VIEWS FAIL" if failed else "VIEWS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
