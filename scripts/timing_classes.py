#!/usr/bin/env python3
"""Failing endpoints of a sign-off timing run, by class.

Reads OUT/timing/MODE/CORNER/sta.tsv of a sign-off run (its 'slack' rows: type, check,
endpoint, slack, startpoint) and prints, for each mode and corner, the endpoints whose slack
is below zero, grouped by check and by the units at both ends, with their count and worst
slack. --check NAME keeps one check (setup, hold, recovery, removal). With --below T the threshold is T ns instead of zero, to show the classes nearest to
failing on a layout that passes. A run folder without timing tables, or a table without
slack rows, is an error.

    scripts/timing_classes.py build/signoff/NAME [--rst] [--check NAME] [--below T]
"""
import collections
import pathlib
import sys


def unit(pin):
    """The instance at the top of a pin's path, or the port's name."""
    name = pin.split("/")[0]
    return name.split(".")[0] if "." in name else name.split("[")[0]


def main():
    argv = sys.argv[1:]
    below = 0.0
    if "--below" in argv:
        index = argv.index("--below")
        below = float(argv[index + 1])
        del argv[index:index + 2]
    only = None
    if "--check" in argv:
        index = argv.index("--check")
        only = argv[index + 1]
        del argv[index:index + 2]
    args = [a for a in argv if not a.startswith("--")]
    if len(args) != 1:
        sys.exit(__doc__)
    rst = "--rst" in argv
    tables = sorted(pathlib.Path(args[0]).glob("timing/*/*/sta.tsv"))
    if not tables:
        sys.exit(f"timing_classes: no timing/MODE/CORNER/sta.tsv under {args[0]}")
    lines = []
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        classes = collections.defaultdict(list)
        rows = 0
        for line in table.read_text().splitlines():
            field = line.split("\t")
            if field[0] != "slack":
                continue
            if len(field) != 7:
                sys.exit(f"timing_classes: unparsed slack row in {table}: {line}")
            rows += 1
            _, kind, check, _, slack, end, start = field
            slack = float(slack)
            if only and check != only:
                continue
            if slack < below:
                classes[(check, unit(start), unit(end))].append((slack, start, end))
        if rows == 0:
            sys.exit(f"timing_classes: no slack rows in {table}")
        failing = sum(len(v) for v in classes.values())
        lines.append((mode, corner, rows, failing, classes))
    for mode, corner, rows, failing, classes in lines:
        threshold = "zero" if below == 0 else f"{below:+.3f} ns"
        title = f"{mode} {corner}: {failing} of {rows} endpoint checks below {threshold}"
        if rst:
            print(title)
            print("-" * len(title))
            print()
            if not classes:
                print("None.")
                print()
                continue
            print(".. list-table::")
            print("   :header-rows: 1")
            print()
            print("   * - check\n     - from\n     - to\n     - endpoints\n     - worst slack (ns)\n     - worst path")
            for key, items in sorted(classes.items(), key=lambda kv: min(kv[1])[0]):
                worst = min(items)
                print(f"   * - {key[0]}\n     - {key[1]}\n     - {key[2]}\n     - {len(items)}\n"
                      f"     - {worst[0]:+.3f}\n     - ``{worst[1]}`` to ``{worst[2]}``")
            print()
        else:
            print(title)
            for key, items in sorted(classes.items(), key=lambda kv: min(kv[1])[0]):
                worst = min(items)
                print(f"  {key[0]:9s} {key[1]:22s} -> {key[2]:22s} {len(items):5d}  {worst[0]:+.3f}  {worst[1]} -> {worst[2]}")


if __name__ == "__main__":
    main()
