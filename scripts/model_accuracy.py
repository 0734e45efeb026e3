#!/usr/bin/env python3
"""Timing view accuracy against the routed database"""

import argparse
import csv
import math
import sys

ARCS = [
    ("input", "max", "input setup"),
    ("input", "min", "input hold"),
    ("output", "max", "clock to output, late"),
    ("output", "min", "clock to output, early"),
]


def fail(text):
    print(f"model_accuracy: FAIL, {text}")
    sys.exit(1)


def read_slacks(path):
    try:
        with open(path, newline="") as source:
            rows = list(csv.reader(source, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != ["port", "direction", "max", "min"]:
        fail(f"{path} has no header line")
    slacks = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4 or row[1] not in ("input", "output"):
            fail(f"{path}:{number} not understood: {row}")
        figures = {}
        for side, text in zip(("max", "min"), row[2:]):
            if text == "unconstrained":
                figures[side] = None
                continue
            try:
                figures[side] = float(text)
            except ValueError:
                fail(f"{path}:{number} has slack {text!r}")
            if not math.isfinite(figures[side]):
                fail(f"{path}:{number} has slack {text!r}")
        slacks[row[0]] = (row[1], figures)
    if not slacks:
        fail(f"{path} has no port")
    return slacks


def matches(port, patterns):
    return any(port == pattern or (pattern.endswith("[*]") and port.startswith(pattern[:-2]))
               for pattern in patterns)


def compare(level, corner, extraction, database, model, exempt):
    """Rows of the table, and the misses: optimism is the model's slack less the database's."""
    if set(database) != set(model):
        only = sorted(set(database) ^ set(model))
        fail(f"{level} {corner} {extraction}: the view and the database differ in ports, first {only[:5]}")
    rows = []
    missing = []
    for direction, side, name in ARCS:
        differences = []
        for port, (kind, figures) in sorted(database.items()):
            if kind != direction:
                continue
            if model[port][0] != kind:
                fail(f"{level} {corner} {extraction}: {port} is an {kind} in the database and not in the view")
            ours, theirs = model[port][1][side], figures[side]
            if theirs is None or matches(port, exempt.get(side, [])):
                continue
            if ours is None:
                missing.append(f"{port} ({name})")
                continue
            differences.append((ours - theirs, port))
        if not differences:
            fail(f"{level} {corner} {extraction}: no {name} arc compared")
        differences.sort()
        rows.append((level, corner, extraction, name, len(differences), differences[-1], differences[0]))
    return rows, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder with LEVEL.CORNER.SIDE.tsv")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--extractions", nargs="+", required=True, help="parasitics of the database files")
    parser.add_argument("--tolerance", type=float, required=True, help="optimism allowed, ps")
    parser.add_argument("--exempt-hold", nargs="*", default=[], metavar="LEVEL:PORT",
                        help="ports that the constraints give no hold relation")
    parser.add_argument("--table", help="write the table here")
    arguments = parser.parse_args()

    rows = []
    missing = []
    for level in arguments.levels:
        for corner in arguments.corners:
            model = read_slacks(f"{arguments.folder}/{level}.{corner}.model.tsv")
            exempt = [entry.split(":", 1)[1] for entry in arguments.exempt_hold if entry.split(":", 1)[0] == level]
            if exempt:
                print(f"model_accuracy: {level} {corner}: hold left out at {', '.join(exempt)}, which have no hold relation")
            for extraction in arguments.extractions:
                database = read_slacks(f"{arguments.folder}/{level}.{corner}.database-{extraction}.tsv")
                found, lost = compare(level, corner, extraction, database, model, {"min": exempt})
                rows += found
                missing += [f"{level} {corner} {extraction} {entry}" for entry in lost]
                for row in found:
                    print(f"model_accuracy: {level} {corner} {extraction} {row[3]}: {row[4]} ports, "
                          f"most optimistic {row[5][0]:+.2f} ps at {row[5][1]}, "
                          f"most pessimistic {row[6][0]:+.2f} ps at {row[6][1]}")

    header = ["Level", "Corner", "Parasitics", "Arc", "Ports", "Most optimistic (ps)", "Port", "Most pessimistic (ps)"]
    lines = [[level, corner, extraction, name, str(count), f"{worst[0]:+.2f}", worst[1], f"{best[0]:+.2f}"]
             for level, corner, extraction, name, count, worst, best in rows]
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    table = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    table += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in lines]
    table.append(rule)
    if arguments.table:
        with open(arguments.table, "w") as target:
            target.write("\n".join(table) + "\n")

    over = [row for row in rows if row[5][0] > arguments.tolerance]
    misses = [f"{level} {corner} {extraction} {name} optimistic by {worst[0]:.2f} ps at {worst[1]}"
              for level, corner, extraction, name, count, worst, best in over]
    misses += [f"{entry} has no arc in the view" for entry in missing[:10]]
    if missing:
        misses.append(f"{len(missing)} ports without an arc in all")
    if misses:
        fail(f"over the {arguments.tolerance:g} ps tolerance: " + "; ".join(misses))
    print(f"model_accuracy: PASS, {len(rows)} arc types compared, "
          f"no arc optimistic by more than {arguments.tolerance:g} ps")


if __name__ == "__main__":
    main()
