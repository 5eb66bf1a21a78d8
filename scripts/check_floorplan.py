#!/usr/bin/env python3
"""Holds a placed or routed level and its flow settings to the floorplan and scan plan."""

import argparse
import glob
import os
import re
import sys
import tomllib

# Targets of the specification
UTILIZATION_PCT = {"pimc_lane": 54.0, "pimc_ref": 52.0}
UTILIZATION_TOLERANCE_PCT = 3.0
MAX_SLVT_PCT = 28.0
MAX_CHAIN_FLOPS = 2000
PLANNED_CHAIN_FLOPS = 1800
MAX_SCAN_ENABLE_FANOUT = 100
MAX_CHANNEL_UM = 12.0
PLL_KEEP_OUT_UM = 5.0
PLL_BLOCKAGE_INSET_UM = 0.3
PLL_SUPPLY_NETS = ("VDD_PLL", "VSS_PLL")
MAX_LAYER = {"pimc_lane": 6, "pimc_ref": 6, "pimc_top": 7}
MAX_SUPPLY_LAYER = {"pimc_lane": 6, "pimc_ref": 6, "pimc_top": 9}

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PACKAGE = os.path.join(ROOT, "rtl", "pimc_pkg.sv")
CHAIN_CONSTANTS = {"pimc_lane": "LANE_SCAN_CHAINS", "pimc_ref": "REF_SCAN_CHAINS", "pimc_top": "TOP_SCAN_CHAINS"}
MEMORY = "fakeram_256x128"
PARTITIONS = ("pimc_lane", "pimc_ref")
PLL = "pimc_pll"
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
FLOP = re.compile(r"^(DFF|SDF)")
SLVT = re.compile(r"_SL$")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# Pin plans: the side of each port, and on the south edge the order of the groups from the west
LANE_SOUTH = [
    r"ul_in_data\[([0-9]|[12][0-9]|3[01])\]",
    r"ul_out_data\[([0-9]|[12][0-9]|3[01])\]",
    r"frame|ul_in_valid|ul_in_symbol.*|ul_in_prb.*|rgr_.*|ul_out_valid|ul_out_symbol.*|ul_out_prb.*",
    r"ul_in_data\[(3[2-9]|[45][0-9]|6[0-3])\]",
    r"ul_out_data\[(3[2-9]|[45][0-9]|6[0-3])\]",
]
REF_SOUTH = [
    r"basis_.*",
    r"frame|adm_.*",
    r"rgr_.*",
]
PARTITION_NORTH = r"clk|rst_n|test_mode|scan_en|scan_in.*|scan_out.*|cfg_.*|stat_.*"


def top_south():
    groups = [r"basis_in_.*"]
    for antenna in range(8):
        low, high = 32 * antenna, 32 * antenna + 31
        bits = "|".join(str(bit) for bit in range(low, high + 1))
        groups.append(r"ul_in_data\[(%s)\]" % bits)
        groups.append(r"ul_out_data\[(%s)\]" % bits)
    groups.append(r"ul_in_valid|ul_in_ready|ul_in_symbol.*|ul_in_prb.*|"
                  r"ul_out_valid|ul_out_ready|ul_out_symbol.*|ul_out_prb.*")
    groups.append(r"core_clk_out")
    return groups


TOP_EAST = r"apb_.*|pclk|presetn|rst_n|test_clk|test_mode|scan_en|scan_in.*|scan_out.*"
TOP_NORTH = r"ref_clk"


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_of = {}
        self.blockages = []
        self.vias = {}
        # Wires by kind ("signal" or "supply"): (net, layer, box in um)
        self.wires = {"signal": [], "supply": []}


class Report:
    """One line a check, with its figure and verdict."""

    def __init__(self):
        self.failed = []

    def line(self, name, figure, faults):
        verdict = "FAIL" if faults else "PASS"
        text = "%s %s: %s" % (verdict, name, figure)
        if faults:
            shown = faults[:3]
            if len(faults) > 3:
                shown.append("%d more" % (len(faults) - 3))
            text += " (" + "; ".join(shown) + ")"
            self.failed.append(name)
        print(text)


def statements(text, section, required=False):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        if required:
            raise ValueError("no %s section" % section)
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def plain(name):
    return name.replace("\\", "")


def metal(layer):
    return re.match(r"M\d+$", layer or "") is not None


