#!/usr/bin/env python3
"""Edit a timing model as the model writer gave it: the arcs of the divided clocks, and a guard on input hold checks."""

import argparse
import bisect
import json
import re
import sys


class ModelError(Exception):
    pass


# Liberty groups
# Only what the edit needs is parsed: each group's kind, arguments, simple
# attributes, child groups and its span in the text.

class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.body = None
        self.attributes = {}
        self.complex = {}
        self.children = []

    def value(self, name, default=None):
        return self.attributes.get(name, default)


TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+|\s+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word, match.start(), match.end()


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    stream = list(tokens(text))
    position = 0

    def group(start_index):
        nonlocal position
        word, start, _ = stream[start_index]
        position = start_index + 2
        args = []
        while stream[position][0] != ")":
            if stream[position][0] != ",":
                args.append(unquote(stream[position][0]))
            position += 1
        position += 1
        if stream[position][0] != "{":
            raise ModelError(f"group {word} at offset {start} has no body")
        result = Group(word, args, start)
        result.body = stream[position][2]
        position += 1
        while stream[position][0] != "}":
            name = stream[position][0]
            following = stream[position + 1][0]
            if following == ":":
                value = stream[position + 2][0]
                result.attributes[name] = unquote(value)
                position += 3
                if stream[position][0] == ";":
                    position += 1
            elif following == "(":
                close = position + 2
                depth = 1
                while depth:
                    depth += {"(": 1, ")": -1}.get(stream[close][0], 0)
                    close += 1
                if close < len(stream) and stream[close][0] == "{":
                    result.children.append(group(position))
                else:
                    result.complex.setdefault(name, []).append(
                        [unquote(item[0]) for item in stream[position + 2:close - 1] if item[0] != ","])
                    position = close
                    if stream[position][0] == ";":
                        position += 1
            else:
                raise ModelError(f"cannot read '{name} {following}' at offset {stream[position][1]}")
        result.end = stream[position][2]
        position += 1
        return result

    if stream[0][0] != "library":
        raise ModelError("the file does not begin with a library group")
    return group(0)


def numbers(text):
    return [float(item) for item in text.split(",")]


# Tables

def interpolate(points, values, x):
    """Linear in x, and extended beyond the ends by the nearest segment."""
    index = min(max(bisect.bisect_left(points, x), 1), len(points) - 1)
    x0, x1 = points[index - 1], points[index]
    y0, y1 = values[index - 1], values[index]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def bilinear(slews, loads, grid, slew, load):
    rows = [interpolate(loads, grid[row * len(loads):(row + 1) * len(loads)], load) for row in range(len(slews))]
    return interpolate(slews, rows, slew)


def format_values(rows):
    text = ",\\\n".join('"' + ",".join(f"{value:.3f}" for value in row) + '"' for row in rows)
    return f" values({text});"


class Template:
    def __init__(self, group):
        self.name = group.args[0]
        self.variables = [group.value(f"variable_{axis}") for axis in (1, 2, 3) if group.value(f"variable_{axis}")]
        self.indices = [numbers(group.complex[f"index_{axis}"][0][0]) for axis in range(1, len(self.variables) + 1)]


def table_rows(table):
    rows = [numbers(row) for row in table.complex["values"][0]]
    if not rows:
        raise ModelError(f"{table.kind} has no values")
    return rows


def shifted(table, template, variable, shift):
    """The table's rows with shift(x) added, x being the index along variable."""
    if variable not in template.variables:
        raise ModelError(f"{table.kind}({template.name}) has no {variable} axis")
    rows = table_rows(table)
    axis = template.variables.index(variable)
    if "index_1" in table.complex or "index_2" in table.complex:
        raise ModelError(f"{table.kind}({template.name}) has indices of its own")
    index = template.indices[axis]
    if axis == 0 and len(template.variables) == 2:
        return [[value + shift(index[row]) for value in values] for row, values in enumerate(rows)]
    if len(template.variables) == 1 or axis == 1:
        return [[value + shift(index[column]) for column, value in enumerate(values)] for values in rows]
    raise ModelError(f"{table.kind}({template.name}) has {len(template.variables)} axes")


# Edit

