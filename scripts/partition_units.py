#!/usr/bin/env python3
"""Partition cells by unit"""

import argparse
import os
import re
import sys

# unit of each module, in the order of the table
UNITS = [
    ("CRC trees", r"d2d_crc512(\$\d+)?", "u_rx_crc, u_tx_crc"),
    ("Deskew FIFOs and lane checkers", r"d2d_rx_lane(__\w+)?|d2d_clock_gate", "g_rx_lane[0..67].u_lane"),
    ("Lane remap", r"d2d_rx_remap|d2d_tx_remap", "u_rx_remap, u_tx_remap"),
    ("Partition control and training", r"d2d_mod_ctrl", "u_ctrl"),
    ("Pipeline registers, header and CRC fields", r"d2d_tx_in|d2d_tx_insert|d2d_rx_out", "u_tx_in, u_tx_insert, u_rx_out"),
    ("Retry slice", r"d2d_retry_buf|d2d_sram_64x256", "u_retry_buf"),
    ("Partition edge: pulse copies, test enable", r"d2d_module", "d2d_module's own"),
]
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
MACRO = re.compile(r"^fakeram")


def shown(path):
    """Path from the repository root where it lies below it."""
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def fail(text):
    print(f"partition_units: FAIL, {text}")
    sys.exit(1)


