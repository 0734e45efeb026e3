#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import re
import sys

# targets of the floorplan plan
UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 2.0
PLACED_CEILING = 70.0
MAX_CHANNEL_UM = 10.0
MIN_CORRIDOR_UM = 20.0
ASPECT_RANGE = (5.5, 6.5)
SCAN_CHAINS = {"d2d_module": 8, "mataram_d2d": 4}
TOP_LAYER = {"d2d_module": "M6", "mataram_d2d": "M7"}
SUPPLY_PIN_LAYERS = {"d2d_module": {"M5", "M6"}, "mataram_d2d": {"M8", "M9"}}
POSITION_TOLERANCE_UM = 0.05
TOP_GRID_UM = 0.432
ROW_UM = 0.27
CORRIDOR_PITCH = {"M4": 0.048, "M6": 0.064}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 99


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes, classes, pins = {}, {}, {}
    for path in paths:
        macro, pin, layer = None, None, None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and pin is None:
                    classes[macro] = words[1]
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "LAYER":
                    layer = words[1]
                elif macro and pin and words[0] == "RECT" and pin not in pins[macro]:
                    box = [float(value) for value in words[1:5]]
                    pins[macro][pin] = (layer, box)
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, classes, pins


def def_sections(path):
    sections, current, lines = {}, None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    current, lines = words[0], []
                elif words[0] == "UNITS":
                    sections["UNITS"] = float(words[3])
                elif words[0] == "DIEAREA":
                    sections["DIEAREA"] = [float(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                sections[current] = " ".join(lines).split(";")
                current = None
            else:
                lines.append(line.strip())
    return sections


def parse_def(path):
    sections = def_sections(path)
    for needed in ("UNITS", "DIEAREA", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if needed not in sections:
            raise SystemExit("FAIL read: %s has no %s section" % (path, needed))
    unit = sections["UNITS"]
    die = [value / unit for value in sections["DIEAREA"]]
    components = {}
    for statement in sections["COMPONENTS"]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        source = re.search(r"\+\s+SOURCE\s+(\S+)", statement)
        source = source.group(1) if source else "NETLIST"
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, int(x) / unit, int(y) / unit, orient, source)
        elif statement.strip().startswith("-"):
            components[statement.split()[1]] = (statement.split()[2], None, None, None, source)
    pins = {}
    box_pattern = r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    place_pattern = r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for statement in sections["PINS"]:
        words = statement.split()
        if not words or words[0] != "-":
            continue
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = []
        for port in statement.split("+ PORT"):
            location = re.search(place_pattern, port)
            if not location:
                continue
            x, y = int(location.group(1)), int(location.group(2))
            for layer, x1, y1, x2, y2 in re.findall(box_pattern, port):
                shapes.append((layer, [(int(x1) + x) / unit, (int(y1) + y) / unit,
                                       (int(x2) + x) / unit, (int(y2) + y) / unit]))
        pins[words[1]] = (use, shapes)
    nets = {}
    for statement in sections["NETS"]:
        words = statement.split()
        if not words or words[0] != "-":
            continue
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
        nets[words[1]] = (members, layers)
    special_layers = {}
    for statement in sections["SPECIALNETS"]:
        words = statement.split()
        if not words or words[0] != "-":
            continue
        special_layers[words[1]] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    return die, components, pins, nets, special_layers


def box_of(component, sizes):
    master, x, y, orient = component[:4]
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def aligned_port(name):
    """A top port that stands straight over its partition pin: lanes, fabric slices,
    and the scan ports of the partitions' chains (0 to 31)."""
    if name.startswith("phy_rx") or name.startswith("phy_tx") or name.startswith("fab_"):
        return True
    match = re.match(r"scan_(in|out)\[(\d+)\]$", name)
    return bool(match) and int(match.group(2)) < 32


def pin_center(pin):
    if not pin[1]:
        return (float("nan"), float("nan"))
    box = pin[1][0][1]
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def trace_scan(components, classes, nets):
    """Follow each scan_in port through buffers and scan flops to a scan_out port."""
    loads = {}
    driven = {}
    for net, (members, _) in nets.items():
        for owner, pin in members:
            loads.setdefault(net, []).append((owner, pin))
            driven.setdefault((owner, pin), net)
    chains = {}
    for net, (members, _) in nets.items():
        for owner, pin in members:
            if owner != "PIN" or not pin.startswith("scan_in["):
                continue
            flops, current, end, seen = 0, net, None, set()
            while current and end is None and current not in seen:
                seen.add(current)
                successors, pending = [], [current]
                while pending:
                    here = pending.pop()
                    for load_owner, load_pin in loads.get(here, []):
                        if load_owner == "PIN" and load_pin.startswith("scan_out["):
                            successors.append(("port", load_pin))
                        elif load_owner in components:
                            master = components[load_owner][0]
                            if master.startswith("SDF") and load_pin == "SI":
                                successors.append(("flop", load_owner))
                            elif re.match(r"^(BUF|INV|HB\d)", master) and load_pin == "A":
                                pending.append(driven.get((load_owner, "Y")))
                            elif classes.get(master) == "BLOCK" and load_pin.startswith("scan_in["):
                                successors.append(("block", load_owner))
                if len(successors) != 1:
                    end = "broken (%d successors)" % len(successors)
                    break
                kind, target = successors[0]
                if kind == "port":
                    end = target
                elif kind == "block":
                    end = "partition " + target
                else:
                    flops += 1
                    current = driven.get((target, "QN")) or driven.get((target, "Q"))
            chains[pin] = (flops, end)
    return chains


def synthesized_area(path, sizes):
    total, cells = 0.0, 0
    try:
        handle = open(path)
    except OSError:
        return None
    with handle:
        for line in handle:
            words = line.split()
            if len(words) < 2 or words[0] not in sizes:
                continue
            master = words[0]
            twin = re.match(r"DFF(H|L)QN(x\d+)_ASAP7_75t_(R|L|SL)$", master)
            if twin:
                master = "SDF%s%s_ASAP7_75t_%s" % twin.groups()
            if master in sizes and not master.startswith("fakeram"):
                total += sizes[master][0] * sizes[master][1]
                cells += 1
    return total if cells else None


def check_level(args):
    level = args.level
    result = Checker()
    settings = read_config(args.config)
    sizes, classes, lef_pins = read_lef_sizes(args.lef)
    die, components, pins, nets, special_layers = parse_def(args.definition)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    print("check_floorplan: %s, %s, die %.3f x %.3f um, %d components, %d pins" % (
        level, args.definition, die_width, die_height, len(components), len(pins)))

    unknown = sorted({c[0] for c in components.values() if c[0] not in sizes})
    result.check("lef", not unknown, "every master has a size" if not unknown else "no size for %s" % unknown[:5])
    unplaced = [name for name, c in components.items() if c[1] is None]
    result.check("placed", not unplaced, "%d unplaced components" % len(unplaced))

    # routing layers
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    result.check("layers:max", top_layer == TOP_LAYER[level],
                 "MAX_ROUTING_LAYER is %s, the plan's is %s" % (top_layer or "unset", TOP_LAYER[level]))
    bottom_layer = settings.get("MIN_ROUTING_LAYER", "")
    result.check("layers:min", layer_number(bottom_layer) in (1, 2), "MIN_ROUTING_LAYER is %s" % (bottom_layer or "unset"))
    signal_pin_layers = {shape[0] for pin in pins.values() if pin[0] == "SIGNAL" for shape in pin[1]}
    high = sorted(layer for layer in signal_pin_layers if layer_number(layer) > layer_number(TOP_LAYER[level]))
    result.check("layers:pins", not high, "signal pins on %s" % sorted(signal_pin_layers))
    wired_high = sorted({net for net, (_, layers) in nets.items()
                         if any(layer_number(layer) > layer_number(TOP_LAYER[level]) for layer in layers)})
    result.check("layers:signal wires", not wired_high, "%d signal nets above %s" % (len(wired_high), TOP_LAYER[level]))
    supply_nets = set(special_layers)
    supply_pin_layers = {shape[0] for pin in pins.values() if pin[0] in ("POWER", "GROUND") for shape in pin[1]}
    result.check("layers:supply pins", supply_pin_layers and supply_pin_layers <= SUPPLY_PIN_LAYERS[level],
                 "supply pins on %s, allowed %s" % (sorted(supply_pin_layers), sorted(SUPPLY_PIN_LAYERS[level])))
    grid_layers = set().union(*special_layers.values()) if special_layers else set()
    if level == "d2d_module":
        result.check("layers:grid", max((layer_number(l) for l in grid_layers), default=99) <= 6,
                     "grid on %s" % sorted(grid_layers, key=layer_number))
    else:
        result.check("layers:grid", {"M8", "M9"} <= grid_layers and supply_nets <= {"VDD", "VSS"},
                     "grid on %s, special nets %s" % (sorted(grid_layers, key=layer_number), sorted(supply_nets)))

    # macros
    macros = {name: c for name, c in components.items() if classes.get(c[0]) == "BLOCK"}
    cells = {name: c for name, c in components.items() if classes.get(c[0]) != "BLOCK"}
    turned = sorted(name for name, c in macros.items() if c[3] != "N")
    result.check("macros:orientation", macros and not turned,
                 "%d macros, all R0" % len(macros) if not turned else "not R0: %s" % turned)
    boxes = {name: box_of(c, sizes) for name, c in macros.items()}
    outside = [name for name, box in boxes.items()
               if box[0] < die[0] - 1e-6 or box[1] < die[1] - 1e-6 or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6]
    result.check("macros:inside", not outside, "outside the die: %s" % outside if outside else "inside the die")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    result.check("macros:overlap", not clashes, "overlaps: %s" % clashes if clashes else "no overlaps")
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    result.check("macros:halo setting", halo_x >= 2.0 and halo_y >= 2.0, "row halo %.2f x %.2f um" % (halo_x, halo_y))
    intruders = []
    for name, box in boxes.items():
        keep_out = [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]
        for cell, component in cells.items():
            if component[1] is not None and overlaps(keep_out, box_of(component, sizes)):
                intruders.append((name, cell))
    result.check("macros:keep-out", not intruders,
                 "no cell within the halos" if not intruders else "%d cells inside halos, first %s" % (len(intruders), intruders[:3]))

    core = [float(value) for value in settings.get("CORE_AREA", "0 0 0 0").split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = lambda component: sizes[component[0]][0] * sizes[component[0]][1]
    cell_area = sum(area(c) for c in cells.values() if not PHYSICAL_ONLY.match(c[0]))
    netlist_area = sum(area(c) for c in cells.values() if c[4] == "NETLIST")
    placed_area = sum(area(c) for c in cells.values())
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values())

    if level == "d2d_module":
        # Utilization counts the synthesized cells, each flip-flop at the size of its
        # scan twin, and the SRAMs over the core, as the outline was derived. The
        # layout's own sizing, buffers, taps and the later tree come on top of it.
        synthesized = synthesized_area(args.netlist, sizes) if args.netlist else None
        if synthesized is None:
            result.check("utilization", False, "no synthesized netlist given or read")
        else:
            utilization = 100.0 * (synthesized + macro_area) / core_area if core_area else 0.0
            result.check("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                         "%.1f%% (synthesized cells with scan %.0f um2, SRAMs %.0f um2, core %.0f um2), target %.0f%% +- %.0f" % (
                             utilization, synthesized, macro_area, core_area, UTILIZATION_TARGET, UTILIZATION_TOLERANCE))
        placed = 100.0 * (placed_area + macro_area) / core_area if core_area else 100.0
        result.check("utilization:placed", placed <= PLACED_CEILING,
                     "%.1f%% with %.0f um2 of buffers, taps and repairs, ceiling %.0f%%" % (
                         placed, placed_area - netlist_area, PLACED_CEILING))

        # The partition's width must be a multiple of the top's grid and its height a
        # whole number of rows, so that every copy keeps its pins on tracks.
        off_grid = [value for value, step in ((die_width, TOP_GRID_UM), (die_height, ROW_UM))
                    if abs(value / step - round(value / step)) > 1e-6]
        result.check("outline:grid", not off_grid, "%.3f x %.3f um on the %.3f um grid and %.2f um rows" % (
            die_width, die_height, TOP_GRID_UM, ROW_UM))

        # retry SRAMs stacked at the east core edge
        srams = sorted((name for name, c in macros.items() if c[0] == "fakeram7_64x256"), key=lambda n: boxes[n][1])
        east = [name for name in srams if not core[2] - 1.0 <= boxes[name][2] <= core[2] + 1e-6]
        result.check("macros:retry SRAMs", len(srams) == 2 and not east and len({boxes[n][0] for n in srams}) == 1,
                     "%d SRAMs, east edges %s, core edge %.3f" % (len(srams), [round(boxes[n][2], 3) for n in srams], core[2]))
        column = min((boxes[n][0] for n in srams), default=die[2]) - halo_x

        # pin sides and order
        south = [name for name in pins if name.startswith("phy_")]
        north = [name for name in pins if pins[name][0] == "SIGNAL" and not name.startswith("phy_")]
        wrong = [name for name in south if pin_center(pins[name])[1] > die[1] + 1.0]
        wrong += [name for name in north if pin_center(pins[name])[1] < die[3] - 1.0]
        result.check("pins:sides", not wrong and south and north,
                     "%d south, %d north" % (len(south), len(north)) if not wrong else "wrong side: %s" % wrong[:5])
        under = [name for name in pins if pins[name][0] == "SIGNAL" and pin_center(pins[name])[0] > column]
        result.check("pins:SRAM column", not under,
                     "no pin east of %.3f um" % column if not under else "%d pins over the SRAM column" % len(under))
        for direction in ("rx", "tx"):
            lanes = {}
            for name in south:
                if name.startswith("phy_%s_" % direction):
                    lane = bit_index(name) // 8 if "_data" in name else bit_index(name)
                    lanes.setdefault(lane, []).append(pin_center(pins[name])[0])
            order = [lanes[lane] for lane in sorted(lanes)]
            disorder = [lane for lane in range(len(order) - 1) if max(order[lane]) >= min(order[lane + 1])]
            result.check("pins:%s lane order" % direction, order and not disorder,
                         "%d lanes in PHY order" % len(order) if not disorder else "out of order at lanes %s" % disorder[:5])
        rx_east = max(pin_center(pins[n])[0] for n in south if n.startswith("phy_rx"))
        tx_west = min(pin_center(pins[n])[0] for n in south if n.startswith("phy_tx"))
        result.check("pins:rx then tx", rx_east < tx_west, "RX ends at %.3f, TX starts at %.3f" % (rx_east, tx_west))
        groups = {"fab_rx": [], "middle": [], "fab_tx": []}
        for name in north:
            key = "fab_rx" if name.startswith("fab_rx") else "fab_tx" if name.startswith("fab_tx") else "middle"
            groups[key].append(pin_center(pins[name])[0])
        spans = {key: (min(xs), max(xs)) for key, xs in groups.items() if xs}
        ordered = len(spans) == 3 and spans["fab_rx"][1] < spans["middle"][0] and spans["middle"][1] < spans["fab_tx"][0]
        result.check("pins:north groups", ordered,
                     ", ".join("%s %.1f to %.1f" % (key, *span) for key, span in spans.items()))
    else:
        # outline
        aspect = die_width / die_height
        result.check("outline:aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], "%.2f:1" % aspect)
        partitions = sorted((name for name, c in macros.items() if c[0] == "d2d_module"), key=lambda n: boxes[n][0])
        result.check("partitions:count", partitions == ["u_mod0", "u_mod1", "u_mod2", "u_mod3"],
                     "west to east %s" % partitions)
        strip = float(settings.get("PORT_STRIP", "0"))
        south_edge = [name for name in partitions if abs(boxes[name][1] - die[1] - strip) > 1e-6]
        result.check("partitions:south edge", not south_edge and strip > 0,
                     "above the port strip of %.3f um" % strip if not south_edge else "off: %s" % south_edge)
        gaps = [boxes[partitions[i + 1]][0] - boxes[partitions[i]][2] for i in range(len(partitions) - 1)]
        column = (boxes[partitions[1]][2], boxes[partitions[2]][0]) if len(partitions) == 4 else (0.0, 0.0)
        channel = float(settings.get("PARTITION_CHANNEL", "0"))
        result.check("partitions:channels", len(gaps) == 3 and 0 < gaps[0] <= MAX_CHANNEL_UM and 0 < gaps[2] <= MAX_CHANNEL_UM
                     and channel <= MAX_CHANNEL_UM, "gaps %s um, channel %.3f um" % ([round(g, 3) for g in gaps], channel))
        corridor = die[3] - max((boxes[name][3] for name in partitions), default=die[3])
        result.check("outline:corridor", corridor >= MIN_CORRIDOR_UM, "%.3f um over the full width" % corridor)
        mailboxes = [name for name, c in macros.items() if c[0] == "fakeram7_256x32"]
        astray = [name for name in mailboxes if boxes[name][0] < column[0] or boxes[name][2] > column[1]]
        result.check("macros:mailboxes", len(mailboxes) == 2 and not astray,
                     "%d in the center column %.3f to %.3f" % (len(mailboxes), *column))
        partition_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values() if c[0] == "d2d_module")
        free_area = die_width * die_height - partition_area
        print("info utilization: top cells and mailboxes %.0f um2 over %.0f um2 outside the partitions, %.1f%%" % (
            cell_area + macro_area - partition_area, free_area, 100.0 * (cell_area + macro_area - partition_area) / free_area))

        # Every partition signal other than the lanes and slices runs east or west in
        # the corridor on M4 and M6, so the busier side of the column is held to half
        # of those tracks, leaving the rest to the top's own wiring.
        # A net that reaches nothing but its partition pin is no wire, so it is not counted.
        side_wires = {"west": 0, "east": 0}
        for members, _ in nets.values():
            if len(members) < 2:
                continue
            for owner, pin in members:
                if owner in partitions and not (pin.startswith("phy_") or pin.startswith("fab_")):
                    side_wires["west" if boxes[owner][2] <= column[0] else "east"] += 1
        tracks = int(corridor / CORRIDOR_PITCH["M4"]) + int(corridor / CORRIDOR_PITCH["M6"])
        busiest = max(side_wires.values())
        result.check("outline:corridor tracks", busiest <= tracks / 2,
                     "%d wires west and %d east of the column on %d M4 and M6 tracks" % (
                         side_wires["west"], side_wires["east"], tracks))

        # pins straight below and above their partition pins
        # A port may reach its partition pin through a chain of buffers (the port
        # buffer and the ones that timing repair adds), which is followed net by net.
        cell_nets = {}
        for net_name, (members, _) in nets.items():
            for owner, pin in members:
                if owner in cells:
                    cell_nets.setdefault(owner, []).append(net_name)
        partition_pin = {}
        for members, _ in nets.values():
            ports = [pin for owner, pin in members if owner == "PIN"]
            if not ports:
                continue
            reached = list(members)
            seen = {id(members)}
            current = members
            came_from = None
            for _ in range(8):
                buffers = [owner for owner, pin in current if owner in cells and owner != came_from]
                if len(buffers) != 1 or len(current) != 2:
                    break
                came_from = buffers[0]
                others = [nets[other][0] for other in cell_nets.get(buffers[0], []) if id(nets[other][0]) not in seen]
                if len(others) != 1:
                    break
                current = others[0]
                seen.add(id(current))
                reached += current
            blocks = [(owner, pin) for owner, pin in reached if owner in boxes and macros[owner][0] == "d2d_module"]
            for port in ports:
                if blocks:
                    partition_pin[port] = blocks[0]
        misaligned, sides = [], []
        for name, pin in pins.items():
            if pin[0] != "SIGNAL" or not aligned_port(name):
                continue
            if name not in partition_pin:
                misaligned.append(name + " (no partition pin)")
                continue
            owner, block_pin = partition_pin[name]
            shape = lef_pins.get("d2d_module", {}).get(block_pin)
            if shape is None:
                misaligned.append(name + " (not in the abstract)")
                continue
            x = boxes[owner][0] + (shape[1][0] + shape[1][2]) / 2
            if abs(pin_center(pin)[0] - x) > POSITION_TOLERANCE_UM:
                misaligned.append(name)
            y = pin_center(pin)[1]
            if (name.startswith("phy_") and y > die[1] + 1.0) or (not name.startswith("phy_") and y < die[3] - 1.0):
                sides.append(name)
        result.check("pins:aligned", not misaligned,
                     "lane, slice and partition scan pins over their partition pins" if not misaligned
                     else "%d off, first %s" % (len(misaligned), misaligned[:3]))
        result.check("pins:sides", not sides, "lanes south, slices and partition scan pins north" if not sides
                     else "wrong side: %s" % sides[:5])
        center = [name for name, pin in pins.items() if pin[0] == "SIGNAL" and not aligned_port(name)]
        off_center = [name for name in center if not column[0] <= pin_center(pins[name])[0] <= column[1]]
        wrong_side = [name for name in center if (name.startswith("phy_sb") and pin_center(pins[name])[1] > die[1] + 1.0)
                      or (not name.startswith("phy_sb") and pin_center(pins[name])[1] < die[3] - 1.0)]
        result.check("pins:center column", center and not off_center and not wrong_side,
                     "%d sideband, AHB-Lite, clock, reset and scan pins" % len(center) if not (off_center or wrong_side)
                     else "misplaced: %s" % (off_center + wrong_side)[:5])

    # scan chains
    expected = SCAN_CHAINS[level]
    configured = int(settings.get("SCAN_CHAINS", "0"))
    result.check("scan:setting", configured == expected, "SCAN_CHAINS is %d, the plan's is %d" % (configured, expected))
    chains = trace_scan(components, classes, nets)
    complete = {port: chain for port, chain in chains.items() if chain[1] and chain[1].startswith("scan_out[") and chain[0] > 0}
    lengths = sorted(chain[0] for chain in complete.values())
    result.check("scan:chains", len(complete) == expected,
                 "%d stitched chains of %s flops, expected %d" % (
                     len(complete), "%d to %d" % (lengths[0], lengths[-1]) if lengths else "no", expected))

    print("%d passed, %d failed" % (result.passed, result.failed))
    return 1 if result.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(SCAN_CHAINS))
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, which the partition's utilization counts")
    return check_level(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
