#!/usr/bin/env python3
"""Compare the port slacks of the block's timing models at the scratch top with the flat block's, by port group."""

import argparse
import collections
import csv
import re
import sys

from top_trial_sdc import SdcError, commands, objects, options, words


class CompareError(Exception):
    pass


def base(port):
    return re.sub(r"\[\d+\]$", "", port)


# Port groups from the block's SDC

def port_groups(path):
    """Each port's group (direction, clock, budget), and the ports that carry clocks or constants."""
    budgets = collections.defaultdict(set)
    clocks = set()
    bounded = {}
    for _, text in commands(path):
        items = words(text)
        command = items[0]
        if command in ("create_clock", "create_generated_clock"):
            clocks.update(name for kind, name in objects(items[-1]) if kind == "get_ports")
        elif command == "set_case_analysis":
            # A port held constant carries no timing, whatever slack a timer prints for it
            clocks.update(name for kind, name in objects(items[-1]) if kind == "get_ports")
        elif command in ("set_input_delay", "set_output_delay"):
            found, rest = options(items[1:], ("-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall",
                                              "-network_latency_included", "-source_latency_included",
                                              "-level_sensitive"))
            if "-min" in found:
                continue
            direction = "in" if command == "set_input_delay" else "out"
            clock = objects(found["-clock"])[0][1]
            for _, port in objects(rest[-1]):
                budgets[port].add((direction, clock, float(rest[0])))
        elif command == "set_max_delay":
            found, rest = options(items[1:], ("-ignore_clock_latency", "-rise", "-fall"))
            if "-from" in found and "-to" not in found:
                for kind, port in objects(found["-from"]):
                    if kind == "get_ports":
                        bounded[port] = float(rest[0])
    groups = {}
    for port, keys in budgets.items():
        if len(keys) != 1:
            raise CompareError(f"{path}: port {port} has {len(keys)} budgets")
        direction, clock, delay = keys.pop()
        groups[port] = f"{direction}, {clock}, {delay:g} ps"
    for port, delay in bounded.items():
        groups.setdefault(port, f"in, max delay {delay:g} ps")
    return groups, clocks


def label(ports):
    """Port names of a group in short, such as phy_* and lnk_sync."""
    families = collections.defaultdict(list)
    for name in sorted({base(port) for port in ports}):
        families[name.split("_")[0]].append(name.split("_"))
    names = []
    for members in families.values():
        if len(members) == 1:
            names.append("_".join(members[0]))
            continue
        common = []
        for words_at in zip(*members):
            if len(set(words_at)) > 1:
                break
            common.append(words_at[0])
        names.append("_".join(common) + "_*")
    return ", ".join(sorted(names))


# Slack tables

