#!/usr/bin/env python3
"""Placed cells of the block by kind"""

import argparse
import os
import hashlib
import sys

ROWS = [
    ("logic", "Logic, ties included"),
    ("tie", "  of which ties"),
    ("flip_flop", "Flip-flops"),
    ("clock_gate", "Clock gates"),
    ("clock_tree", "Clock-tree buffers"),
    ("setup", "Setup repair (rebuffer, split, clone)"),
    ("hold", "Hold repair (hold)"),
    ("electrical", "Slew and length repair (load_slew, max_length, ...)"),
    ("port", "Port buffers (input, output)"),
    ("without_physical", "Placed cells without physical-only"),
    ("tap", "Taps"),
    ("decap", "Decaps"),
    ("fill", "Fill"),
    ("physical", "Physical-only"),
    ("with_physical", "Placed cells with physical-only"),
]


def shown(path):
    """Path from the repository root where it lies below it."""
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def fail(text):
    print(f"cell_table: FAIL, {text}")
    sys.exit(1)


def read_level(path):
    counts = {"hold_route": []}
    try:
        with open(path) as report:
            for line in report:
                key, _, value = line.rstrip("\n").partition(" ")
                if key == "hold_route":
                    count, _, route = value.partition(" ")
                    counts["hold_route"].append((int(count), route))
                elif key in ("level", "database"):
                    counts[key] = value
                else:
                    counts[key] = int(value)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    missing = [key for key, _ in ROWS if key not in counts] + \
        [key for key in ("database", "partition_copies") if key not in counts]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return counts


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--output")
    args = parser.parse_args()

    partition = read_level(args.partition)
    top = read_level(args.top)
    copies = top["partition_copies"]
    if copies < 1:
        fail(f"the top in {top['database']} holds no partition")

    lines = ["Placed cells by kind, written by scripts/cell_counts.tcl and scripts/cell_table.py (make cell-counts)", ""]
    lines.append(f"partition: run {args.partition_run}, {shown(partition['database'])} (sha256 {digest(partition['database'])})")
    lines.append(f"top:       run {args.top_run}, {shown(top['database'])} (sha256 {digest(top['database'])})")
    lines.append(f"block:     the top and its {copies} partition copies")
    lines.append("")
    width = max(len(label) for _, label in ROWS) + 2
    lines.append(f"{'Kind':<{width}}{'Partition':>10}{'Top own':>10}{'Block':>10}")
    for key, label in ROWS:
        block = top[key] + copies * partition[key]
        lines.append(f"{label:<{width}}{partition[key]:>10,}{top[key]:>10,}{block:>10,}")
    lines.append("")
    lines.append(f"Physical-only cells are the taps, decaps and fill, which carry no signal. Ties count as logic.")
    lines.append(f"Not counted: the SRAMs ({partition['macros']} a partition, {top['macros']} at the top) "
                 f"and the partition copies.")

    if top["hold_route"]:
        lines.append("")
        lines.append(f"Hold buffers of the top by the signal they delay ({top['hold_traced']} in all):")
        for count, route in sorted(top["hold_route"], key=lambda item: -item[0]):
            lines.append(f"  {count:>6,}  {route}")
        traced = sum(count for count, _ in top["hold_route"])
        if traced != top["hold"] or traced != top["hold_traced"]:
            fail(f"{traced} hold buffers traced, {top['hold']} counted")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
    print(f"cell_table: PASS, block {top['without_physical'] + copies * partition['without_physical']:,} cells "
          f"without physical-only, {top['with_physical'] + copies * partition['with_physical']:,} with them")


if __name__ == "__main__":
    main()