def read_tech_vias(path):
    with open(path) as stream:
        text = stream.read()
    vias = {}
    for match in re.finditer(r"^VIA (\S+).*?$(.*?)^END \1", text, re.S | re.M):
        vias[match.group(1)] = sorted(set(layer for layer in re.findall(r"LAYER (\S+)\s*;", match.group(2))
                                          if metal(layer)))
    return vias


def route_shapes(text, vias, units, special):
    """Boxes (layer, x0, y0, x1, y1 in um) of the wires, vias and patches of one net's routing."""
    shapes = []
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    layer = None
    width = 0.0
    last = None
    virtual = False
    index = 0

    def point():
        nonlocal index
        values = []
        index += 1
        while tokens[index] != ")":
            values.append(tokens[index])
            index += 1
        index += 1
        return values

    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") or (token == "SHIELD" and special):
            index += 1
            if token == "SHIELD":
                index += 1
            layer = tokens[index]
            index += 1
            width = 0.0
            if special and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index]) / units
                index += 1
            last = None
            virtual = False
        elif token == "+":
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                index -= 1
            elif keyword in ("SHAPE", "STYLE", "MASK"):
                index += 1
            elif keyword in ("RECT", "POLYGON") and special:
                layer = tokens[index]
                index += 1
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                corners = []
                while index < len(tokens) and tokens[index] == "(":
                    corners.append([int(value) / units for value in point()])
                xs = [corner[0] for corner in corners]
                ys = [corner[1] for corner in corners]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                layer = None
            else:
                layer = None
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
        elif token == "(":
            if layer is None:
                raise ValueError("a point outside a route: %s" % text[:120])
            values = point()
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            if last is not None and not virtual:
                half = width / 2
                shapes.append((layer, min(last[0], x) - half, min(last[1], y) - half,
                               max(last[0], x) + half, max(last[1], y) + half))
            last = (x, y)
            virtual = False
        elif token == "RECT":
            if last is None:
                raise ValueError("a patch without a point: %s" % text[:120])
            index += 1
            offsets = [int(value) / units for value in point()]
            shapes.append((layer, last[0] + offsets[0], last[1] + offsets[1],
                           last[0] + offsets[2], last[1] + offsets[3]))
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif layer is not None and last is not None:
            if token not in vias:
                raise ValueError("unknown via %s" % token)
            for via_layer in vias[token]:
                shapes.append((via_layer, last[0], last[1], last[0], last[1]))
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
            if index < len(tokens) and tokens[index] == "DO":
                index += 7
        else:
            raise ValueError("unparsed routing token %s in: %s" % (token, text[:120]))
    return shapes


