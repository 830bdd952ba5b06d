#!/usr/bin/env python3
"""Copy a netlist with some instances renamed, from a list of old and new names.

A third word, complement, on a register's line makes the copy's register hold
the complement of the original: an inverter goes ahead of its D pin and one
behind each of its outputs, so that the copy's logic is unchanged.
"""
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
        if len(line) == 3 and line[2] == "complement":
            renames.append((line[0], line[1], True))
        elif len(line) == 2:
            renames.append((line[0], line[1], False))
        else:
            sys.exit(f"{args.names}: expected two names and perhaps 'complement' on a line, got {' '.join(line)}")

    text = open(args.netlist).read()
    inverters = []
    for serial, (old, new, complement) in enumerate(renames):
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(escaped(old)).replace("\\ ", r"\s") + r"(\s*\()([^;]*)(\);)", re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            sys.exit(f"{args.netlist}: {len(found)} instances named {old}, one expected")
        if not complement:
            text = pattern.sub(lambda match: match.group(1) + escaped(new) + match.group(2) + match.group(3) + match.group(4), text)
            print(f"{old} -> {new}")
            continue
        pins = found[0][2]
        connections = re.findall(r"\.(\w+)\(([^()]*)\)", pins)
        if "D" not in [pin for pin, _ in connections] or not any(pin in ("Q", "QN") for pin, _ in connections):
            sys.exit(f"{args.netlist}: {old} has no D and Q or QN pins to take the complement of")
        rewired = []
        new_nets = []
        for pin, net in connections:
            net = net.strip()
            if pin == "D":
                inverters.append((f"rename_d_{serial}", net, f"rename_d_{serial}_n"))
                net = f"rename_d_{serial}_n"
                new_nets.append(net)
            elif pin in ("Q", "QN") and net:
                inverters.append((f"rename_{pin.lower()}_{serial}", f"rename_{pin.lower()}_{serial}_n", net))
                net = f"rename_{pin.lower()}_{serial}_n"
                new_nets.append(net)
            rewired.append(f".{pin}({net})")
        body = "\n    " + ",\n    ".join(rewired) + "\n  "
        wires = "".join(f"  wire {net};\n" for net in new_nets)
        text = pattern.sub(lambda match: "\n" + wires + match.group(1).lstrip("\n") + escaped(new) + match.group(2) + body
                           + match.group(4), text)
        print(f"{old} -> {new}, holding the complement")
    if inverters:
        cells = "".join(f"  INVx1_ASAP7_75t_R {name} (.A({input}), .Y({output}));\n"
                        for name, input, output in inverters)
        at = text.rfind("endmodule")
        if at < 0:
            sys.exit(f"{args.netlist}: no endmodule")
        text = text[:at] + cells + text[at:]
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
