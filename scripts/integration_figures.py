#!/usr/bin/env python3
"""Integration figures of the routed block"""

import argparse
import json
import math
import os
import re
import sys
import tomllib


class Missing(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Missing("missing %s" % path)
    with open(path) as handle:
        return handle.read().splitlines()


def read_report(folder, design):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Missing("missing %s" % path)
    with open(path) as handle:
        report = json.load(handle)
    if report.get("top") != design:
        raise Missing("%s judges %s, not %s" % (path, report.get("top"), design))
    return report, path


def check(report, path, name):
    found = report.get("checks", {}).get(name)
    if not found or found.get("status") in (None, "not run") or name in report.get("not_run", []):
        raise Missing("%s has no %s check" % (path, name))
    return found


def figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Missing("%s has no figure %s" % (path, name))
    return value


def workload_power(path, limits_path):
    found = {"sram_count": {}}
    for line in read_lines(path):
        fields = line.split()
        if fields[:1] == ["sram_count"] and len(fields) == 3:
            found["sram_count"][fields[1]] = int(fields[2])
        elif fields[:1] in (["level"], ["corner"]) and len(fields) == 2:
            found[fields[0]] = fields[1]
        elif fields[:1] == ["annotated"] and len(fields) == 3:
            found["annotated"] = (int(fields[1]), int(fields[2]))
        elif len(fields) == 2 and (fields[0] == "voltage" or fields[0].endswith("_mw")):
            found[fields[0]] = float(fields[1])
        else:
            raise Missing("%s: line not understood: %s" % (path, line))
    for name in ("level", "corner", "voltage", "annotated", "leakage_mw", "sram_liberty_mw", "total_mw"):
        if name not in found:
            raise Missing("%s has no %s" % (path, name))
    if not os.path.isfile(limits_path):
        raise Missing("missing %s" % limits_path)
    with open(limits_path, "rb") as handle:
        estimates = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    found["sram_estimate_mw"] = 0.0
    for cell, count in found["sram_count"].items():
        if cell not in estimates:
            raise Missing("%s gives no power estimate of %s" % (limits_path, cell))
        found["sram_estimate_mw"] += count * float(estimates[cell])
    found["srams_mw"] = found["sram_liberty_mw"] + found["sram_estimate_mw"]
    found["cells_mw"] = found["total_mw"] - found["sram_liberty_mw"]
    found["power_mw"] = found["total_mw"] + found["sram_estimate_mw"]
    return found


def insertion(paths):
    rows, references = [], []
    for path in paths:
        for line in read_lines(path):
            fields = line.split()
            if fields[:1] == ["insertion"] and len(fields) == 9:
                rows.append(fields[1:5] + [int(fields[5])] + [float(value) for value in fields[6:]])
            elif fields[:1] == ["reference"] and len(fields) == 5:
                references.append((fields[1], fields[2], float(fields[3]), fields[4]))
            else:
                raise Missing("%s: line not understood: %s" % (path, line))
    for corner in ("SS", "FF"):
        for clock in ("clk_core", "clk_fab"):
            if not any(row[0] == corner and row[1] == clock and row[3] == "block" for row in rows):
                raise Missing("no %s insertion delay of %s" % (corner, clock))
    return rows, references


def database(path):
    found = {"hold_port": {}, "hold_master": {}, "supply": [], "signal_pins": [], "tracks": []}
    for line in read_lines(path):
        fields = line.split()
        key = fields[0] if fields else ""
        if key == "hold_total" and len(fields) == 2:
            found["hold_total"] = int(fields[1])
        elif key in ("hold_port", "hold_master") and len(fields) == 3:
            found[key][fields[1]] = int(fields[2])
        elif key == "supply" and len(fields) == 5:
            found["supply"].append((fields[1], fields[2], fields[3], int(fields[4])))
        elif key == "signal_pins" and len(fields) == 4:
            found["signal_pins"].append((fields[1], fields[2], int(fields[3])))
        elif key == "die" and len(fields) == 3:
            found["die"] = (float(fields[1]), float(fields[2]))
        elif key == "tracks" and len(fields) == 8:
            found["tracks"].append((fields[1], fields[2], fields[3], int(fields[4]), float(fields[5]),
                                    fields[6], float(fields[7])))
        else:
            raise Missing("%s: line not understood: %s" % (path, line))
    for key in ("hold_total", "die"):
        if key not in found:
            raise Missing("%s has no %s" % (path, key))
    if not found["hold_port"] or not found["supply"] or not found["tracks"]:
        raise Missing("%s lacks hold buffers, supply pins or tracks" % path)
    return found


def scan_chains(path):
    chains = []
    for line in read_lines(path):
        fields = line.split()
        if fields[:1] == ["chain"]:
            if len(fields) < 4 or not fields[3].isdigit():
                raise Missing("%s: chain line not understood" % path)
            chains.append((int(fields[1]), fields[2], int(fields[3])))
    if not chains:
        raise Missing("%s lists no chain" % path)
    return chains


def mode_settings(path):
    clocks, cases = [], []
    for line in read_lines(path):
        clock = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        case = re.match(r"set_case_analysis (\S+) \[get_ports (\S+)\]", line)
        if clock:
            clocks.append((clock.group(1), float(clock.group(2))))
        if case:
            cases.append((case.group(2), case.group(1)))
    if not clocks or not cases:
        raise Missing("%s has no clock or no case value" % path)
    return clocks, cases


def solve(residues):
    """Smallest origin (nm) that meets every (residue, modulus), and the combined modulus, or None."""
    origin, modulus = 0, 1
    for residue, step in residues:
        for candidate in range(origin, origin + modulus * step, modulus):
            if candidate % step == residue % step:
                origin, modulus = candidate, modulus * step // math.gcd(modulus, step)
                break
        else:
            return None
    return origin, modulus


def table(headings, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headings, *rows)]
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(str(value).ljust(width) for value, width in zip(headings, widths)).rstrip(), line]
    out += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    return out + [line, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--insertion", nargs=2, required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--signoff-partition", required=True)
    parser.add_argument("--signoff-top", required=True)
    parser.add_argument("--scan-partition", required=True)
    parser.add_argument("--scan-top", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        out = ["Integration figures of runs %s" % options.runs,
               "Generated by scripts/integration_figures.py (make integration-figures); do not edit.", ""]

        # insertion delay, flat
        rows, references = insertion(options.insertion)
        out += ["Clock insertion delay from the block's pin to its registers, flat, functional mode (ps)", ""]
        out += table(["Corner", "Clock", "Arrival", "Registers", "Count", "Min", "Mean", "Max"],
                     [row[:5] + ["%.1f" % value for value in row[5:]] for row in rows])
        print("integration_figures: %d insertion rows" % len(rows))

        # port timing reference
        partition, partition_path = read_report(options.signoff_partition, "d2d_module")
        top, top_path = read_report(options.signoff_top, "mataram_d2d")
        reference_rows = []
        for corner in ("SS", "TT", "FF"):
            for level, report, path, clocks in (("d2d_module", partition, partition_path, ["clk_core"]),
                                                ("mataram_d2d", top, top_path, ["clk_core", "clk_fab"])):
                for clock in clocks:
                    name = "clock_arrival_%s_func_%s_ns" % (clock, corner)
                    reference_rows.append([corner, clock, level, "sign-off",
                                           "%.1f" % (1000 * figure(report, path, name)), "-"])
        for corner, clock, value, pin in references:
            reference_rows.append([corner, clock, "block, flat", "constraints in the flat session",
                                   "%.1f" % value, pin])
        out += ["Port timing reference: mean clock arrival at the registers (ps)", ""]
        out += table(["Corner", "Clock", "Level", "Measured by", "Mean", "Reference register"], reference_rows)

        # hold buffers
        found = database(options.database)
        on_ports = found["hold_total"] - found["hold_port"].get("-", 0)
        out += ["Hold buffers of the routed top (instances hold<N>): %d, of which %d on port nets"
                % (found["hold_total"], on_ports), ""]
        out += table(["Port net", "Hold buffers"],
                     [[("not on a port net" if name == "-" else name), count]
                      for name, count in sorted(found["hold_port"].items(), key=lambda item: -item[1])])
        out += table(["Cell", "Count"], sorted(found["hold_master"].items()))
        print("integration_figures: %d hold buffers, %d on port nets" % (found["hold_total"], on_ports))

        # supply pins, current and IR share
        out += ["Supply pins of the block", ""]
        out += table(["Pin", "Use", "Layer", "Shapes"], found["supply"])
        out += table(["Signal pins, layer", "Edge", "Shapes"], found["signal_pins"])
        signoff_mw = {}
        for level, report, path in (("d2d_module", partition, partition_path), ("mataram_d2d", top, top_path)):
            power = check(report, path, "power")
            corners = [re.search(r"corner (\S+)", item.get("text", "")) for item in power.get("items", [])
                       if item.get("name") == "total"]
            if not corners or not corners[0] or corners[0].group(1) != "TT":
                raise Missing("%s: the power total names no corner TT" % path)
            signoff_mw[level] = figure(report, path, "power_mw")
        own = {}
        for level in ("d2d_module", "mataram_d2d"):
            for corner in ("TT", "SS"):
                level_power = workload_power(os.path.join(options.power, "%s.%s.txt" % (level, corner)),
                                       os.path.join(options.limits, "%s.limits.toml" % level))
                if (level_power["level"], level_power["corner"]) != (level, corner):
                    raise Missing("the power report of %s %s holds %s %s"
                                  % (level, corner, level_power["level"], level_power["corner"]))
                if level_power["annotated"][0] != level_power["annotated"][1]:
                    print("integration_figures: %s %s has %d of %d pins annotated"
                          % (level, corner, level_power["annotated"][0], level_power["annotated"][1]))
                own[level, corner] = level_power
        power_rows = []
        for corner in ("TT", "SS"):
            partition_power, top_power = own["d2d_module", corner], own["mataram_d2d", corner]
            if partition_power["voltage"] != top_power["voltage"]:
                raise Missing("the levels disagree on the %s supply" % corner)
            voltage = top_power["voltage"]
            block = {name: top_power[name] + 4 * partition_power[name]
                     for name in ("cells_mw", "leakage_mw", "srams_mw", "power_mw")}
            for level, level_power in (("d2d_module", partition_power), ("mataram_d2d, top", top_power),
                                 ("block, top + 4 partitions", block)):
                power_rows.append([level, corner, "%.2f" % voltage, "%.1f" % level_power["cells_mw"],
                                   "%.2f" % level_power["leakage_mw"], "%.1f" % level_power["srams_mw"],
                                   "%.1f" % level_power["power_mw"], "%.0f" % (level_power["power_mw"] / voltage)])
            own["block", corner] = block
        out += ["Power and supply current on the workload run, from scripts/workload_power.tcl", ""]
        out += table(["Level", "Corner", "Supply (V)", "Cells (mW)", "Leakage (mW)", "SRAMs (mW)",
                      "Total (mW)", "Current (mA)"], power_rows)
        compare_rows, missed = [], []
        for level, mine in (("d2d_module", own["d2d_module", "TT"]["power_mw"]),
                            ("mataram_d2d, block", own["block", "TT"]["power_mw"])):
            reference = signoff_mw[level.split(",")[0]]
            difference = 100.0 * (mine - reference) / reference
            compare_rows.append([level, "%.1f" % reference, "%.1f" % mine, "%+.1f%%" % difference])
            if abs(difference) > options.tolerance:
                missed.append(level)
        out += ["Power at TT against sign-off, tolerance %.1f%%" % options.tolerance, ""]
        out += table(["Level", "Sign-off (mW)", "Script (mW)", "Difference"], compare_rows)
        for row in power_rows:
            print("integration_figures: power %s" % " ".join(row))
        if missed:
            raise Missing("the script's TT power is off sign-off's by more than %.1f%% at %s"
                          % (options.tolerance, ", ".join(missed)))
        drops = {}
        for level, report, path in (("d2d_module", partition, partition_path), ("mataram_d2d", top, top_path)):
            for item in check(report, path, "ir").get("items", []):
                match = re.match(r"drop/(\S+)$", item.get("name", ""))
                value = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
                if match and not value:
                    raise Missing("%s: %s not understood" % (path, item.get("name")))
                if match:
                    drops.setdefault(match.group(1), {})[level] = float(value.group(1))
        ir_rows = []
        for rail in sorted(drops):
            if len(drops[rail]) != 2:
                raise Missing("the drop of %s is not given at both levels" % rail)
            block = drops[rail]["d2d_module"] + drops[rail]["mataram_d2d"]
            ir_rows.append([rail, "%.2f" % drops[rail]["d2d_module"], "%.2f" % drops[rail]["mataram_d2d"],
                            "%.2f" % block, "%.2f" % (3.0 - block)])
        if not ir_rows:
            raise Missing("no IR drop in the sign-off reports")
        out += ["Static IR drop against the 3% budget of each rail (%)", ""]
        out += table(["Rail", "Partition", "Top", "Block", "Left to the chip"], ir_rows)

        # orientations
        # The chip's wires meet the block on the pin layers, so a flipped copy must put
        # those layers' tracks back on the chip's grid. Each flip needs the origin offsets below.
        pin_layers = sorted({row[0] for row in found["signal_pins"]} | {row[2] for row in found["supply"]})
        width, height = found["die"]
        orientation_rows = []
        for orientation, axes in (("R0", ()), ("MY (FN)", ("x",)), ("MX (FS)", ("y",)), ("R180 (S)", ("x", "y"))):
            needs = []
            for axis in axes:
                residues = []
                for layer, direction, track_axis, count, pitch, kind, shift in found["tracks"]:
                    matters = (direction == "VERTICAL" and track_axis == "x") or \
                              (direction == "HORIZONTAL" and track_axis == "y")
                    if layer in pin_layers and track_axis == axis and matters:
                        step = round(pitch * 1000)
                        residues.append(((-round(shift * 1000)) % step, step))
                result = solve(residues)
                if result is None:
                    needs.append("%s: no origin puts every pin layer on track" % axis)
                elif result[0] == 0:
                    needs.append("%s: on track" % axis)
                else:
                    needs.append("%s: origin %d nm modulo %d nm" % (axis, result[0], result[1]))
            orientation_rows.append([orientation, "; ".join(needs) or "as signed off"])
        off_grid = sorted({row[0] for row in found["tracks"] if row[5] == "offset"})
        out += ["Orientation, die %.3f x %.3f um, pin layers %s" % (width, height, ", ".join(pin_layers)), ""]
        out += table(["Orientation", "Pin layer tracks of the flipped copy"], orientation_rows)
        out += ["Layers whose tracks are not symmetric about the die's middle: %s" % ", ".join(off_grid), ""]

        # scan
        scan_rows = []
        for chain, clock, length in scan_chains(options.scan_partition):
            scan_rows.append(["d2d_module", chain, "%d + %d m in u_mod<m>" % (chain, 8), clock, length])
        for chain, clock, length in scan_chains(options.scan_top):
            scan_rows.append(["mataram_d2d", chain, chain, clock, length])
        out += ["Scan chains: %d in each partition, %d at the top, %d at the block's ports"
                % (sum(1 for row in scan_rows if row[0] == "d2d_module"),
                   sum(1 for row in scan_rows if row[0] == "mataram_d2d"),
                   4 * sum(1 for row in scan_rows if row[0] == "d2d_module")
                   + sum(1 for row in scan_rows if row[0] == "mataram_d2d")), ""]
        out += table(["Level", "Chain", "Block port", "Clock", "Flops"], scan_rows)
        mode_rows = []
        for mode in ("func", "shift"):
            clocks, cases = mode_settings(os.path.join(options.constraints, "mataram_d2d.%s.sdc" % mode))
            mode_rows.append([mode, ", ".join("%s %.3f ns" % (name, period / 1000) for name, period in clocks),
                              ", ".join("%s = %s" % case for case in cases)])
        out += table(["Mode", "Clock periods", "Case values"], mode_rows)

        with open(options.output, "w") as handle:
            handle.write("\n".join(out))
        print("integration_figures: PASS, written to %s" % options.output)
    except (Missing, OSError, ValueError, KeyError) as problem:
        print("integration_figures: FAIL, %s" % problem)
        sys.exit(1)


if __name__ == "__main__":
    main()