def read_modules(path):
    modules = {}
    total = None
    module = None
    in_hierarchy = False
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (.+) ===$", line)
            if header:
                name = header.group(1)
                in_hierarchy = name == "design hierarchy"
                module = None if in_hierarchy else modules.setdefault(
                    name, {"cells": None, "area": None, "flops": 0, "macros": 0, "macro_area": 0.0, "children": {}})
                continue
            fields = line.split()
            if in_hierarchy:
                if len(fields) == 3 and fields[2] == "cells" and total is None:
                    total = int(fields[0])
                continue
            if module is None or not fields:
                continue
            if len(fields) == 3 and fields[2] == "cells":
                module["cells"], module["area"] = int(fields[0]), float(fields[1])
            elif len(fields) == 3 and fields[1] == "-":
                if fields[2] not in ("ports", "submodules"):
                    module["children"][fields[2]] = int(fields[0])
            elif len(fields) == 3 and re.match(r"^\d+$", fields[0]) and re.match(r"^[\d.]+$", fields[1]):
                if SEQUENTIAL.match(fields[2]):
                    module["flops"] += int(fields[0])
                if MACRO.match(fields[2]):
                    module["macros"] += int(fields[0])
                    module["macro_area"] += float(fields[1])
    return modules, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", required=True, help="stat report of the run with every module kept")
    parser.add_argument("--flat", required=True, help="cell report of the level's flat synthesis")
    parser.add_argument("--top", default="d2d_module")
    parser.add_argument("--netlist", help="netlist of the same run, for the lane checkers' registers")
    parser.add_argument("--output")
    args = parser.parse_args()

    try:
        modules, total = read_modules(args.units)
    except OSError as error:
        fail(f"cannot read {args.units}: {error}")
    if args.top not in modules or total is None:
        fail(f"{args.units} has no module {args.top} or no design total")
    for name, module in modules.items():
        if module["cells"] is None:
            fail(f"no cell count for module {name}")

    # count the instances of each module from the top down
    copies = {args.top: 1}
    pending = [args.top]
    while pending:
        name = pending.pop()
        for child, count in modules[name]["children"].items():
            if child not in modules:
                fail(f"{name} instantiates {child}, which the report does not list")
            copies[child] = copies.get(child, 0) + copies[name] * count
            pending.append(child)

    # gather the modules into units
    rows = []
    seen = set()
    for unit, pattern, instances in UNITS:
        row = {"unit": unit, "instances": instances, "cells": 0, "area": 0.0, "flops": 0, "macros": 0,
               "macro_area": 0.0, "modules": 0}
        for name, module in modules.items():
            if name in copies and re.fullmatch(pattern, name):
                seen.add(name)
                times = copies[name]
                row["cells"] += times * (module["cells"] - module["macros"])
                row["area"] += times * (module["area"] - module["macro_area"])
                row["flops"] += times * module["flops"]
                row["macros"] += times * module["macros"]
                row["macro_area"] += times * module["macro_area"]
                row["modules"] += times
        rows.append(row)
    unmapped = sorted(set(copies) - seen)
    if unmapped:
        fail(f"modules of no unit: {', '.join(unmapped)}")

    cells = sum(row["cells"] for row in rows)
    macros = sum(row["macros"] for row in rows)
    area = sum(row["area"] for row in rows)
    if cells + macros != total:
        fail(f"the units add up to {cells + macros} cells, the report's total is {total}")

    # the flat synthesis of the level
    flat = None
    flat_macros = 0
    try:
        with open(args.flat) as report:
            for line in report:
                fields = line.split()
                if len(fields) == 3 and fields[2] == "cells" and flat is None:
                    flat = int(fields[0])
                elif len(fields) == 3 and MACRO.match(fields[2]):
                    flat_macros += int(fields[0])
    except OSError as error:
        fail(f"cannot read {args.flat}: {error}")
    if flat is None:
        fail(f"no cell count in {args.flat}")
    flat -= flat_macros

    lines = [f"Partition cells by unit, written by scripts/partition_units.py (make partition-units)",
             f"from {shown(args.units)} and {shown(args.flat)}", ""]
    width = max(len(row["unit"]) for row in rows) + 2
    lines.append(f"{'Unit':<{width}}{'Cells':>8}{'Share':>8}{'Area um2':>11}{'Share':>8}{'Flops':>8}  Instances")
    for row in rows:
        lines.append(f"{row['unit']:<{width}}{row['cells']:>8}{100 * row['cells'] / cells:>7.1f}%"
                     f"{row['area']:>11.1f}{100 * row['area'] / area:>7.1f}%{row['flops']:>8}  {row['instances']}")
    lines.append(f"{'Sum of units':<{width}}{cells:>8}{100.0:>7.1f}%{area:>11.1f}{100.0:>7.1f}%"
                 f"{sum(row['flops'] for row in rows):>8}")
    lines.append("")
    lines.append(f"SRAMs: {macros} ({sum(row['macro_area'] for row in rows):.1f} um2), not among the cells")
    lines.append(f"Flat synthesis of the level: {flat} cells, without its {flat_macros} SRAMs")
    difference = cells - flat
    lines.append(f"Units against the flat netlist: {difference:+d} cells ({100 * difference / flat:+.1f}%)")
    # Split the lane registers between the deskew FIFO and the pattern checker by
    # name, since both sit in one module.
    if args.netlist:
        checker = re.compile(r"^\\?(mismatch|check_due|error_count|lock_count|lock)[\[$ ]")
        lane_flops = checker_flops = 0
        in_lane = False
        try:
            with open(args.netlist) as netlist:
                for line in netlist:
                    if line.startswith("module "):
                        in_lane = line.startswith("module d2d_rx_lane")
                    elif in_lane:
                        fields = line.split()
                        if len(fields) >= 2 and SEQUENTIAL.match(fields[0]):
                            lane_flops += 1
                            checker_flops += bool(checker.match(fields[1]))
        except OSError as error:
            fail(f"cannot read {args.netlist}: {error}")
        deskew_row = rows[1]
        if lane_flops != deskew_row["flops"]:
            fail(f"{lane_flops} lane registers in {args.netlist}, {deskew_row['flops']} in the report")
        lines.append(f"Lane registers: {lane_flops - checker_flops} deskew FIFO and alignment, "
                     f"{checker_flops} pattern checker (mismatch, check_due, error_count, lock_count, lock)")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
    print(f"partition_units: PASS, {cells} cells in {len(rows)} units, {difference:+d} against the flat netlist")


if __name__ == "__main__":
    main()
