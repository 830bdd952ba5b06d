#!/usr/bin/env python3
"""Worst setup and hold slack by path class, from the sign-off's timing tables."""
import argparse
import os
import re
import sys

# First match wins. Each class is named by its endpoint, and by its
# startpoint where the endpoint alone does not tell.
CLASSES = [
    ("expected-sequence loop", lambda end, start: end.startswith("u_seqchk.expect_seq")),
    ("gate enables", lambda end, start: end.endswith("/ENA")),
    ("tx outputs", lambda end, start: end.startswith("tx_")),
    ("other output ports", lambda end, start: re.match(r"(dram|fab|ring|scan)_", end) is not None),
    ("queue writes from the packer", lambda end, start: "u_mem/" in end and start.startswith("u_packer")),
    ("other macro inputs", lambda end, start: "u_mem/" in end),
    ("macro outputs", lambda end, start: "u_mem/" in start),
    ("token return", lambda end, start: end.startswith("u_tokens") and start.startswith(("u_fabdisp", "u_memdisp", "u_rst_mem", "u_rst_fab"))),
    ("staging", lambda end, start: end.startswith("u_stage")),
    ("CRC", lambda end, start: end.startswith("u_crc")),
    ("rest of the sequence checker", lambda end, start: end.startswith("u_seqchk")),
    ("scanner", lambda end, start: end.startswith("u_scanner")),
    ("packer", lambda end, start: end.startswith("u_packer")),
    ("dispatchers", lambda end, start: end.startswith(("u_memdisp", "u_fabdisp"))),
    ("registers, counters and ring", lambda end, start: end.startswith(("u_regs", "u_ring", "u_tokens", "u_hdrq", "u_dataq"))),
    ("other", lambda end, start: True),
]


def fail(message):
    print(f"slack_classes: {message}", file=sys.stderr)
    sys.exit(1)


def read(path, check):
    if not os.path.exists(path):
        fail(f"no timing table {path}")
    worst = {}
    rows = 0
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                fail(f"unparsed slack line in {path}: {line.strip()}")
            kind = fields[2].split()[-1]
            if kind != check:
                continue
            end = fields[5]
            start = fields[6] if len(fields) > 6 else ""
            slack = float(fields[4]) * 1000.0
            rows += 1
            name = next(label for label, test in CLASSES if test(end, start))
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, end)
    if not rows:
        fail(f"no {check} slack in {path}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--column", nargs=3, action="append", required=True, metavar=("TITLE", "SETUP_TSV", "HOLD_TSV"),
                        help="a column: its title, the slow corner's table for setup, the fast corner's for hold")
    args = parser.parse_args()
    columns = [(title, read(setup, "setup"), read(hold, "hold")) for title, setup, hold in args.column]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - class (setup at the slow corner / hold at the fast corner, ps)")
    for title, _, _ in columns:
        print(f"     - {title}")
    for label, _ in CLASSES:
        if not any(label in setup or label in hold for _, setup, hold in columns):
            continue
        print(f"   * - {label}")
        for _, setup, hold in columns:
            cells = [f"{table[label][0]:+.1f}" if label in table else "none" for table in (setup, hold)]
            print(f"     - {cells[0]} / {cells[1]}")


if __name__ == "__main__":
    main()
