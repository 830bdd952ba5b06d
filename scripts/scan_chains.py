#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write their lengths and parities."""

import argparse
import gzip
import re
import sys

CHAINS = 8
SCAN_OUTS = {f"scan_out[{chain}]" for chain in range(CHAINS)}


class TraceError(Exception):
    pass


# Liberty boolean functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def evaluate(function, values):
    """Value of a Liberty function, with space or * as AND, + or | as OR, ^ as XOR."""
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(function):
        tokens.append(name or constant or symbol)
    tokens = [token for token in tokens if token.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def both():
        value = single()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= single()
        return value

    def single():
        token = take()
        if token == "!":
            value = 1 - single()
        elif token == "(":
            value = either()
            if take() != ")":
                raise ValueError(function)
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise ValueError(function)
        while peek() == "'":
            take()
            value = 1 - value
        return value

    value = either()
    if position != len(tokens):
        raise ValueError(function)
    return value


# Liberty cells
# Only the groups and attributes that matter here are picked out. Their order in
# the file gives their owner, because in these libraries a pin's direction and
# function, and a register's next state, come before any nested group that could
# carry an attribute of the same name.

LIBERTY_ITEM = re.compile(
    r"\b(?:(cell|pin|bus|ff|latch)\s*\(\s*\"?([^)\"]*?)\"?\s*\)"
    r"|(direction|function|next_state|data_in)\s*:\s*\"?([^\";]*))")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.latch = False
        self.role = "logic"
        self.scan_input = None
        self.inversion = 0

    def classify(self):
        """Sort the cell into buffer, inverter, scan flop, latch or other logic."""
        functions = [function for function in self.outputs.values() if function]
        if self.state is None and len(self.inputs) == 1 and len(functions) == 1:
            pin = self.inputs[0]
            table = [evaluate(functions[0], {pin: value}) for value in (0, 1)]
            if table in ([0, 1], [1, 0]):
                self.role = "buffer"
                self.scan_input = pin
                self.inversion = table[0]
            return
        if self.state is None or self.next_state is None or len(self.outputs) != 1:
            return
        stored, complement = self.state
        output_function = next(iter(self.outputs.values()))
        if self.latch:
            data = self.next_state.strip()
            if data not in self.inputs:
                return
            self.role = "latch"
            self.scan_input = data
        elif "SI" in self.inputs and "SE" in self.inputs:
            self.role = "scan flop"
            self.scan_input = "SI"
        else:
            return

        # Stored value, with the scan enable asserted, for each value of the scan input
        others = [pin for pin in self.inputs if pin not in (self.scan_input, "SE")]
        seen = set()
        for scan_value in (0, 1):
            for bits in range(1 << len(others)):
                values = {pin: (bits >> index) & 1 for index, pin in enumerate(others)}
                values[self.scan_input] = scan_value
                values["SE"] = 1
                if self.latch:
                    state = values[self.scan_input]
                else:
                    state = evaluate(self.next_state, values)
                output = evaluate(output_function, {stored: state, complement: 1 - state})
                seen.add(output ^ scan_value)
        if len(seen) != 1:
            self.role = "logic"
            return
        self.inversion = seen.pop()


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        group = None
        for match in LIBERTY_ITEM.finditer(text):
            kind, argument, attribute, value = match.groups()
            if kind == "cell":
                cell = cells.setdefault(argument, Cell(argument))
                group = None
            elif cell is None:
                continue
            elif kind in ("pin", "bus"):
                group = argument
            elif kind in ("ff", "latch"):
                cell.state = tuple(part.strip() for part in argument.split(","))
                cell.latch = kind == "latch"
                group = kind
            elif attribute == "direction" and group not in (None, "ff", "latch"):
                if value.strip() == "output":
                    cell.outputs.setdefault(group, None)
                elif value.strip() == "input" and group not in cell.inputs:
                    cell.inputs.append(group)
            elif attribute == "function" and group in cell.outputs:
                cell.outputs[group] = value.strip()
            elif attribute in ("next_state", "data_in") and group in ("ff", "latch"):
                cell.next_state = value.strip()
    for cell in cells.values():
        try:
            cell.classify()
        except ValueError:
            cell.role = "unreadable"
    return cells


# Netlist

NETLIST_TOKEN = re.compile(
    r"\\\S+(?:\s*\[\s*\d+\s*\])?|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|\S")
DECLARATION = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "module"}


def net_name(token):
    return re.sub(r"\s+", "", token.lstrip("\\"))


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        self.instances = {}
        self.loads = {}
        modules = 0
        statement = []
        for token in NETLIST_TOKEN.findall(text):
            if token == "module":
                modules += 1
            if token == ";" or token == "endmodule":
                self.add(statement)
                statement = []
            else:
                statement.append(token)
        if modules != 1:
            raise TraceError(f"{path} holds {modules} modules, and only a flat netlist is traced")

    def add(self, tokens):
        try:
            self.add_statement(tokens)
        except IndexError:
            raise TraceError(f"cannot read the statement '{' '.join(tokens[:6])} ...'")

    def add_statement(self, tokens):
        if not tokens or tokens[0] in DECLARATION:
            return
        if tokens[0] == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                raise TraceError(f"cannot read 'assign {' '.join(tokens[1:])}'")
            source, target = net_name(tokens[3]), net_name(tokens[1])
            self.loads.setdefault(source, []).append(("assign", target))
            return
        if len(tokens) < 3 or tokens[2] != "(":
            raise TraceError(f"cannot read the statement '{' '.join(tokens[:6])} ...'")
        master, name = tokens[0], net_name(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] == ".":
            pin = net_name(tokens[index + 1])
            if tokens[index + 2] != "(":
                raise TraceError(f"cannot read pin {pin} of {name}")
            index += 3
            nets = []
            while tokens[index] != ")":
                token = tokens[index]
                if token not in ("{", "}", ",") and "'" not in token:
                    nets.append(net_name(token))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == ",":
                index += 1
            pins[pin] = nets
            for net in nets:
                self.loads.setdefault(net, []).append((name, pin))
        if index != len(tokens) - 1 or tokens[index] != ")":
            raise TraceError(f"cannot read the connections of {name}")
        self.instances[name] = (master, pins)


