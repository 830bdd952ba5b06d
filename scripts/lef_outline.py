#!/usr/bin/env python3
"""Clip a block abstract's obstructions to the die outline of a DEF, and add the outline as an OVERLAP shape."""

import argparse
import fractions
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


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
    parser.add_argument("abstract", help="LEF abstract as written")
    parser.add_argument("def_file", help="DEF whose DIEAREA is the outline")
    parser.add_argument("output", help="LEF to write")
    args = parser.parse_args()

    try:
        outline = die_outline(args.def_file)
        pieces = rectangles(outline)
        with open(args.abstract) as handle:
            text = handle.read()
        start, end, body = obstruction_section(text, args.top)
        shapes = read_obstructions(body)
    except (OSError, OutlineError) as error:
        print(f"outline: {error}")
        return 1

    # Clip every shape to the outline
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
        layers.setdefault(layer, []).extend(f"{mask}{' '.join(decimal(value) for value in piece)}" for piece in kept)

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
    print(f"outline: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
