#!/usr/bin/env python3
"""Carry a resolved block SDC to a scratch top that holds the block's timing model, and write the flat copy timed the same way."""

import argparse
import re
import sys

OBJECT_KINDS = ("get_ports", "get_pins", "get_clocks", "get_lib_cells", "get_cells", "get_nets")
PORT_COMMANDS = ("set_load", "set_driving_cell", "set_input_transition", "set_case_analysis",
                 "set_max_transition", "set_max_capacitance", "set_max_fanout")
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")


class SdcError(Exception):
    pass


# Reading

def commands(path):
    """Each command of the file as (line number, text), with continued lines joined."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    result = []
    pending = ""
    start = 0
    for number, line in enumerate(lines, 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        result.append((start, pending + line))
        pending = ""
    if pending:
        raise SdcError(f"{path}: the file ends inside a continued line")
    return result


def words(text):
    """Split a command into Tcl words, keeping bracketed and braced groups whole."""
    result = []
    word = ""
    depth = 0
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
            if depth < 0:
                raise SdcError(f"unbalanced '{character}' in '{text}'")
        if character.isspace() and depth == 0:
            if word:
                result.append(word)
            word = ""
        else:
            word += character
    if depth:
        raise SdcError(f"unbalanced brackets in '{text}'")
    if word:
        result.append(word)
    return result


def objects(word):
    """The objects of one argument: [get_ports {a}], or [list ...] of such queries."""
    word = word.strip()
    if not (word.startswith("[") and word.endswith("]")):
        raise SdcError(f"'{word}' is not an object query")
    inner = words(word[1:-1])
    if inner[0] == "list":
        return [item for part in inner[1:] for item in objects(part)]
    if inner[0] not in OBJECT_KINDS or len(inner) != 2:
        raise SdcError(f"cannot read the query '{word}'")
    names = inner[1]
    if names.startswith("{") and names.endswith("}"):
        names = names[1:-1]
    return [(inner[0], name) for name in names.split()]


def query(kind, names):
    queries = [f"[{kind} {{{name}}}]" for name in names]
    return queries[0] if len(queries) == 1 else "[list " + " ".join(queries) + "]"


def options(items, flags):
    """Options of a command, as a dict of option to value (True for flags), and the remaining words."""
    found = {}
    rest = []
    index = 0
    while index < len(items):
        item = items[index]
        if item in flags:
            found[item] = True
        elif item.startswith("-") and not re.fullmatch(r"-?\d+(\.\d+)?", item):
            if index + 1 >= len(items):
                raise SdcError(f"option {item} has no value")
            found[item] = items[index + 1]
            index += 1
        else:
            rest.append(item)
        index += 1
    return found, rest


# Translation

class Translation:
    def __init__(self, instance):
        self.instance = instance
        self.clock_ports = {}
        self.inside = {}
        self.forwarded = {}
        self.references = {}
        self.dropped = []
        self.lines = []

    def root(self, found, factor, invert):
        """The top clock, total division and inversion behind a generated clock."""
        if "-master_clock" in found:
            master = objects(found["-master_clock"])[0][1]
            if master in self.inside:
                _, root, divide, inverted = self.inside[master]
                return root, divide * factor, inverted != invert
            if master in self.clock_ports.values():
                return master, factor, invert
            raise SdcError(f"master clock {master} is not defined before it is used")
        (kind, source), = objects(found["-source"])
        if kind == "get_ports":
            if source not in self.clock_ports:
                raise SdcError(f"source port {source} carries no clock")
            return self.clock_ports[source], factor, invert
        for pin, root, divide, inverted in self.inside.values():
            if pin == source:
                return root, divide * factor, inverted != invert
        raise SdcError(f"source pin {source} carries no clock of the file")

    def create_clock(self, items, text):
        found, rest = options(items[1:], ("-add",))
        targets = objects(rest[-1])
        if any(kind != "get_ports" for kind, _ in targets):
            raise SdcError("a clock on a pin inside the block cannot be created at the top")
        for _, port in targets:
            self.clock_ports[port] = found["-name"]
        self.lines.append(text)

    def create_generated_clock(self, items):
        found, rest = options(items[1:], ("-add", "-invert", "-combinational"))
        unknown = set(found) - {"-name", "-source", "-master_clock", "-divide_by", "-invert"}
        if unknown:
            raise SdcError(f"generated clock option {sorted(unknown)[0]} is not carried over")
        name = found["-name"]
        (target_kind, target), = objects(rest[-1])
        root, divide, invert = self.root(found, int(found.get("-divide_by", 1)), "-invert" in found)
        if target_kind == "get_pins":
            self.inside[name] = (target, root, divide, invert)
            self.dropped.append(f"generated clock {name} on {target} is inside the block")
            return
        root_port = next(port for port, clock in self.clock_ports.items() if clock == root)
        self.forwarded[name] = (target, root, divide, invert)
        self.lines.append(f"create_generated_clock -name {name} -source [get_ports {{{root_port}}}] "
                          f"-master_clock [get_clocks {{{root}}}] -divide_by {divide}{' -invert' if invert else ''} "
                          f"[get_pins {{{self.instance}/{target}}}]")

    def clock_command(self, items, text):
        """set_clock_uncertainty and set_propagated_clock, kept for clocks that the top has."""
        names = [name for kind, name in objects(items[-1])] if items[-1].startswith("[") else [items[-1]]
        if all(name in self.inside for name in names):
            return
        if any(name in self.inside for name in names):
            raise SdcError("a clock list mixes clocks inside and outside the block")
        self.lines.append(text)

    def exception(self, items, text):
        found, rest = options(items[1:], ("-setup", "-hold", "-rise", "-fall", "-ignore_clock_latency",
                                          "-start", "-end"))
        parts = []
        for option in ("-from", "-through", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"):
            if option not in found:
                continue
            kept = [(kind, name) for kind, name in objects(found[option]) if not (kind == "get_clocks" and name in self.inside)]
            if any(kind not in ("get_clocks", "get_ports") for kind, _ in kept):
                self.dropped.append(f"'{items[0]}' through pins inside the block")
                return
            if not kept:
                self.dropped.append(f"'{items[0]}' {option} only clocks inside the block")
                return
            kinds = {kind for kind, _ in kept}
            if len(kinds) != 1:
                raise SdcError(f"{option} mixes clocks and ports")
            parts.append(f"{option} {query(kinds.pop(), [name for _, name in kept])}")
        flags = " ".join(key for key, value in found.items() if value is True)
        self.lines.append(" ".join(part for part in [items[0], flags, *parts, *rest] if part))

    def port_delay(self, items, text):
        found, rest = options(items[1:], ("-min", "-max", "-rise", "-fall", "-add_delay", "-network_latency_included",
                                          "-source_latency_included", "-clock_fall", "-level_sensitive"))
        clock = objects(found["-clock"])[0][1]
        if clock in self.inside:
            raise SdcError(f"a port budget against {clock}, a clock inside the block")
        if "-reference_pin" in found:
            (kind, pin), = objects(found["-reference_pin"])
            if kind != "get_pins":
                raise SdcError(f"reference {pin} is not a pin")
            self.references.setdefault((clock, pin), 0)
            self.references[(clock, pin)] += 1
            del found["-reference_pin"]
        words_out = [items[0]]
        for key, value in found.items():
            words_out.append(key if value is True else f"{key} {value}")
        self.lines.append(" ".join(words_out + rest))

    def derate(self, items, text):
        if any(item.startswith("[get_lib_cells") or item.startswith("[get_cells") for item in items):
            self.dropped.append("a derate on the block's own cells")
            return
        self.lines.append(text)

    def read(self, path):
        for number, text in commands(path):
            try:
                items = words(text)
                command = items[0]
                if command == "current_design":
                    continue
                if command == "create_clock":
                    self.create_clock(items, text)
                elif command == "create_generated_clock":
                    self.create_generated_clock(items)
                elif command in ("set_clock_uncertainty", "set_propagated_clock"):
                    self.clock_command(items, text)
                elif command in EXCEPTIONS:
                    self.exception(items, text)
                elif command in ("set_input_delay", "set_output_delay"):
                    self.port_delay(items, text)
                elif command == "set_timing_derate":
                    self.derate(items, text)
                elif command in PORT_COMMANDS:
                    if any(kind != "get_ports" for kind, _ in objects(items[-1])):
                        raise SdcError(f"{command} on objects other than ports")
                    self.lines.append(text)
                else:
                    raise SdcError(f"no rule for {command}")
            except (SdcError, KeyError, ValueError, IndexError) as error:
                detail = f"option {error} is missing" if isinstance(error, KeyError) else str(error)
                raise SdcError(f"{path} line {number}: {detail}") from None


def flat_copy(path):
    """The file with every reference pin taken out, so the flat design's budgets count as the top's do."""
    with open(path) as handle:
        text = handle.read()
    return re.subn(r"\s*-reference_pin\s+\[get_pins\s+\{[^}]*\}\]", "", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instance", default="u_rpe")
    parser.add_argument("sdc", help="the block's resolved SDC")
    parser.add_argument("top_sdc", help="SDC to write for the top")
    parser.add_argument("flat_sdc", nargs="?", help="flat SDC to write, without reference pins")
    args = parser.parse_args()

    translation = Translation(args.instance)
    try:
        translation.read(args.sdc)
        flat_text, removed = flat_copy(args.sdc)
    except (OSError, SdcError) as error:
        print(f"top sdc: {error}")
        return 1
    if removed != sum(translation.references.values()):
        print(f"top sdc: {removed} reference pins taken from the flat copy, {sum(translation.references.values())} from the top's")
        return 1

    with open(args.top_sdc, "w") as handle:
        handle.write(f"# {args.sdc} carried to the scratch top by scripts/top_trial_sdc.py\n")
        handle.write("\n".join(translation.lines) + "\n")
    if args.flat_sdc:
        with open(args.flat_sdc, "w") as handle:
            handle.write(flat_text)

    for name, (target, root, divide, invert) in translation.forwarded.items():
        print(f"top sdc: {name} is {root} divided by {divide}{', inverted' if invert else ''} at {args.instance}/{target}")
    for (clock, pin), count in sorted(translation.references.items()):
        print(f"top sdc: {count} budgets on {clock} lose their reference pin {pin}")
    for note in sorted(set(translation.dropped)):
        print(f"top sdc: left out, {note} ({translation.dropped.count(note)})")
    print(f"top sdc: {len(translation.lines)} commands in {args.top_sdc}" + (f", flat copy in {args.flat_sdc}" if args.flat_sdc else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
