#!/usr/bin/env python3
"""Static IR budget across both levels"""

import argparse
import glob
import json
import os
import re
import sys

BUDGET_PCT = 3.0


def from_report(folder, design):
    """Drop per rail from the ir check of report.json, or None if the check did not run."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None, None
    with open(path) as handle:
        report = json.load(handle)
    if report.get("top") != design:
        raise ValueError("%s judges %s, not %s" % (path, report.get("top"), design))
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") in (None, "not run") or "ir" in report.get("not_run", []):
        return None, path
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        figure = re.match(r"\s*([\d.]+)\s*%(?:\s*\(at most ([\d.]+)\))?", item.get("text", ""))
        if match and figure:
            drops[match.group(1)] = (float(figure.group(1)), item.get("status"), figure.group(2))
        elif match:
            raise ValueError("%s: %s not understood: %s" % (path, item["name"], item.get("text")))
    return drops, path


def from_logs(folder):
    """Drop per rail from the solver's logs in ir/."""
    drops = {}
    for path in sorted(glob.glob(os.path.join(folder, "ir", "*.log"))):
        with open(path) as handle:
            text = handle.read()
        net = re.search(r"^Net\s*:\s*(\S+)", text, re.M)
        percent = re.search(r"^Percentage drop\s*:\s*([\d.eE+-]+)\s*%", text, re.M)
        if not net or not percent:
            raise ValueError("%s has no net or percentage drop" % path)
        drops[net.group(1)] = (float(percent.group(1)), None, None)
    return drops


def read_level(name, design, folder):
    drops, source = from_report(folder, design)
    logs = from_logs(folder)
    if drops:
        for rail, (percent, _, _) in logs.items():
            if rail in drops and abs(drops[rail][0] - percent) > 0.01:
                raise ValueError("%s drop on %s is %.3f%% in %s and %.3f%% in its log" % (
                    name, rail, drops[rail][0], source, percent))
        return drops, source
    if logs:
        return logs, os.path.join(folder, "ir", "*.log")
    raise ValueError("%s has no IR figure in %s (%s)" % (
        name, folder, "report.json without the ir check, no ir/*.log" if source else "no report.json, no ir/*.log"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="sign-off folder of d2d_module")
    parser.add_argument("--top", required=True, help="sign-off folder of mataram_d2d")
    args = parser.parse_args()

    # read each level's worst drop per rail
    levels = {}
    for name, design, folder in (("partition", "d2d_module", args.partition), ("top", "mataram_d2d", args.top)):
        try:
            drops, source = read_level(name, design, folder)
        except (OSError, ValueError) as error:
            print("ir_budget: FAIL, %s" % error)
            return 1
        for rail, (percent, status, limit) in sorted(drops.items()):
            own = "sign-off %s at most %s%%" % (status.upper(), limit) if status else "own limit judged by sign-off"
            print("ir_budget: %s %s %.2f%% from %s (%s)" % (name, rail, percent, source, own))
        levels[name] = drops

    # add the levels per rail
    rails = sorted(set(levels["partition"]) | set(levels["top"]))
    missing = ["%s on %s" % (rail, name) for rail in rails for name in levels if rail not in levels[name]]
    if missing:
        print("ir_budget: FAIL, no drop for %s" % ", ".join(missing))
        return 1
    totals = {rail: levels["partition"][rail][0] + levels["top"][rail][0] for rail in rails}
    for rail in rails:
        print("ir_budget: %s %.2f%% + %.2f%% = %.2f%%, at most %.0f%%" % (
            rail, levels["partition"][rail][0], levels["top"][rail][0], totals[rail], BUDGET_PCT))

    # judge the sum per rail
    over = [rail for rail in rails if totals[rail] > BUDGET_PCT]
    print("ir_budget: %s, %s, at most %.0f%% per rail%s" % (
        "FAIL" if over else "PASS", ", ".join("%s %.2f%%" % (rail, totals[rail]) for rail in rails), BUDGET_PCT,
        "; over: %s" % ", ".join(over) if over else ""))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
