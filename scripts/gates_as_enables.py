#!/usr/bin/env python3
# Rewrites the registers behind each rpe_clkgate as load-enabled registers of
# the gate's own clock, in copies of RTL files, for proofs whose readers model
# a single clock. A gated register loads at a rising edge of the clock exactly
# when the gate's enable or test enable was true just before it, which is the
# load enable written here.

import re
import sys

GATE = re.compile(
    r"rpe_clkgate\s+\w+\s*\(\s*"
    r"\.clk\s*\((\w+)\)\s*,\s*"
    r"\.enable\s*\((.*?)\)\s*,\s*"
    r"\.test_enable\s*\(([\w']+)\)\s*,\s*"
    r"\.gated_clk\s*\((\w+)\)\s*\)\s*;",
    re.S,
)


def rewrite(path):
    text = open(path).read()
    gates = GATE.findall(text)
    for clock, enable, test_enable, gated in gates:
        block = f"always_ff @(posedge {gated}) begin"
        if text.count(block) != 1:
            sys.exit(f"gates_as_enables: {path}: {text.count(block)} blocks clocked by {gated}, expected 1")
        text = text.replace(block, f"always_ff @(posedge {clock}) if (({enable}) || {test_enable}) begin")
        if re.search(rf"\b{gated}\b(?!\s*;)", text.replace(f"logic {gated};", "").replace(f".gated_clk   ({gated})", "")):
            sys.exit(f"gates_as_enables: {path}: {gated} is used elsewhere")
    if text.count("rpe_clkgate") != len(gates):
        sys.exit(f"gates_as_enables: {path}: a clock gate's ports are not in the expected form")
    open(path, "w").write(text)
    print(f"gates_as_enables: {path}: {len(gates)} gates")


for path in sys.argv[1:]:
    rewrite(path)
