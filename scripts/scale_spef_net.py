#!/usr/bin/env python3
"""Scale the resistance of one net in a SPEF"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("net")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()

    # find the net's index in the name map
    with open(args.source) as handle:
        lines = handle.readlines()
    names = {args.net}
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[1] == args.net:
            names.add(words[0])
            break

    # scale every resistor of its D_NET
    scaled = 0
    inside = section = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "*D_NET":
            inside = words[1] in names
        elif words[0] == "*END":
            inside = section = None
        elif words[0].startswith("*"):
            section = words[0]
        elif inside and section == "*RES" and len(words) == 4:
            words[3] = "%g" % (float(words[3]) * args.factor)
            lines[index] = " ".join(words) + "\n"
            scaled += 1
    if not scaled:
        print("scale_spef_net: no resistor of %s in %s" % (args.net, args.source))
        return 1
    with open(args.target, "w") as handle:
        handle.writelines(lines)
    print("scale_spef_net: %d resistors of %s times %g in %s" % (scaled, args.net, args.factor, args.target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
