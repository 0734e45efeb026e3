#!/usr/bin/env python3
# Scan shift testbench writer

import argparse
import re
import sys
from pathlib import Path

KIT_CELL_FILES = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
                  "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020"]
VT_SUFFIXES = ["R", "L", "SL"]
LEAD_IN = 24
PATTERN_MARGIN = 64


def fail(message):
    print(f"scan_shift_tb: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0] != "chain":
            continue
        if len(words) < 4:
            fail(f"{path}: short chain line '{line[:60]}'")
        index, domain, length = int(words[1]), words[2], int(words[3])
        if len(words) - 4 != length:
            fail(f"{path}: chain {index} gives {length} flops but names {len(words) - 4}")
        chains.append((index, domain, length))
    if not chains:
        fail(f"{path}: no chains")
    return sorted(chains)


def read_ports(netlist, module):
    text = netlist.read_text()
    match = re.search(rf"^module {module}\b.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{netlist}: no module {module}")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?([\\\w\[\]$.]+)\s*;",
                                             match.group(1), re.M):
        ports.append((direction, (width or "").strip(), name))
    if not ports:
        fail(f"{netlist}: module {module} has no ports")
    return ports


# Copy the kit's RVT models once for every Vt, with the user-defined primitives kept
# once only, because the three flavors share them and differ only in the name suffix.
def write_cells(kit, skip_modules, out):
    primitives = []
    modules = []
    for name in KIT_CELL_FILES:
        path = kit / f"asap7sc7p5t_{name}.v"
        if not path.exists():
            fail(f"missing cell models {path}")
        text = path.read_text()
        primitives += re.findall(r"^primitive\b.*?^endprimitive", text, re.S | re.M)
        modules += re.findall(r"^module\b.*?^endmodule", text, re.S | re.M)
    lines = ["`timescale 1ns/1ps", ""]
    seen = set()
    for primitive in primitives:
        name = primitive.split()[1]
        if name not in seen:
            seen.add(name)
            lines += [primitive, ""]
    count = 0
    for module in modules:
        name = re.match(r"module\s+(\w+)", module).group(1)
        for suffix in VT_SUFFIXES:
            flavored = name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            if flavored in skip_modules:
                continue
            lines += ["`celldefine", module.replace(name, flavored, 1), "`endcelldefine", ""]
            count += 1
    out.write_text("\n".join(lines))
    return count


