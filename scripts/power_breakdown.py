#!/usr/bin/env python3
"""Power breakdown of one sign-off run, for the run records.

Usage: power_breakdown.py SIGNOFF_DIR [TOP_N]

SIGNOFF_DIR is a sign-off output folder (build/signoff/NAME). The script reads the power
check's figures from report.json and the per-instance table power/instances.tsv, and prints:
the check's figures (total, internal, switching, leakage, clock, sequential, combinational,
macro), the instances' power by kind of cell, by the design's top-level unit, and the TOP_N
largest instances. Power is in mW. Any line of the table that cannot be read, or a missing
figure, stops the script with an error.
"""
import json
import os
import re
import sys
from collections import defaultdict

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

# Kinds of cell, by the library cell's name after the kit's prefix, first match wins.
KINDS = [
    ("macro", re.compile(r"^sky130_sram_")),
    ("clock gate", re.compile(r"__s?dlclkp")),
    ("clock buffer", re.compile(r"__clk(buf|inv|dlybuf)")),
    ("flip-flop", re.compile(r"__s?df|__s?edf|__dfbb|__dfr|__dfs")),
    ("latch", re.compile(r"__dl")),
    ("diode", re.compile(r"__diode")),
    ("tap, fill, decap", re.compile(r"__(tapvpwrvgnd|fill|decap|tap)")),
    ("tie", re.compile(r"__conb")),
    ("buffer, inverter", re.compile(r"__(buf|inv|bufbuf|dlygate|dlymetal)")),
    # Buffers and inverters of the clock tree, by instance name (see CLOCK_NAMES), count as
    # "clock tree buffer" whatever their cell.
    ("other logic", re.compile(r".")),
]

# Instances that the tree builder and the project's trunk add sit at the top under these names.
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clock_|clone_clk|delaybuf_)")


def fail(text):
    print(f"FAIL power_breakdown: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: power_breakdown.py SIGNOFF_DIR [TOP_N]")
    folder = sys.argv[1]
    top_n = int(sys.argv[2]) if len(sys.argv) == 3 else 12
    report_path = os.path.join(folder, "report.json")
    table_path = os.path.join(folder, "power", "instances.tsv")
    for path in (report_path, table_path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    report = json.load(open(report_path))
    power = report.get("checks", {}).get("power")
    if not power:
        fail(f"{report_path} has no power check")
    figures = power.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{report_path} lacks {', '.join(missing)}")

    by_kind = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0])
    parts = [0.0, 0.0, 0.0]
    rows = []
    with open(table_path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{table_path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:6])
            except (IndexError, ValueError):
                fail(f"{table_path}: unparsed line {number}")
            if len(fields) != 6:
                fail(f"{table_path}: unparsed line {number}")
            kind = next(label for label, pattern in KINDS if pattern.search(cell))
            if CLOCK_NAMES.match(name) and kind in ("buffer, inverter", "clock buffer"):
                kind = "clock tree buffer"
            unit = "clock tree (top level)" if CLOCK_NAMES.match(name) else (
                name.split(".")[0] if "." in name else "top level")
            by_kind[kind][0] += 1
            by_kind[kind][1] += total
            by_unit[unit][0] += 1
            by_unit[unit][1] += total
            parts[0] += internal
            parts[1] += switching
            parts[2] += leakage
            rows.append((total, name, cell))

    instances_total = sum(value for _, value in by_kind.values())
    print(f"Power breakdown of {report.get('name')} ({folder})")
    print()
    print("Sign-off's figures (mW)")
    for name in FIGURES:
        print(f"  {name:24s} {figures[name]['value']:9.3f}")
    print(f"  {'instances, summed':24s} {instances_total:9.3f}  (internal {parts[0]:.3f}, "
          f"switching {parts[1]:.3f}, leakage {parts[2]:.3f})")
    macro_fixed = figures["macro_power_mw"]["value"] - by_kind["macro"][1]
    print(f"  {'macro power not in table':24s} {macro_fixed:9.3f}")
    print()
    print("By kind of cell (instances' total, mW)")
    for kind, (count, value) in sorted(by_kind.items(), key=lambda item: -item[1][1]):
        print(f"  {kind:24s} {count:7d} {value:9.3f}")
    print()
    print("By unit (instances' total, mW)")
    for unit, (count, value) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        print(f"  {unit:24s} {count:7d} {value:9.3f}")
    print()
    print(f"Largest {top_n} instances (mW)")
    for total, name, cell in sorted(rows, reverse=True)[:top_n]:
        print(f"  {name:40s} {cell.replace('sky130_fd_sc_hd__', ''):36s} {total:8.4f}")


if __name__ == "__main__":
    main()
