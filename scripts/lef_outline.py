#!/usr/bin/env python3
"""Clip a block abstract's obstructions to the die outline of a DEF, open each signal pin to its edge, and add the outline as an OVERLAP shape."""

import argparse
import fractions
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# The router keeps 72 nm from a wide obstruction on M4 and M5, so an opening of
# one 48 nm track beside the pin left most pins without an access point. Two
# tracks on each side gave every pin one.
OPENING_TRACKS = 2


class OutlineError(Exception):
    pass


def number(text):
    try:
        return fractions.Fraction(text)
    except ValueError:
        raise OutlineError(f"'{text}' is not a number") from None


def decimal(value):
    """Exact decimal text of a fraction whose denominator is a power of ten."""
    sign = "-" if value < 0 else ""
    value = abs(value)
    whole, rest = divmod(value.numerator, value.denominator)
    digits = ""
    while rest and len(digits) < 12:
        rest *= 10
        digit, rest = divmod(rest, value.denominator)
        digits += str(digit)
    if rest:
        raise OutlineError(f"{float(value)} has no short decimal form")
    return sign + str(whole) + (f".{digits}" if digits else "")


# Die outline

def die_outline(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\b(.*?);", text, re.M | re.S)
    if not units or not die:
        raise OutlineError(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    points = [(fractions.Fraction(int(x), scale), fractions.Fraction(int(y), scale)) for x, y in POINT.findall(die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(points) < 4:
        raise OutlineError(f"{path}: DIEAREA has {len(points)} points")
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 != x1 and y0 != y1:
            raise OutlineError(f"{path}: DIEAREA edge ({x0}, {y0}) to ({x1}, {y1}) is neither horizontal nor vertical")
    # LEF shapes count from the macro's lower left corner.
    left = min(x for x, _ in points)
    bottom = min(y for _, y in points)
    return [(x - left, y - bottom) for x, y in points]


def rectangles(points):
    """A rectilinear polygon as rectangles, one band of y at a time."""
    edges = [(x0, min(y0, y1), max(y0, y1)) for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]) if x0 == x1 and y0 != y1]
    levels = sorted({y for _, y in points})
    bands = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        if len(crossings) % 2:
            raise OutlineError("polygon does not close")
        for left, right in zip(crossings[::2], crossings[1::2]):
            bands.append((left, bottom, right, top))
    # Join bands of the same width that touch, so the L gives two rectangles
    joined = []
    for box in sorted(bands, key=lambda box: (box[0], box[2], box[1])):
        if joined and joined[-1][0] == box[0] and joined[-1][2] == box[2] and joined[-1][3] == box[1]:
            joined[-1] = (box[0], joined[-1][1], box[2], box[3])
        else:
            joined.append(box)
    return joined


def track_steps(path):
    """Track pitch of each layer and direction in microns, from the DEF's TRACKS statements."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise OutlineError(f"{path}: no UNITS")
    steps = {}
    for axis, step, layer in re.findall(r"^\s*TRACKS\s+([XY])\s+-?\d+\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        steps[(layer, axis)] = fractions.Fraction(int(step), int(units.group(1)))
    if not steps:
        raise OutlineError(f"{path}: no TRACKS")
    return steps


def outline_edges(points):
    """Each side of the outline as (facing, line, low, high), facing away from the block."""
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and y0 != y1:
            low, high = min(y0, y1), max(y0, y1)
            probe = (x0 + fractions.Fraction(1, 10000), (low + high) / 2)
            edges.append(("west" if contains(points, probe) else "east", x0, low, high))
        elif y0 == y1 and x0 != x1:
            low, high = min(x0, x1), max(x0, x1)
            probe = ((low + high) / 2, y0 + fractions.Fraction(1, 10000))
            edges.append(("south" if contains(points, probe) else "north", y0, low, high))
    return edges


def contains(points, point):
    x, y = point
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and x0 > x and min(y0, y1) < y < max(y0, y1):
            crossings += 1
    return crossings % 2 == 1


def nearest_edge(box, edges):
    """The nearest edge that a shape faces, as (gap, facing, line), or None."""
    x0, y0, x1, y1 = box
    nearest = None
    for facing, line, low, high in edges:
        if facing in ("north", "south"):
            along = min(x1, high) - max(x0, low)
            gap = line - y1 if facing == "north" else y0 - line
        else:
            along = min(y1, high) - max(y0, low)
            gap = line - x1 if facing == "east" else x0 - line
        if along > 0 and gap >= 0 and (nearest is None or gap < nearest[0]):
            nearest = (gap, facing, line)
    return nearest


def opening(box, edges, steps, layer, tracks):
    """The strip from a pin shape to its nearest edge, some tracks wider on each side, or None if it faces no edge."""
    x0, y0, x1, y1 = box
    nearest = nearest_edge(box, edges)
    if nearest is None:
        return None
    _, facing, line = nearest
    if facing in ("north", "south"):
        track = steps.get((layer, "X"))
        if track is None:
            raise OutlineError(f"the DEF has no X tracks on {layer}")
        return (x0 - tracks * track, min(y0, line), x1 + tracks * track, max(y1, line)), facing
    track = steps.get((layer, "Y"))
    if track is None:
        raise OutlineError(f"the DEF has no Y tracks on {layer}")
    return (min(x0, line), y0 - tracks * track, max(x1, line), y1 + tracks * track), facing


def overlaps(first, second):
    return max(first[0], second[0]) < min(first[2], second[2]) and max(first[1], second[1]) < min(first[3], second[3])


def subtract(box, cut):
    """What is left of a rectangle once another is taken out of it."""
    if not overlaps(box, cut):
        return [box]
    x0, y0, x1, y1 = box
    u0, v0, u1, v1 = max(x0, cut[0]), max(y0, cut[1]), min(x1, cut[2]), min(y1, cut[3])
    pieces = [(x0, y0, x1, v0), (x0, v1, x1, y1), (x0, v0, u0, v1), (u1, v0, x1, v1)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


class Grid:
    """Rectangles filed by the 10 um squares they touch."""

    SIZE = 10

    def __init__(self):
        self.cells = {}

    def keys(self, box):
        for i in range(int(box[0] // self.SIZE), int(box[2] // self.SIZE) + 1):
            for j in range(int(box[1] // self.SIZE), int(box[3] // self.SIZE) + 1):
                yield i, j

    def add(self, box, item):
        for key in self.keys(box):
            self.cells.setdefault(key, []).append((box, item))

    def near(self, box):
        found = {}
        for key in self.keys(box):
            for other, item in self.cells.get(key, []):
                if overlaps(box, other):
                    found[id(item)] = (other, item)
        return list(found.values())


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def clip(box, pieces):
    """The parts of a rectangle inside the outline, or the rectangle itself where it lies wholly inside."""
    result = []
    for left, bottom, right, top in pieces:
        cut = (max(box[0], left), max(box[1], bottom), min(box[2], right), min(box[3], top))
        if cut[0] < cut[2] and cut[1] < cut[3]:
            result.append(cut)
    if sum(area(cut) for cut in result) == area(box):
        return [box]
    return result


# Abstract

def obstruction_section(text, top):
    macro = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$.*?^\s*END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise OutlineError(f"no MACRO {top}")
    if re.search(r"^\s*ORIGIN\s+(?!0\s+0\s*;)", macro.group(0), re.M):
        raise OutlineError(f"MACRO {top} has an ORIGIN other than 0 0")
    sections = list(re.finditer(r"^[ \t]*OBS[ \t]*$(.*?)^[ \t]*END[ \t]*$\n?", macro.group(0), re.M | re.S))
    if len(sections) > 1:
        raise OutlineError(f"MACRO {top} has {len(sections)} OBS sections")
    if not sections:
        closing = list(re.finditer(rf"^[ \t]*END\s+{re.escape(top)}\s*$", macro.group(0), re.M))[-1]
        return macro.start() + closing.start(), macro.start() + closing.start(), ""
    section = sections[0]
    return macro.start() + section.start(), macro.start() + section.end(), section.group(1)


def read_obstructions(body):
    """The section's statements as (layer text, shape kind, mask text, numbers)."""
    shapes = []
    layer = None
    for statement in (" ".join(part.split()) for part in body.split(";")):
        if not statement:
            continue
        words = statement.split()
        keyword = words[0]
        if keyword == "LAYER":
            layer = statement
            continue
        if keyword not in ("RECT", "POLYGON"):
            raise OutlineError(f"cannot clip the OBS statement '{statement}'")
        if layer is None:
            raise OutlineError(f"'{statement}' comes before any LAYER")
        mask = ""
        values = words[1:]
        if values[:1] == ["MASK"]:
            mask, values = f"MASK {values[1]} ", values[2:]
        numbers = [number(value) for value in values]
        if keyword == "RECT" and len(numbers) != 4 or keyword == "POLYGON" and (len(numbers) < 8 or len(numbers) % 2):
            raise OutlineError(f"cannot read '{statement}'")
        shapes.append((layer, keyword, mask, numbers))
    return shapes


def signal_pins(text, top):
    """Every RECT of the macro's signal pins as (pin, layer, box)."""
    macro = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    shapes = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = None
        for statement in (" ".join(part.split()) for part in body.split(";")):
            words = statement.split()
            while words[:1] in (["PORT"], ["END"]):
                words = words[1:]
            statement = " ".join(words)
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                values = words[3:] if words[1:2] == ["MASK"] else words[1:]
                if layer is None or len(values) != 4:
                    raise OutlineError(f"cannot read '{statement}' of pin {name}")
                shapes.append((name, layer, boxes_of("RECT", [number(value) for value in values])[0]))
            elif words[:1] == ["POLYGON"]:
                raise OutlineError(f"pin {name} has a polygon, which the openings do not handle")
    if not shapes:
        raise OutlineError(f"MACRO {top} has no signal pin shapes")
    return shapes


def real_shapes(path, top, layers):
    """Obstruction rectangles on the given layers of an abstract written without growth, which are the block's own metal."""
    shapes = {layer: [] for layer in layers}
    with open(path) as handle:
        text = handle.read()
    _, _, body = obstruction_section(text, top)
    layer = None
    for statement in (" ".join(part.split()) for part in body.split(";")):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif layer in shapes:
            values = words[3:] if words[1:2] == ["MASK"] else words[1:]
            if words[0] not in ("RECT", "POLYGON"):
                raise OutlineError(f"{path}: cannot read '{statement}'")
            shapes[layer].extend(boxes_of(words[0], [number(value) for value in values]))
    return shapes


def boxes_of(kind, numbers):
    if kind == "RECT":
        x0, y0, x1, y1 = numbers
        return [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
    points = list(zip(numbers[::2], numbers[1::2]))
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 != x1 and y0 != y1:
            raise OutlineError("an obstruction polygon has a slanted edge")
    return rectangles(points)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="rpe")
    parser.add_argument("--real", required=True, help="abstract of the same database written without growth")
    parser.add_argument("--tracks", type=int, default=OPENING_TRACKS, help="free tracks on each side of a pin's opening")
    parser.add_argument("abstract", help="LEF abstract as written")
    parser.add_argument("def_file", help="DEF whose DIEAREA is the outline and whose TRACKS give the pitches")
    parser.add_argument("output", help="LEF to write")
    args = parser.parse_args()

    try:
        outline = die_outline(args.def_file)
        pieces = rectangles(outline)
        edges = outline_edges(outline)
        steps = track_steps(args.def_file)
        with open(args.abstract) as handle:
            text = handle.read()
        start, end, body = obstruction_section(text, args.top)
        shapes = read_obstructions(body)
        pins = signal_pins(text, args.top)

        # Openings from each signal pin to its edge
        openings = Grid()
        faces = {}
        for name, layer, box in pins:
            found = opening(box, edges, steps, layer, args.tracks)
            if found is None:
                raise OutlineError(f"pin {name} on {layer} faces no edge of the outline")
            strip, facing = found
            openings.add(strip, (layer, strip, box))
            faces[facing] = faces.get(facing, 0) + 1
        real = real_shapes(args.real, args.top, {layer for _, layer, _ in pins})
    except (OSError, OutlineError) as error:
        print(f"outline: {error}")
        return 1

    # Clip every shape to the outline, then cut the openings out of it
    layers = {}
    before = 0
    dropped = 0
    replaced = 0
    for layer, kind, mask, numbers in shapes:
        if layer.split()[1] == "OVERLAP":
            replaced += 1
            continue
        before += 1
        kept = [piece for box in boxes_of(kind, numbers) for piece in clip(box, pieces)]
        if not kept:
            dropped += 1
        name = layer.split()[1]
        opened = []
        for piece in kept:
            parts = [piece]
            for strip, (strip_layer, _, _) in openings.near(piece):
                if strip_layer == name:
                    parts = [part for whole in parts for part in subtract(whole, strip)]
            opened.extend(parts)
        layers.setdefault(layer, []).extend(f"{mask}{' '.join(decimal(value) for value in piece)}" for piece in opened)

    # The block's own metal inside an opening stays obstructed, except where it
    # overlaps a pin, since that is the pin's own net. A track beside a pin can
    # carry another net's wire up to the edge.
    kept_real = 0
    for layer, boxes in real.items():
        grid = Grid()
        for box in boxes:
            grid.add(box, box)
        pin_boxes = [box for _, pin_layer, box in pins if pin_layer == layer]
        found = set()
        strips = {strip for strip, (strip_layer, _, _) in
                  (entry for cell in openings.cells.values() for entry in cell) if strip_layer == layer}
        for strip in sorted(strips):
            for box, _ in grid.near(strip):
                if box in found or any(overlaps(box, pin_box) for pin_box in pin_boxes):
                    continue
                found.add(box)
                piece = (max(box[0], strip[0]), max(box[1], strip[1]), min(box[2], strip[2]), min(box[3], strip[3]))
                layers.setdefault(f"LAYER {layer}", []).append(" ".join(decimal(value) for value in piece))
                kept_real += 1

    lines = ["  OBS"]
    after = 0
    for layer, boxes in layers.items():
        if boxes:
            lines.append(f"    {layer} ;")
            lines.extend(f"     RECT  {box} ;" for box in boxes)
            after += len(boxes)
    # The outline as one polygon on OVERLAP, so the top can place another block in the notch
    lines.append("    LAYER OVERLAP ;")
    lines.append("     POLYGON  " + "  ".join(f"{decimal(x)} {decimal(y)}" for x, y in outline) + " ;")
    lines.append("  END")

    with open(args.output, "w") as handle:
        handle.write(text[:start] + "\n".join(lines) + "\n" + text[end:])
    corners = " ".join(f"({decimal(x)}, {decimal(y)})" for x, y in outline)
    print(f"outline: {len(outline)} corners {corners}, {len(pieces)} rectangles")
    print(f"outline: {before} obstruction shapes in, {after} out, {dropped} wholly outside dropped"
          + (f", {replaced} OVERLAP shapes replaced" if replaced else ""))
    print(f"outline: {len(pins)} signal pin shapes opened to their edges ("
          + ", ".join(f"{count} facing {facing}" for facing, count in sorted(faces.items()))
          + f"), {kept_real} shapes of the block's own metal kept in the openings")
    print(f"outline: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
