#!/usr/bin/env python3
"""SLVT share of the block"""

import argparse
import re
import sys

LIMIT_PCT = 35.0
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fakeram")

# Taps, fillers and decaps are no cells here, whether the input is a netlist or a
# DEF. They only fill rows, so their number follows the free area and not the
# logic, and being all RVT they would dilute the share.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}


def netlist_masters(path, module):
    """Masters of the instances in one module of a structural netlist."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    for match in re.finditer(r"\bmodule\s+\\?([\w$]+)\s*\((.*?)\bendmodule\b", text, re.S):
        if match.group(1) != module:
            continue
        masters = []
        for statement in match.group(2).split(";")[1:]:
            words = statement.split()
            if not words or words[0] in DECLARATIONS:
                continue
            instance = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
            if not instance:
                raise SystemExit("vt_share: FAIL, statement not understood in %s: %s" % (path, " ".join(words)[:80]))
            masters.append(instance.group(1))
        return masters
    return None


def def_masters(path, module):
    """Masters of the components of a DEF."""
    masters = []
    design = None
    section = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "COMPONENTS":
                section = True
            elif section and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif section and words[0] == "-" and len(words) > 2:
                masters.append(words[2])
    if design != module or not section:
        return None
    return masters


def count(path, module):
    reader = def_masters if path.endswith(".def") else netlist_masters
    masters = reader(path, module)
    if masters is None:
        raise SystemExit("vt_share: FAIL, %s holds no %s" % (path, module))
    flavors = {"R": 0, "L": 0, "SL": 0}
    skipped = {"physical-only": 0, "SRAM": 0}
    blocks = {}
    for master in masters:
        match = VT_SUFFIX.search(master)
        if PHYSICAL_ONLY.match(master):
            skipped["physical-only"] += 1
        elif match:
            flavors[match.group(1)] += 1
        elif MACRO.match(master):
            skipped["SRAM"] += 1
        else:
            blocks[master] = blocks.get(master, 0) + 1
    return flavors, skipped, blocks


def share(flavors):
    cells = sum(flavors.values())
    return cells, (100.0 * flavors["SL"] / cells) if cells else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="final netlist or DEF of mataram_d2d")
    parser.add_argument("--partition", required=True, help="final netlist or DEF of d2d_module")
    args = parser.parse_args()

    # count each level's own cells
    levels = {}
    for name, module, path in (("partition", "d2d_module", args.partition), ("top", "mataram_d2d", args.top)):
        try:
            flavors, skipped, blocks = count(path, module)
        except OSError as error:
            print("vt_share: FAIL, cannot read %s (%s)" % (path, error.strerror))
            return 1
        cells, slvt = share(flavors)
        print("vt_share: %s %s: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%); left out %d physical-only, %d SRAMs%s" % (
            name, path, cells, flavors["R"], flavors["L"], flavors["SL"], slvt, skipped["physical-only"],
            skipped["SRAM"], "".join(", %d %s" % (n, b) for b, n in sorted(blocks.items()))))
        if not cells:
            print("vt_share: FAIL, %s has no standard cells" % path)
            return 1
        levels[name] = (flavors, blocks)

    # count the block, the partition once per copy
    copies = levels["top"][1].get("d2d_module", 0)
    extra = sorted(set(levels["top"][1]) - {"d2d_module"}) + sorted(levels["partition"][1])
    if copies == 0 or extra:
        print("vt_share: FAIL, %d partitions in the top%s" % (
            copies, ", masters of no known Vt: %s" % extra[:5] if extra else ""))
        return 1
    block = {vt: levels["top"][0][vt] + copies * levels["partition"][0][vt] for vt in ("R", "L", "SL")}
    cells, slvt = share(block)
    print("vt_share: block, the partition %d times: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" % (
        copies, cells, block["R"], block["L"], block["SL"], slvt))

    # judge each level and the block
    figures = [("partition", share(levels["partition"][0])[1]), ("top", share(levels["top"][0])[1]), ("block", slvt)]
    misses = [name for name, value in figures if not value <= LIMIT_PCT]
    print("vt_share: %s, SLVT %s, at most %.0f%%%s" % (
        "FAIL" if misses else "PASS", ", ".join("%s %.1f%%" % item for item in figures), LIMIT_PCT,
        "; over: %s" % ", ".join(misses) if misses else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