# Chains

def next_stop(netlist, cells, net):
    """Scan inputs and chain ends reached from a net through buffers and inverters.

    A flop's output also feeds its own logic, often through the same buffers, so
    every branch is followed to its end and the branches that reach other logic
    are dropped. Returns the stops and the number of buffers passed on the way to
    each."""
    stops = []
    others = []
    frontier = [(net, 0, 0)]
    passed = set()
    while frontier:
        current, parity, depth = frontier.pop()
        if current in passed:
            continue
        passed.add(current)
        if current in SCAN_OUTS:
            stops.append((current, None, parity, depth))
            continue
        for instance, pin in netlist.loads.get(current, []):
            if instance == "assign":
                frontier.append((pin, parity, depth))
                continue
            master, pins = netlist.instances[instance]
            cell = cells.get(master)
            if cell is None:
                raise TraceError(f"meets {instance} ({master}) behind net {net}, a cell that no Liberty file describes")
            if cell.role == "unreadable":
                raise TraceError(f"meets {instance} ({master}) behind net {net}, whose function cannot be read")
            if pin in cell.outputs:
                continue
            if pin not in cell.inputs:
                raise TraceError(f"meets {instance} ({master}) behind net {net}, on a pin {pin} that its cell lacks")
            if cell.role == "buffer":
                output = output_net(netlist, cell, instance)
                if output is not None:
                    frontier.append((output, parity ^ cell.inversion, depth + 1))
            elif cell.role in ("scan flop", "latch") and pin == cell.scan_input:
                stops.append((instance, cell, parity, depth))
            else:
                others.append(instance)
    return stops, others


def output_net(netlist, cell, instance):
    """The one net on the cell's outputs, or None where none is connected."""
    _, pins = netlist.instances[instance]
    nets = [net for pin in cell.outputs for net in pins.get(pin, [])]
    if len(nets) > 1:
        raise TraceError(f"meets {instance}, which drives {len(nets)} nets")
    return nets[0] if nets else None


def trace(netlist, cells, index, owners):
    net = f"scan_in[{index}]"
    result = {"flops": 0, "latches": 0, "buffers": 0, "deepest": 0, "parity": 0}
    while True:
        flops = result["flops"]
        where = f"behind net {net}, after {flops} flop{'' if flops == 1 else 's'}"
        stops, others = next_stop(netlist, cells, net)
        if len(stops) > 1:
            names = " and ".join(stop[0] for stop in stops)
            raise TraceError(f"forks {where}, into {names}")
        if not stops and not others:
            raise TraceError(f"ends {where}, which has no load")
        if not stops:
            more = f" and {len(others) - 1} other cells" if len(others) > 1 else ""
            raise TraceError(f"ends {where}, in logic ({others[0]}{more})")

        stop, cell, parity, depth = stops[0]
        result["parity"] ^= parity
        result["buffers"] += depth
        result["deepest"] = max(result["deepest"], depth)
        if cell is None:
            if stop != f"scan_out[{index}]":
                raise TraceError(f"reaches {stop} {where}")
            return result
        if stop in owners:
            raise TraceError(f"reaches {stop} a second time {where}, first on chain {owners[stop]}")
        owners[stop] = index
        result["flops" if cell.role == "scan flop" else "latches"] += 1
        result["parity"] ^= cell.inversion
        net = output_net(netlist, cell, stop)
        if net is None:
            raise TraceError(f"ends at {stop}, whose output is open")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of the cells and macros")
    parser.add_argument("--plusargs", help="file for the testbench's chain plusargs")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        netlist = Netlist(arguments.netlist)
    except (OSError, TraceError) as error:
        print(f"FAIL: {error}")
        return 1

    plusargs = []
    owners = {}
    failed = False
    print("chain  flops  latches  buffers  deepest  parity")
    for index in range(CHAINS):
        try:
            result = trace(netlist, cells, index, owners)
        except TraceError as error:
            print(f"{index:5d}  broken: chain {index} {error}")
            failed = True
            continue
        if result["flops"] == 0:
            print(f"{index:5d}  broken: chain {index} holds no flop")
            failed = True
            continue
        print(f"{index:5d}  {result['flops']:5d}  {result['latches']:7d}  {result['buffers']:7d}  "
              f"{result['deepest']:7d}  {'inverting' if result['parity'] else 'same'}")
        plusargs += [f"+length{index}={result['flops']}", f"+parity{index}={result['parity']}"]
    if failed:
        print("FAIL")
        return 1
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