def read_def(path, tech_vias):
    with open(path) as stream:
        text = stream.read()
    design = Design()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design.units = int(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError("no DIEAREA in %s" % path)
    design.die = [int(value) / design.units for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
        design.rows.append((row.group(1), x / design.units, y / design.units, count_x, count_y,
                            step_x / design.units, step_y / design.units))

    for item in statements(text, "COMPONENTS", required=True):
        fields = item.split()
        if fields[0] != "-":
            raise ValueError("unparsed component: %s" % item[:80])
        place = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        location = None
        if place:
            location = (int(place.group(2)) / design.units, int(place.group(3)) / design.units, place.group(4))
        design.components[plain(fields[1])] = (fields[2], location)

    for item in statements(text, "PINS"):
        name = plain(item.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+ USE (\S+)", item)
        location = None
        if place:
            location = (int(place.group(2)) / design.units, int(place.group(3)) / design.units)
        design.pins[name] = {
            "layer": layer.group(1) if layer else None,
            "location": location,
            "use": use.group(1) if use else "SIGNAL",
        }

    design.vias = dict(tech_vias)
    for item in statements(text, "VIAS"):
        name = item.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", item)
        if layers:
            design.vias[name] = sorted({layers.group(1), layers.group(2)})
        else:
            design.vias[name] = sorted(set(layer for layer in re.findall(r"\+ (?:RECT|POLYGON) (\S+)", item)
                                           if metal(layer)))

    for section, kind in (("NETS", "signal"), ("SPECIALNETS", "supply")):
        for item in statements(text, section):
            head, _, rest = item.partition("+")
            name = plain(head.split()[1])
            if kind == "signal":
                connections = []
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    instance = plain(instance)
                    pin = plain(pin)
                    connections.append((instance, pin))
                    design.net_of[(instance, pin)] = name
                design.nets[name] = connections
            use = re.search(r"\+ USE (\S+)", item)
            net_kind = kind
            if kind == "signal" and use and use.group(1) in ("POWER", "GROUND"):
                net_kind = "supply"
            if kind == "supply" and use and use.group(1) not in ("POWER", "GROUND"):
                net_kind = "signal"
            if rest:
                for shape in route_shapes("+" + rest, design.vias, design.units, kind == "supply"):
                    design.wires[net_kind].append((name,) + shape)

    for item in statements(text, "BLOCKAGES"):
        layer = re.search(r"- LAYER (\S+)", item)
        kind = "routing" if layer else ("placement" if "PLACEMENT" in item else "other")
        for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            design.blockages.append((kind, layer.group(1) if layer else None,
                                     [int(value) / design.units for value in box]))
    return design


def read_guides(path, design):
    """Global route guides as signal shapes, for a level that is not detail-routed yet."""
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields == ["("]:
                continue
            if fields == [")"]:
                net = None
            elif len(fields) == 1 and net is None:
                net = plain(fields[0])
            elif len(fields) == 5 and net is not None:
                x0, y0, x1, y1 = (int(value) / design.units for value in fields[:4])
                design.wires["signal"].append((net, fields[4], x0, y0, x1, y1))
            else:
                raise ValueError("unparsed line %d of %s" % (number, path))


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for box in re.findall(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2)):
                    x0, y0, x1, y1 = (float(value) for value in box)
                    pins.append(((x0 + x1) / 2, (y0 + y1) / 2))
            kind = " ".join(kind.group(1).split()) if kind else "CORE"
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else None,
                "class_block": kind.startswith("BLOCK"),
                "physical": kind in ("CORE SPACER", "CORE WELLTAP"),
                "pins": pins,
            }
    return macros, sites


def package_constant(name):
    with open(PACKAGE) as stream:
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, stream.read())
    if not match:
        raise ValueError("no %s in %s" % (name, PACKAGE))
    return int(match.group(1))