def slacks(path):
    table = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["port", "direction", "setup_ps", "hold_ps"]:
            raise CompareError(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            values = []
            for key in ("setup_ps", "hold_ps"):
                try:
                    values.append(float(row[key]) if row[key] != "" else None)
                except ValueError:
                    raise CompareError(f"{path}: port {row['port']} has {key} '{row[key]}'") from None
            table[row["port"]] = tuple(values)
    if not table:
        raise CompareError(f"{path}: no ports")
    return table


def worst(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def widest(pairs):
    """The largest difference of (first, second) pairs, keeping its sign, with its port."""
    found = None
    for port, first, second in pairs:
        if first is None or second is None:
            continue
        difference = first - second
        if found is None or abs(difference) > abs(found[0]):
            found = (difference, port, first, second)
    return found


def text(value):
    return "" if value is None else f"{value:.1f}"


# One mode and corner

def compare(case, sdc, model_path, flat_path, reference_path, tolerance):
    groups, clock_ports = port_groups(sdc)
    model, flat, reference = slacks(model_path), slacks(flat_path), slacks(reference_path)
    if set(model) != set(flat) or set(flat) != set(reference):
        missing = sorted(set(model) ^ set(flat) | set(flat) ^ set(reference))
        raise CompareError(f"{case}: the reports differ in port {missing[0]} and {len(missing) - 1} more")

    members = collections.defaultdict(list)
    for port in sorted(model):
        if port in clock_ports:
            continue
        members[groups.get(port, "no budget")].append(port)

    rows = []
    findings = []
    for group, ports in sorted(members.items(), key=lambda item: label(item[1])):
        name = label(ports)
        row = [name, group]
        for index, check in ((0, "setup"), (1, "hold")):
            model_worst = worst(model[port][index] for port in ports)
            flat_worst = worst(flat[port][index] for port in ports)
            overall = widest((port, model[port][index], flat[port][index]) for port in ports)
            alone = widest((port, model[port][index], reference[port][index]) for port in ports)
            row += [text(model_worst), text(flat_worst), text(overall[0]) if overall else "", text(alone[0]) if alone else ""]

            one_sided = [port for port in ports if (model[port][index] is None) != (flat[port][index] is None)]
            if one_sided:
                port = one_sided[0]
                findings.append(f"{case}, {name}: {check} of {port} is timed in "
                                f"{'the flat block' if model[port][index] is None else 'the model'} only "
                                f"({len(one_sided)} ports)")
            # The model with the top's constraints must time as the flat block with
            # its own. The flat block with the top's constraints tells how much of
            # a difference is the model's.
            if overall and abs(overall[0]) > tolerance:
                difference, port, first, second = overall
                findings.append(f"{case}, {name}: the model's {check} slack differs from the flat block's by up to "
                                f"{difference:+.1f} ps ({port}: model {first:.1f}, flat {second:.1f}; "
                                + (f"with the same constraints up to {alone[0]:+.1f} ps)" if alone else "not timed with the same constraints)"))
            # A hold slack that the model reads larger than the flat block would
            # let a top sign off a hold miss, so it fails by any amount.
            if index == 1:
                optimistic = [(model[port][1] - flat[port][1], port) for port in ports
                              if model[port][1] is not None and flat[port][1] is not None
                              and model[port][1] > flat[port][1]]
                if optimistic:
                    difference, port = max(optimistic)
                    findings.append(f"{case}, {name}: the model's hold slack is optimistic by up to {difference:.2f} ps "
                                    f"({port}: model {model[port][1]:.2f}, flat {flat[port][1]:.2f}; "
                                    f"{len(optimistic)} ports)")
        rows.append(row)
    return rows, findings


def table(case, rows):
    mode, corner = case.rsplit("_", 1)
    title = f"{mode} mode, {corner} corner"
    header = ["ports", "budget", "setup, model", "setup, flat", "setup, worst difference", "setup, model alone",
              "hold, model", "hold, flat", "hold, worst difference", "hold, model alone"]
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", nargs=5, action="append", required=True,
                        metavar=("MODE_CORNER", "SDC", "MODEL", "FLAT", "FLAT_TOP"),
                        help="a mode and corner: the block's SDC, and the slack tables of the model at the top, "
                             "the flat block, and the flat block with the top's constraints")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps of difference that make a finding")
    parser.add_argument("--output", required=True, help="reStructuredText file of the tables and findings")
    parser.add_argument("--timer", default="", help="name of the top's timer, for the verdict line")
    args = parser.parse_args()

    sections = []
    findings = []
    try:
        for name, sdc, model, flat, reference in args.case:
            rows, found = compare(name.replace("_", " "), sdc, model, flat, reference, args.tolerance)
            sections.append(table(name, rows))
            findings += found
    except (OSError, SdcError, CompareError, KeyError, ValueError) as error:
        print(f"top trial timing: {error}")
        return 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(sections))
        handle.write("\nFindings\n~~~~~~~~\n\n")
        handle.write("".join(f"- {finding}\n" for finding in findings) or "None.\n")
    timer = f", {args.timer}" if args.timer else ""
    for finding in findings:
        print(f"top trial timing{timer}: {finding}")
    if findings:
        print(f"TOP TRIAL TIMING FAIL{timer}: {len(findings)} findings, over {args.tolerance:g} ps or hold optimistic, "
              f"tables in {args.output}")
        return 1
    print(f"TOP TRIAL TIMING PASS{timer}: tables in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