def write_stub(ports, module, out):
    names = ", ".join(name for _, _, name in ports)
    lines = ["`timescale 1ns/1ps", f"module {module} ({names});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines += ["endmodule", ""]
    out.write_text("\n".join(lines))


def write_bench(level, ports, chains, out):
    domains = sorted({domain for _, domain, _ in chains})
    inputs = [(width, name) for direction, width, name in ports if direction == "input"]
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    for needed in ["scan_in", "scan_out", "scan_en", "scan_mode", *domains]:
        if needed not in {name for _, _, name in ports}:
            fail(f"{level} has no port {needed}")
    longest = max(length for _, _, length in chains)
    pattern_bits = longest + PATTERN_MARGIN
    cycles = longest + pattern_bits
    chain_count = len(chains)

    text = [
        "// Scan shift testbench",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {chain_count};",
        f"  localparam int LEAD_IN = {LEAD_IN};",
        f"  localparam int PATTERN_BITS = {pattern_bits};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int CHAIN_INDEX [CHAINS] = '{{{', '.join(str(i) for i, _, _ in chains)}}};",
        f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(n) for _, _, n in chains)}}};",
        f"  localparam string CHAIN_CLOCK [CHAINS] = '{{{', '.join(chr(34) + d + chr(34) for _, d, _ in chains)}}};",
        "",
    ]
    for width, name in inputs:
        text.append(f"  logic {width + ' ' if width else ''}{name};")
    for width, name in outputs:
        text.append(f"  wire {width + ' ' if width else ''}{name};")
    text += [
        "",
        "  logic shift_clock = 1'b0;",
        "  logic [CHAINS-1:0] samples [CYCLES];",
        "  int passed = 0;",
        "  int failed = 0;",
        "",
        "  always #5 shift_clock = ~shift_clock;",
    ]
    for domain in domains:
        text.append(f"  assign {domain} = shift_clock;")
    text += ["", f"  {level} dut ("]
    text.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    text += ["  );", ""]

    # stimulus and sampling
    text += [
        "  // build the pattern: zeros, a walking one, then alternating bits",
        "  function automatic logic pattern_bit(int position);",
        "    if (position < LEAD_IN) return position == LEAD_IN / 2;",
        "    return position[0];",
        "  endfunction",
        "",
        "  function automatic logic sample(int cycle, int chain);",
        "    logic [CHAINS-1:0] row;",
        "    row = samples[cycle];",
        "    return row[chain];",
        "  endfunction",
        "",
        "  // find where the pattern's first bit comes out, as a cycle count",
        "  function automatic int first_known(int chain);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      if (!$isunknown(sample(cycle, chain))) return cycle;",
        "    end",
        "    return -1;",
        "  endfunction",
        "",
        "  function automatic int mismatches(int chain, int delay, logic invert);",
        "    int count = 0;",
        "    for (int cycle = delay; cycle < CYCLES && cycle - delay < PATTERN_BITS; cycle++) begin",
        "      if (sample(cycle, chain) !== (pattern_bit(cycle - delay) ^ invert)) count++;",
        "    end",
        "    return count;",
        "  endfunction",
        "",
        "  initial begin",
    ]
    for width, name in inputs:
        if name in domains:
            continue
        value = {"scan_en": "'1", "scan_mode": "'1"}.get(name, "'1" if name.startswith("rst_") else "'0")
        text.append(f"    {name} = {value};")
    text += [
        "    $display(\"scan_shift: %0d chains, %0d cycles\", CHAINS, CYCLES);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        scan_in[CHAIN_INDEX[chain]] = cycle < PATTERN_BITS ? pattern_bit(cycle) : 1'b0;",
        "      end",
        "      @(posedge shift_clock);",
        "      @(negedge shift_clock);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        samples[cycle][chain] = scan_out[CHAIN_INDEX[chain]];",
        "      end",
        "      if (cycle % 1000 == 999) $display(\"scan_shift: %0d cycles shifted\", cycle + 1);",
        "    end",
        "",
        "    // check each chain's length and polarity",
        "    // A chain of SDFH flops, which have QN only, inverts once a flop, so a chain of",
        "    // odd length delivers the complement of its input.",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      int length;",
        "      logic invert;",
        "      int seen;",
        "      length = CHAIN_LENGTH[chain];",
        "      invert = length % 2;",
        "      seen = first_known(chain) + 1;",
        "      if (mismatches(chain, length - 1, invert) == 0) begin",
        "        $display(\"scan_shift: chain %0d (%s) PASS, %0d flops, %s\", CHAIN_INDEX[chain], CHAIN_CLOCK[chain],",
        "                 length, invert ? \"inverted\" : \"not inverted\");",
        "        passed++;",
        "      end else begin",
        "        failed++;",
        "        if (seen == 0) begin",
        "          $display(\"scan_shift: chain %0d (%s) FAIL, broken, scan_out never left X\", CHAIN_INDEX[chain],",
        "                   CHAIN_CLOCK[chain]);",
        "        end else if (mismatches(chain, seen - 1, sample(seen - 1, chain)) == 0) begin",
        "          $display(\"scan_shift: chain %0d (%s) FAIL, %0d flops %s, expected %0d %s\", CHAIN_INDEX[chain],",
        "                   CHAIN_CLOCK[chain], seen, sample(seen - 1, chain) ? \"inverted\" : \"not inverted\",",
        "                   length, invert ? \"inverted\" : \"not inverted\");",
        "        end else begin",
        "          $display(\"scan_shift: chain %0d (%s) FAIL, broken, %0d of %0d bits wrong, first known after %0d cycles\",",
        "                   CHAIN_INDEX[chain], CHAIN_CLOCK[chain], mismatches(chain, length - 1, invert), PATTERN_BITS, seen);",
        "        end",
        "      end",
        "    end",
        "    $display(\"scan_shift: %s, %0d passed, %0d failed\", failed == 0 ? \"PASS\" : \"FAIL\", passed, failed);",
        "    if (failed != 0) $error(\"scan_shift: %0d chains failed\", failed);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    out.write_text("\n".join(text))
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift testbench of one level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--kit-cells", required=True, type=Path)
    parser.add_argument("--extra-cells", nargs="*", default=[], type=Path)
    parser.add_argument("--macros", nargs="*", default=[], type=Path)
    parser.add_argument("--stub", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"))
    parser.add_argument("--with-netlist", action="append", default=[], type=Path,
                        help="netlist of a hardened block, simulated whole instead of stubbed")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    for path in [args.netlist, args.chains, *args.extra_cells, *args.macros, *args.with_netlist]:
        if not path.exists():
            fail(f"missing {path}")
    args.out.mkdir(parents=True, exist_ok=True)

    # read the level's ports and its chain list
    ports = read_ports(args.netlist, args.level)
    chains = read_chains(args.chains)
    print(f"scan_shift_tb: {args.level}, {len(chains)} chains, "
          + ", ".join(f"{index}:{domain}:{length}" for index, domain, length in chains))

    # write the cell models, leaving out the ones given separately
    skip = set()
    for path in args.extra_cells:
        skip |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    cell_file = args.out / "cells.v"
    count = write_cells(args.kit_cells, skip, cell_file)
    print(f"scan_shift_tb: {count} cell models in {cell_file}")

    # stub the partitions that the netlist leaves as black boxes
    stub_files = []
    for module, netlist in args.stub:
        if not Path(netlist).exists():
            fail(f"missing {netlist}, needed for the {module} stub")
        stub_ports = read_ports(Path(netlist), module)
        stub_file = args.out / f"{module}_stub.v"
        write_stub(stub_ports, module, stub_file)
        stub_files.append(stub_file)
        print(f"scan_shift_tb: {module} stubbed with {len(stub_ports)} ports")

    # write the bench and the file list
    bench = args.out / "scan_shift_tb.sv"
    cycles = write_bench(args.level, ports, chains, bench)
    files = [cell_file, *[p.resolve() for p in args.extra_cells], *[p.resolve() for p in args.macros],
             *stub_files, *[p.resolve() for p in args.with_netlist], args.netlist.resolve(), bench]
    (args.out / "files.f").write_text("\n".join(str(Path(p).resolve()) for p in files) + "\n")
    print(f"scan_shift_tb: {bench}, {cycles} shift cycles")


if __name__ == "__main__":
    main()