class Edit:
    def __init__(self, text, measured, early, late, guard):
        self.text = text
        self.library = parse(text)
        if self.library.value("time_unit") != "1ps":
            raise ModelError(f"time unit {self.library.value('time_unit')}, not 1ps")
        self.measured = measured or {"clocks": {}, "ports": {}}
        self.early = early
        self.late = late
        self.guard = guard
        self.root = self.measured.get("root_port")
        self.slews = self.measured.get("slews", [])
        self.loads = self.measured.get("loads", [])
        self.templates = {group.args[0]: Template(group) for group in self.library.children
                          if group.kind == "lu_table_template"}
        self.replacements = []
        self.counts = {}

    def curve(self, clock, key, divisor=1.0):
        values = self.measured["clocks"][clock][key]
        if len(values) != len(self.slews):
            raise ModelError(f"{clock} {key} has {len(values)} values for {len(self.slews)} slews")
        return lambda slew: interpolate(self.slews, values, slew) / divisor

    def cell(self, name):
        cells = [group for group in self.library.children if group.kind == "cell" and group.args == [name]]
        if len(cells) != 1:
            raise ModelError(f"{len(cells)} cells named {name}")
        return cells[0]

    def pins(self, cell):
        for group in cell.children:
            if group.kind == "pin":
                yield group
            elif group.kind == "bus":
                yield from (child for child in group.children if child.kind == "pin")

    # A data arc launched by a divided clock, or a check of one, and the
    # guard on every hold check of an input
    def rewrite(self, pin, timing, clock):
        kind = timing.value("timing_type")
        early = "sdf_cond" in timing.attributes
        rising = {"falling_edge": "rising_edge", "setup_falling": "setup_rising", "hold_falling": "hold_rising"}
        hold = kind in ("hold_rising", "hold_falling")
        guard = self.guard if hold else 0.0
        related, new_kind = timing.value("related_pin"), kind
        shift, variable, names = (lambda slew: guard), "related_pin_transition", ("rise_constraint", "fall_constraint")
        if clock is not None:
            if kind not in rising:
                raise ModelError(f"pin {pin.args[0]}: no rule for a {kind} arc of {self.root}")
            related, new_kind = clock, rising[kind]
            if kind == "falling_edge":
                # Launch from the mux rise, less the clock arc that now leads to it
                mux = self.curve(clock, "mux_min_rise" if early else "mux_max_rise", self.early if early else self.late)
                shift, variable, names = (lambda slew: -mux(slew)), "input_net_transition", ("cell_rise", "cell_fall")
            elif kind == "setup_falling":
                shift = self.curve(clock, "mux_min_rise")
            else:
                mux = self.curve(clock, "mux_max_rise")
                shift = lambda slew: guard - mux(slew)

        lines = ["timing() {", f'        related_pin : "{related}";', f"        timing_type : {new_kind};"]
        for attribute, value in timing.attributes.items():
            if attribute not in ("related_pin", "timing_type"):
                lines.append(f'        {attribute} : "{value}";' if attribute == "sdf_cond" else f"        {attribute} : {value};")
        for table in timing.children:
            template = self.templates.get(table.args[0])
            if template is None:
                raise ModelError(f"pin {pin.args[0]}: template {table.args[0]} is not defined")
            rows = shifted(table, template, variable, shift) if table.kind in names else table_rows(table)
            lines += [f"        {table.kind}({table.args[0]}) {{", format_values(rows), "        }"]
        lines.append("      }")
        self.replacements.append((timing.start, timing.end, "\n".join(lines)))
        key = (related, new_kind + (f" with {self.guard:g} ps" if hold and self.guard else ""))
        self.counts[key] = self.counts.get(key, 0) + 1

    # Arcs of the internal mux pin and of the forwarded clock's port
    def clock_arcs(self, clock, pin):
        entry = self.measured["clocks"][clock]
        slew_axis = ",".join(f"{slew:g}" for slew in self.slews)

        # The top adds the pin's own capacitance to its load, which the flat
        # block held inside, so the load axis is moved by it.
        own = float(pin.value("capacitance"))
        load_axis = ",".join(f"{load + own:g}" for load in self.loads)
        text = [f'    pin("{clock}") {{', "      direction : internal;"]
        for early in (True, False):
            limit, derate = ("min", self.early) if early else ("max", self.late)
            text += ["      timing() {", f'        related_pin : "{self.root}";', "        timing_type : combinational;",
                     "        timing_sense : positive_unate;"]
            if early:
                text.append('        sdf_cond : "1\'b1";')
            for edge in ("rise", "fall"):
                values = [value / derate for value in entry[f"mux_{limit}_{edge}"]]
                text += [f"        cell_{edge}(divided_slew) {{", format_values([values]), "        }",
                         f"        {edge}_transition(divided_slew) {{", format_values([self.slews]), "        }"]
            text.append("      }")
        text.append("    }")

        port = []
        for early in (True, False):
            limit, derate = ("min", self.early) if early else ("max", self.late)
            port += ["      timing() {", f'        related_pin : "{clock}";', "        timing_type : combinational;",
                     "        timing_sense : positive_unate;"]
            if early:
                port.append('        sdf_cond : "1\'b1";')
            for edge in ("rise", "fall"):
                mux = entry[f"mux_{limit}_{edge}"]
                arrival = entry[f"port_{limit}_{edge}"]
                slew = entry[f"port_slew_{limit}_{edge}"]
                width = len(self.loads)
                delay = [[(arrival[row * width + column] - mux[row]) / derate for column in range(width)]
                         for row in range(len(self.slews))]
                # Arrivals are taken within one root period, so a port that
                # reads ahead of its mux has wrapped past a period.
                if min(min(row) for row in delay) <= 0:
                    raise ModelError(f"{clock}: {entry['port']} arrives ahead of the mux output ({limit} {edge}), "
                                     "so an arrival wrapped past the root period")
                transition = [slew[row * width:(row + 1) * width] for row in range(len(self.slews))]
                port += [f"        cell_{edge}({clock}_load) {{", format_values(delay), "        }",
                         f"        {edge}_transition({clock}_load) {{", format_values(transition), "        }"]
            port.append("      }")
        template = (f"lu_table_template({clock}_load) {{\n    variable_1 : input_net_transition;\n"
                    f'    variable_2 : total_output_net_capacitance;\n    index_1("{slew_axis}");\n'
                    f'    index_2("{load_axis}");\n  }}\n  ')
        return "\n".join(text), "\n".join(port), template

    def run(self, cell_name):
        cell = self.cell(cell_name)
        ports = self.measured["ports"]
        seen = set()
        forwarded = {entry["port"]: clock for clock, entry in self.measured["clocks"].items()}
        port_pins = {}
        for pin in self.pins(cell):
            name = pin.args[0]
            if name in forwarded:
                if any(child.kind == "timing" for child in pin.children):
                    raise ModelError(f"the forwarded clock's pin {name} already has arcs")
                port_pins[name] = pin
            for timing in (child for child in pin.children if child.kind == "timing"):
                kind = timing.value("timing_type")
                if self.root is not None and timing.value("related_pin") == self.root and name in ports:
                    self.rewrite(pin, timing, ports[name])
                    seen.add(name)
                elif self.root is not None and timing.value("related_pin") == self.root and kind.endswith("falling"):
                    raise ModelError(f"pin {name} has a {kind} arc of {self.root} but no divided clock")
                elif kind in ("hold_rising", "hold_falling") and self.guard:
                    self.rewrite(pin, timing, None)
        missing = sorted(set(ports) - seen)
        if missing:
            raise ModelError(f"{len(missing)} ports of the divided clocks have no arc of {self.root}, first {missing[0]}")
        if set(port_pins) != set(forwarded):
            raise ModelError(f"forwarded clock pins {sorted(set(forwarded) - set(port_pins))} are not in the model")

        if not forwarded:
            return self.apply()
        pins_text = []
        slew_axis = ",".join(f"{slew:g}" for slew in self.slews)
        templates = ("lu_table_template(divided_slew) {\n    variable_1 : input_net_transition;\n"
                     f'    index_1("{slew_axis}");\n  }}\n  ')
        for port, clock in sorted(forwarded.items()):
            pin = port_pins[port]
            internal, arcs, template = self.clock_arcs(clock, pin)
            pins_text.append(internal)
            templates += template
            closing = self.text.rindex("}", pin.start, pin.end)
            self.replacements.append((closing, closing, arcs.lstrip() + "\n    "))
        first_template = min(group.start for group in self.library.children if group.kind == "lu_table_template")
        self.replacements.append((first_template, first_template, templates))
        cell_end = self.text.rindex("}", cell.start, cell.end)
        self.replacements.append((cell_end, cell_end, "\n".join(pins_text).lstrip() + "\n  "))
        return self.apply()

    def apply(self):
        result = self.text
        for start, end, replacement in sorted(self.replacements, reverse=True):
            result = result[:start] + replacement + result[end:]
        return result