def read_config(path, seen=None):
    values = {}
    seen = seen or set()
    path = os.path.abspath(path)
    if path in seen:
        return values
    seen.add(path)
    with open(path) as stream:
        for line in stream:
            line = line.split("#")[0].strip()
            include = re.match(r"-?include\s+(.*)$", line)
            if include:
                target = include.group(1).replace("$(dir $(lastword $(MAKEFILE_LIST)))", os.path.dirname(path) + "/")
                if "$" not in target:
                    values.update(read_config(os.path.normpath(target), seen))
                continue
            assignment = re.match(r"(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
            if assignment:
                values[assignment.group(1)] = assignment.group(2).strip()
    return values


def read_limits(path):
    with open(path, "rb") as stream:
        routing = tomllib.load(stream).get("routing")
    if not routing or "top_layer" not in routing or "top_supply_layer" not in routing:
        raise ValueError("no [routing] top_layer and top_supply_layer in %s" % path)
    return routing


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else None


def side_of(location, die, tolerance=0.5):
    x, y = location
    left, bottom, right, top = die
    if abs(y - bottom) <= tolerance:
        return "south"
    if abs(y - top) <= tolerance:
        return "north"
    if abs(x - left) <= tolerance:
        return "west"
    if abs(x - right) <= tolerance:
        return "east"
    return "inside"


def oriented_box(location, size, orientation):
    x, y, _ = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_side(macro, orientation):
    """Side of the macro's placed box that its signal pins sit on."""
    width, height = macro["size"]
    xs = [x for x, _ in macro["pins"]]
    ys = [y for _, y in macro["pins"]]
    mean_x = sum(xs) / len(xs)
    mean_y = sum(ys) / len(ys)
    if abs(mean_x - 0) < 0.1 * width:
        local = "west"
    elif abs(mean_x - width) < 0.1 * width:
        local = "east"
    elif abs(mean_y) < 0.1 * height:
        local = "south"
    else:
        local = "north"
    flip_x = {"west": "east", "east": "west", "south": "south", "north": "north"}
    flip_y = {"west": "west", "east": "east", "south": "north", "north": "south"}
    turn = {"west": "south", "south": "east", "east": "north", "north": "west"}
    if orientation == "N":
        return local
    if orientation == "FN":
        return flip_x[local]
    if orientation == "FS":
        return flip_y[local]
    if orientation == "S":
        return flip_x[flip_y[local]]
    if orientation == "W":
        return turn[local]
    if orientation == "E":
        return turn[turn[turn[local]]]
    return "turned"


def core_box(design, sites):
    """The rows' bounding box, each row as tall and wide as its sites."""
    if not design.rows:
        return design.die
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        if site not in sites:
            raise ValueError("no LEF for the rows' site %s" % site)
        width, height = sites[site]
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def blocks_of(design, macros, masters):
    found = []
    for name, (master, location) in sorted(design.components.items()):
        if master in masters and location is not None:
            found.append((name, oriented_box(location, macros[master]["size"], location[2])))
    return found


def trace_chains(design):
    """Follows each scan_in port through scan inputs and QN outputs to a scan_out port."""
    chains = {}
    loads = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))

    def next_element(start, index):
        """The scan input or scan-out port that a net reaches, directly or through buffers and inverters."""
        pending = [start]
        seen = set()
        while pending:
            net = pending.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if (instance, pin) == ("PIN", "scan_out[%d]" % index):
                    return ("end", None)
                master = design.components.get(instance, ("", None))[0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    return ("flop", instance)
                if instance.startswith("scan_mux_") and pin == "B1":
                    return ("flop", instance[len("scan_mux_"):])
            for instance, pin in loads.get(net, []):
                master = design.components.get(instance, ("", None))[0]
                if re.match(r"^(BUF|HB|INV|CKINV)", master) and pin == "A":
                    pending.append(design.net_of.get((instance, "Y")))
        return ("none", None)

    for port in sorted(design.pins):
        match = re.match(r"scan_in\[(\d+)\]$", port)
        if not match:
            continue
        index = int(match.group(1))
        net = design.net_of.get(("PIN", port))
        flops = []
        visited = set()
        end = None
        while net is not None and net not in visited:
            visited.add(net)
            kind, flop = next_element(net, index)
            if kind == "end":
                end = net
                break
            if kind == "none":
                break
            flops.append(flop)
            net = design.net_of.get((flop, "QN"))
        if flops or end:
            chains[index] = {"flops": flops, "complete": end is not None}
    return chains


def scan_enable_tree(design):
    """Nets of the tree from the scan_en port through buffers and inverters, the widest fanout, and the SE pins."""
    start = design.net_of.get(("PIN", "scan_en"))
    seen = set()
    pending = [start]
    widest = 0
    enables = 0
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        loads = [(instance, pin) for instance, pin in design.nets.get(net, [])
                 if instance != "PIN" and pin not in ("Y", "QN", "Q")]
        widest = max(widest, len(loads))
        for instance, pin in loads:
            master = design.components.get(instance, ("", None))[0]
            if pin == "SE":
                enables += 1
            elif re.match(r"^(BUF|HB|INV|CKINV)", master) and pin == "A":
                pending.append(design.net_of.get((instance, "Y")))
    return len(seen), widest, enables


def facing_gaps(boxes, axis):
    """Gaps between neighbouring boxes along an axis (0 for x, 1 for y) that face each other with nothing between."""
    other = 1 - axis
    gaps = []
    for first_name, first in boxes:
        for second_name, second in boxes:
            if first[axis + 2] > second[axis]:
                continue
            low = max(first[other], second[other])
            high = min(first[other + 2], second[other + 2])
            if high <= low:
                continue
            between = False
            for _, third in boxes:
                if third is first or third is second:
                    continue
                if (third[axis + 2] > first[axis + 2] and third[axis] < second[axis]
                        and third[other] < high and low < third[other + 2]):
                    between = True
                    break
            if not between:
                gaps.append((second[axis] - first[axis + 2], first_name, second_name))
    return gaps


def edge_gaps(box, boxes, core):
    """Gaps from a box to the west, east and north core edges where no other box stands in between."""
    gaps = {}
    for side in ("west", "east", "north"):
        clear = True
        for _, other in boxes:
            if other is box:
                continue
            if side in ("west", "east") and not (other[1] < box[3] and box[1] < other[3]):
                continue
            if side == "north" and not (other[0] < box[2] and box[0] < other[2]):
                continue
            if (side == "west" and other[2] <= box[0]) or (side == "east" and other[0] >= box[2]) \
                    or (side == "north" and other[1] >= box[3]):
                clear = False
                break
        if clear:
            gaps[side] = {"west": box[0] - core[0], "east": core[2] - box[2], "north": core[3] - box[3]}[side]
    return gaps


def check_utilization(report, level, design, macros, config, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for master, _ in design.components.values():
        view = macros[master]
        area = view["size"][0] * view["size"][1]
        if master.startswith(("FILLER", "DECAP")):
            continue
        if view["class_block"]:
            macro_area += area
        else:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    figure = "%.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" % (utilization, cell_area, macro_area, core_area)
    if level not in UTILIZATION_PCT:
        print("  utilization %s, no target at this level" % figure)
        return
    faults = []
    target = UTILIZATION_PCT[level]
    if abs(utilization - target) > UTILIZATION_TOLERANCE_PCT:
        faults.append("not within %.1f points of the target %.0f%%" % (UTILIZATION_TOLERANCE_PCT, target))
    if config.get("PIMC_UTILIZATION") is None or float(config["PIMC_UTILIZATION"]) != target:
        faults.append("the outline is sized for %s%%, not %.0f%%" % (config.get("PIMC_UTILIZATION"), target))
    report.line("utilization", figure + ", target %.0f%%" % target, faults)


def check_slvt(report, design, macros):
    cells = 0
    slvt = 0
    for master, _ in design.components.values():
        view = macros[master]
        if view["class_block"] or view["physical"]:
            continue
        cells += 1
        if SLVT.search(master):
            slvt += 1
    faults = []
    if cells == 0:
        faults.append("no standard cells")
        share = 0.0
    else:
        share = 100.0 * slvt / cells
        if share > MAX_SLVT_PCT:
            faults.append("over %.0f%%" % MAX_SLVT_PCT)
    report.line("slvt", "%.1f%% of %d standard cells (%d SLVT), at most %.0f%%"
                % (share, cells, slvt, MAX_SLVT_PCT), faults)


def check_layers(report, level, design, config, limits, routed):
    max_layer = MAX_LAYER[level]
    max_supply = MAX_SUPPLY_LAYER[level]
    faults = []
    if layer_number(limits["top_layer"]) != max_layer:
        faults.append("the limits' top_layer is %s, not M%d" % (limits["top_layer"], max_layer))
    if layer_number(limits["top_supply_layer"]) != max_supply:
        faults.append("the limits' top_supply_layer is %s, not M%d" % (limits["top_supply_layer"], max_supply))
    if layer_number(config.get("MAX_ROUTING_LAYER")) != max_layer:
        faults.append("MAX_ROUTING_LAYER is %s, not M%d" % (config.get("MAX_ROUTING_LAYER"), max_layer))
    if layer_number(config.get("MIN_ROUTING_LAYER")) != 2:
        faults.append("MIN_ROUTING_LAYER is %s, not M2" % config.get("MIN_ROUTING_LAYER"))
    report.line("layer_settings", "MIN_ROUTING_LAYER %s, MAX_ROUTING_LAYER %s, limits M%s and supply %s"
                % (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER"),
                   layer_number(limits["top_layer"]), limits["top_supply_layer"]), faults)

    for kind, limit in (("signal", max_layer), ("supply", max_supply)):
        counts = {}
        for net, layer, *_ in design.wires[kind]:
            if metal(layer):
                counts[layer] = counts.get(layer, 0) + 1
        above = {layer: count for layer, count in counts.items() if layer_number(layer) > limit}
        faults = ["%d shapes on %s, such as of net %s" % (count, layer,
                                                          next(net for net, wire_layer, *_ in design.wires[kind]
                                                               if wire_layer == layer))
                  for layer, count in sorted(above.items())]
        if kind == "signal" and routed and not counts:
            faults.append("no signal wires in a layout given as routed")
        if kind == "supply" and not counts:
            faults.append("no supply wires")
        highest = max((layer_number(layer) for layer in counts), default=None)
        report.line("%s_layers" % kind, "%d shapes, highest %s, at most M%d"
                    % (sum(counts.values()), "M%d" % highest if highest else "none", limit), faults)


def check_pins(report, level, design, max_layer):
    die = design.die
    if level == "pimc_lane":
        south, north, east = LANE_SOUTH, PARTITION_NORTH, None
    elif level == "pimc_ref":
        south, north, east = REF_SOUTH, PARTITION_NORTH, None
    else:
        south, north, east = top_south(), TOP_NORTH, TOP_EAST
    faults = []
    south_pins = []
    count = 0
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        if pin["location"] is None:
            faults.append("pin %s is not placed" % name)
            continue
        number = layer_number(pin["layer"])
        if number is None or number > max_layer:
            faults.append("pin %s is on %s, above M%d" % (name, pin["layer"], max_layer))
        side = side_of(pin["location"], die)
        group = None
        for index, pattern in enumerate(south):
            if re.fullmatch(pattern, name):
                group = index
                break
        if group is not None:
            expected = "south"
        elif re.fullmatch(north, name):
            expected = "north"
        elif east and re.fullmatch(east, name):
            expected = "east"
        else:
            expected = None
        if expected is None:
            faults.append("pin %s has no side in the plan" % name)
        elif side != expected:
            faults.append("pin %s is on the %s side, not the %s" % (name, side, expected))
        if group is not None and side == "south":
            south_pins.append((pin["location"][0], group, name))
    if count == 0:
        faults.append("no signal pins")
    report.line("pin_sides", "%d signal pins, %d off their side or layer" % (count, len(faults)), faults)

    south_pins.sort()
    last_group = -1
    faults = []
    for x, group, name in south_pins:
        if group < last_group:
            faults.append("south pin %s at x = %.2f is out of the plan's order" % (name, x))
        last_group = max(last_group, group)
    report.line("pin_order", "%d south pins, %d out of order" % (len(south_pins), len(faults)), faults)


def check_memories(report, design, macros, core):
    faults = []
    count = 0
    centre = (core[0] + core[2]) / 2
    for name, (master, location) in sorted(design.components.items()):
        if master != MEMORY:
            continue
        count += 1
        view = macros[master]
        if location is None:
            faults.append("memory %s is not placed" % name)
            continue
        orientation = location[2]
        box = oriented_box(location, view["size"], orientation)
        side = pin_side(view, orientation)
        if side not in ("east", "west"):
            faults.append("memory %s is %s, with its pins on the %s side" % (name, orientation, side))
            continue
        middle = (box[0] + box[2]) / 2
        if side == "east" and box[2] > core[2] - 2.0:
            faults.append("memory %s faces the east edge of the core" % name)
        if side == "west" and box[0] < core[0] + 2.0:
            faults.append("memory %s faces the west edge of the core" % name)
        if abs(middle - centre) > (core[2] - core[0]) / 4:
            wanted = "east" if middle < centre else "west"
            if side != wanted:
                faults.append("memory %s at the %s edge has its pins facing %s, away from the logic"
                              % (name, "west" if middle < centre else "east", side))
    if count == 0:
        faults.append("no memories")
    report.line("macro_orientation", "%d memories, %d facing wrong" % (count, len(faults)), faults)


def check_blocks(report, design, macros):
    faults = []
    blocks = blocks_of(design, macros, PARTITIONS + (PLL,))
    for name, _ in blocks:
        orientation = design.components[name][1][2]
        if orientation != "N":
            faults.append("%s is %s, not N" % (name, orientation))
    for name, (master, location) in design.components.items():
        if macros[master]["class_block"] and location is None:
            faults.append("%s is not placed" % name)
    if not blocks:
        faults.append("no partitions or PLL")
    report.line("macro_orientation", "%d blocks, %d not in N" % (len(blocks), len(faults)), faults)


def check_scan(report, level, design, config):
    flops = [name for name, (master, _) in design.components.items() if FLOP.match(master)
             or master.startswith("DFFASR")]
    plain_flops = [name for name in flops if not design.components[name][0].startswith(("SDF", "DFFASR"))]
    report.line("scan_flops", "%d flops, %d not scan flops" % (len(flops), len(plain_flops)),
                ["such as %s" % plain_flops[0]] if plain_flops else [])

    planned_chains = package_constant(CHAIN_CONSTANTS[level])
    chains = trace_chains(design)
    faults = []
    on_chain = set()
    for index, chain in sorted(chains.items()):
        length = len(chain["flops"])
        if not chain["complete"]:
            faults.append("chain %d does not reach scan_out[%d]" % (index, index))
        if length > MAX_CHAIN_FLOPS:
            faults.append("chain %d has %d flops, over %d" % (index, length, MAX_CHAIN_FLOPS))
        if chain["flops"] and "sync_stage1" in chain["flops"][-1]:
            faults.append("chain %d ends on the synchronizer stage %s" % (index, chain["flops"][-1]))
        on_chain.update(chain["flops"])
    if len(chains) != planned_chains:
        faults.append("%d chains, not the package's %d" % (len(chains), planned_chains))
    # Flops without a scan input are counted by scan_flops alone
    off_chain = [name for name in flops if name not in on_chain and name not in plain_flops]
    if off_chain:
        faults.append("%d scan flops on no chain, such as %s" % (len(off_chain), off_chain[0]))
    if not config.get("PIMC_MAX_CHAIN") or int(config["PIMC_MAX_CHAIN"]) > MAX_CHAIN_FLOPS:
        faults.append("the flow's chain limit PIMC_MAX_CHAIN is %s" % config.get("PIMC_MAX_CHAIN"))
    lengths = [len(chain["flops"]) for _, chain in sorted(chains.items())]
    longest = max(lengths, default=0)
    planned = "" if longest <= PLANNED_CHAIN_FLOPS else ", over the planned %d" % PLANNED_CHAIN_FLOPS
    report.line("scan_chains", "%d chains of %s flops, longest %d%s, at most %d"
                % (len(chains), "/".join(str(length) for length in lengths) or "no", longest, planned,
                   MAX_CHAIN_FLOPS), faults)

    tree_nets, widest, enables = scan_enable_tree(design)
    scan_flops = len([name for name, (master, _) in design.components.items() if SCAN_FLOP.match(master)])
    faults = []
    if widest > MAX_SCAN_ENABLE_FANOUT:
        faults.append("a net of the tree drives %d loads, over %d" % (widest, MAX_SCAN_ENABLE_FANOUT))
    if enables < scan_flops:
        faults.append("it reaches %d scan enables, fewer than the %d scan flops" % (enables, scan_flops))
    report.line("scan_enable", "%d nets, at most %d loads a net, %d scan enables"
                % (tree_nets, widest, enables), faults)


def check_channels(report, level, design, macros, core):
    channels = []
    if level == "pimc_top":
        partitions = blocks_of(design, macros, PARTITIONS)
        for gap, west, east in facing_gaps(partitions, 0):
            channels.append((gap, "%s to %s" % (west, east)))
        everything = blocks_of(design, macros, PARTITIONS + (PLL,))
        plls = [box for box in everything if design.components[box[0]][0] == PLL]
        for gap, south, north in facing_gaps(everything, 1):
            if any(name in (south, north) for name, _ in plls):
                channels.append((gap, "%s to %s" % (south, north)))
        for name, box in partitions:
            if design.components[name][0] != "pimc_lane":
                continue
            gap = edge_gaps(box, everything, core).get("north")
            if gap is not None:
                channels.append((gap, "%s to the north edge" % name))
    else:
        memories = blocks_of(design, macros, (MEMORY,))
        for gap, south, north in facing_gaps(memories, 1):
            channels.append((gap, "%s to %s" % (south, north)))
        for name, box in memories:
            gaps = edge_gaps(box, memories, core)
            sides = [side for side in ("west", "east") if side in gaps]
            if sides:
                side = min(sides, key=lambda side: gaps[side])
                channels.append((gaps[side], "%s to the %s edge" % (name, side)))
    faults = ["%s is %.2f um" % (where, gap) for gap, where in sorted(channels, reverse=True)
              if gap > MAX_CHANNEL_UM]
    if not channels:
        faults.append("no channels found")
        report.line("channels", "none found", faults)
        return
    widest = max(channels)
    report.line("channels", "%d channels, widest %.2f um (%s), at most %.0f um"
                % (len(channels), widest[0], widest[1], MAX_CHANNEL_UM), faults)


def check_pll(report, design, macros, routed):
    die = design.die
    plls = blocks_of(design, macros, (PLL,))
    faults = []
    if len(plls) != 1:
        faults.append("%d PLL instances" % len(plls))
    for name, box in plls:
        if box[0] - die[0] > 12.0 or die[3] - box[3] > 12.0:
            faults.append("%s is not at the north-west corner" % name)
        ref = design.pins.get("ref_clk")
        if not ref or not ref["location"] or not box[0] <= ref["location"][0] <= box[2]:
            faults.append("ref_clk is not above the PLL")
    corner = ", ".join("%s at (%.3f, %.3f)" % (name, box[0], box[1]) for name, box in plls) or "no PLL"
    report.line("pll_corner", corner, faults)
    if len(plls) != 1:
        return
    name, box = plls[0]

    halo = (box[0] - PLL_KEEP_OUT_UM, box[1] - PLL_KEEP_OUT_UM, box[2] + PLL_KEEP_OUT_UM, box[3] + PLL_KEEP_OUT_UM)
    intruders = []
    for other, (master, location) in design.components.items():
        if other == name or location is None:
            continue
        if overlaps(oriented_box(location, macros[master]["size"], location[2]), halo):
            intruders.append(other)
    report.line("pll_keep_out", "%d cells within %.0f um of %s" % (len(intruders), PLL_KEEP_OUT_UM, name),
                ["such as %s" % sorted(intruders)[0]] if intruders else [])

    # The blockage may stop short of the PLL's edge, where its pins are reached. The flow writes
    # the final DEF without routing blockages, so there the wires below are the only judge.
    inset = PLL_BLOCKAGE_INSET_UM
    inner = (box[0] + inset, box[1] + inset, box[2] - inset, box[3] - inset)
    covered = set()
    for kind, layer, rect in design.blockages:
        if kind == "routing" and rect[0] <= inner[0] and rect[1] <= inner[1] and rect[2] >= inner[2] \
                and rect[3] >= inner[3]:
            covered.add(layer)
    if routed and not any(kind == "routing" for kind, _, _ in design.blockages):
        print("  pll_blockage not judged: this routed DEF holds no routing blockages, pll_wiring judges its wires")
    else:
        missing = ["M%d" % number for number in range(1, 10) if "M%d" % number not in covered]
        report.line("pll_blockage", "routing blockage over %s on %d of M1 to M9" % (name, 9 - len(missing)),
                    ["none on %s" % layer for layer in missing])

    over = []
    for kind in ("signal", "supply"):
        for net, layer, *shape in design.wires[kind]:
            if net in PLL_SUPPLY_NETS:
                continue
            # A via or a centre line counts once it passes the inset, since the box test is strict
            if overlaps(shape, inner):
                over.append((net, layer))
    nets = sorted(set(net for net, _ in over))
    report.line("pll_wiring", "%d wire shapes of %d nets over %s, more than %.1f um inside its edge"
                % (len(over), len(nets), name, inset),
                ["net %s on %s" % (net, layer) for net, layer in sorted(set(over))[:3]] if over else [])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(MAX_LAYER))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", help="the level's limits file, signoff/LEVEL.limits.toml unless given")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--routed", action="store_true", help="the DEF or the guides must hold signal wires")
    parser.add_argument("--guides", help="global route guides, checked as the signal wires")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    tech = os.path.join(platform, "asap7_tech_1x_201209.lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs.append(os.path.join(platform, MEMORY + ".lef"))
    lefs.extend(arguments.lef)
    limits_file = arguments.limits or os.path.join(ROOT, "signoff", arguments.level + ".limits.toml")
    try:
        design = read_def(arguments.def_file, read_tech_vias(tech))
        if arguments.guides:
            read_guides(arguments.guides, design)
        macros, sites = read_lefs(lefs)
        core = core_box(design, sites)
        config = read_config(arguments.config)
        limits = read_limits(limits_file)
        package_constant(CHAIN_CONSTANTS[arguments.level])
        missing = sorted(set(master for master, _ in design.components.values()
                             if master not in macros or macros[master]["size"] is None))
        if missing:
            raise ValueError("no LEF size for %s" % ", ".join(missing[:5]))
    except (OSError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print("FAIL inputs: could not read them: %s" % error)
        return 1

    level = arguments.level
    report = Report()
    print("checks of %s on %s%s (%s)" % (level, arguments.def_file,
                                        " and " + arguments.guides if arguments.guides else "",
                                        "routed" if arguments.routed else "placed"))
    check_utilization(report, level, design, macros, config, core)
    check_slvt(report, design, macros)
    check_layers(report, level, design, config, limits, arguments.routed)
    check_pins(report, level, design, MAX_LAYER[level])
    if level == "pimc_top":
        check_blocks(report, design, macros)
    else:
        check_memories(report, design, macros, core)
    check_scan(report, level, design, config)
    check_channels(report, level, design, macros, core)
    if level == "pimc_top":
        check_pll(report, design, macros, arguments.routed)
    if report.failed:
        print("FAIL floorplan check of %s: %s" % (level, " ".join(report.failed)))
        return 1
    print("PASS floorplan check of %s" % level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
