#!/usr/bin/env python3
"""Timing view with one optimistic setup arc"""

import re
import sys


def main():
    source, target, margin = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(source) as view:
        lines = view.read().split("\n")

    # find the first setup arc and the pin that owns it
    start = next((number for number, line in enumerate(lines) if "timing_type : setup_rising;" in line), None)
    if start is None:
        sys.exit(f"model_accuracy_bad: no setup arc in {source}")
    pin = next(re.search(r'pin\("([^"]+)"\)', lines[number]).group(1) for number in range(start, -1, -1)
               if re.search(r'^\s*pin\("', lines[number]))

    # Take the margin off every value of its rise and fall tables, which lets the
    # pin change that much later than the routed design allows.
    changed = 0
    number = start + 1
    while number < len(lines) and "timing_type" not in lines[number] and not re.match(r"^\s*pin\(", lines[number]):
        if lines[number].lstrip().startswith("values(") or (changed and lines[number].lstrip().startswith('"')):
            lines[number] = re.sub(r"-?\d+(?:\.\d+)?", lambda match: f"{float(match.group()) - margin:g}", lines[number])
            changed += 1
        number += 1
    if not changed:
        sys.exit(f"model_accuracy_bad: no table under the setup arc of {pin}")
    with open(target, "w") as view:
        view.write("\n".join(lines))
    print(f"model_accuracy_bad: setup arc of {pin} made {margin:g} ps optimistic in {target}")


if __name__ == "__main__":
    main()