def derates(path):
    """The SDC's early and late derates that hold for every cell."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"set_timing_derate (-early|-late) ([0-9.]+)\s*", line)
            if match:
                if match.group(1) in found:
                    raise ModelError(f"{path}: two {match.group(1)} derates for every cell")
                found[match.group(1)] = float(match.group(2))
    if set(found) != {"-early", "-late"}:
        raise ModelError(f"{path}: no early and late derate for every cell")
    return found["-early"], found["-late"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", default="rpe")
    parser.add_argument("--sdc", required=True, help="the block's resolved SDC, for its derates")
    parser.add_argument("--measured", help="arrivals behind the divided-clock muxes, from the flat block")
    parser.add_argument("--hold-guard", type=float, default=0.0, help="ps added to every hold check of an input")
    parser.add_argument("model", help="timing model as the model writer gave it")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        with open(args.model) as handle:
            text = handle.read()
        measured = None
        if args.measured:
            with open(args.measured) as handle:
                measured = json.load(handle)
        early, late = derates(args.sdc)
        edit = Edit(text, measured, early, late, args.hold_guard)
        result = edit.run(args.cell)
    except (OSError, ValueError, KeyError, IndexError, ModelError) as error:
        print(f"model arcs: {error}")
        return 1

    sources = f"{args.model}" + (f" and {args.measured}" if args.measured else "")
    header = f"/* Written by scripts/model_arcs.py from {sources}, with {args.hold_guard:g} ps on input hold checks */\n"
    with open(args.output, "w") as handle:
        handle.write(header + result)
    for (related, kind), count in sorted(edit.counts.items()):
        print(f"model arcs: {count} {kind} arcs of {related}")
    print(f"model arcs: {args.output}, derates {early} and {late}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
