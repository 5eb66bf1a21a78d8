#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan plan."""

import argparse
import glob
import os
import re
import sys

# Targets of the specification
UTILIZATION_PCT = {"pimc_lane": 54.0, "pimc_ref": 52.0}
UTILIZATION_TOLERANCE_PCT = 3.0
MAX_CHAIN_FLOPS = 2000
PLANNED_CHAIN_FLOPS = 1800
MAX_SCAN_ENABLE_FANOUT = 100
PLL_KEEP_OUT_UM = 5.0
PLL_BLOCKAGE_INSET_UM = 0.3
MAX_LAYER = {"pimc_lane": 6, "pimc_ref": 6, "pimc_top": 7}
MAX_SUPPLY_LAYER = {"pimc_lane": 6, "pimc_ref": 6, "pimc_top": 9}
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "pimc_pkg.sv")
CHAIN_CONSTANTS = {"pimc_lane": "LANE_SCAN_CHAINS", "pimc_ref": "REF_SCAN_CHAINS", "pimc_top": "TOP_SCAN_CHAINS"}
MEMORY = "fakeram_256x128"
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
FLOP = re.compile(r"^(DFF|SDF)")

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
        self.special_layers = set()
        self.signal_layers = set()


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def plain(name):
    return name.replace("\\", "")


def read_def(path):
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
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design.rows.append((x / design.units, y / design.units,
                            (x + count_x * step_x) / design.units, (y + count_y * max(step_y, 1)) / design.units))

    for item in statements(text, "COMPONENTS"):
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

    for item in statements(text, "NETS"):
        name = plain(item.split()[1])
        connections = []
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0]):
            instance = plain(instance)
            pin = plain(pin)
            connections.append((instance, pin))
            design.net_of[(instance, pin)] = name
        design.nets[name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", item):
            design.signal_layers.add(layer)

    for item in statements(text, "SPECIALNETS"):
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD \S+)\s+(M\d+)", item):
            design.special_layers.add(layer)

    for item in statements(text, "BLOCKAGES"):
        layer = re.search(r"- LAYER (\S+)", item)
        kind = "routing" if layer else ("placement" if "PLACEMENT" in item else "other")
        for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            design.blockages.append((kind, layer.group(1) if layer else None,
                                     [int(value) / design.units for value in box]))
    return design


def read_lefs(paths):
    macros = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for box in re.findall(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2)):
                    x0, y0, x1, y1 = (float(value) for value in box)
                    pins.append(((x0 + x1) / 2, (y0 + y1) / 2))
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else None,
                "class_block": bool(re.search(r"CLASS BLOCK", body)),
                "pins": pins,
            }
    return macros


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


def core_box(design):
    if not design.rows:
        return design.die
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))


def trace_chains(design, macros):
    """Follows each scan_in port through scan inputs and QN outputs to a scan_out port."""
    chains = {}
    faults = []
    loads = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))

    def next_element(net, index, depth=0):
        """The scan input or scan-out port that a net reaches, directly or through buffers."""
        buffers = []
        for instance, pin in loads.get(net, []):
            if (instance, pin) == ("PIN", "scan_out[%d]" % index):
                return ("end", None)
            master = design.components.get(instance, ("", None))[0]
            if SCAN_FLOP.match(master) and pin == "SI":
                return ("flop", instance)
            if instance.startswith("scan_mux_") and pin == "B1":
                return ("flop", instance[len("scan_mux_"):])
            if re.match(r"^(BUF|HB|INV|CKINV)", master) and pin == "A":
                buffers.append(instance)
        if depth < 16:
            for buffer in buffers:
                found = next_element(design.net_of.get((buffer, "Y")), index, depth + 1)
                if found[0] != "none":
                    return found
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
    return chains, faults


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


def check(level, design, macros, config, planned_chains):
    faults = []
    notes = []
    die = design.die
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for name, (master, location) in design.components.items():
        view = macros.get(master)
        if view is None or view["size"] is None:
            missing.add(master)
            continue
        area = view["size"][0] * view["size"][1]
        if master.startswith(("FILLER", "DECAP")):
            continue
        if view["class_block"]:
            macro_area += area
        else:
            cell_area += area
    if missing:
        faults.append("no LEF size for %s" % ", ".join(sorted(missing)[:5]))
    utilization = 100.0 * (cell_area + macro_area) / core_area
    notes.append("utilization %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)"
                 % (utilization, cell_area, macro_area, core_area))
    if level in UTILIZATION_PCT:
        target = UTILIZATION_PCT[level]
        if abs(utilization - target) > UTILIZATION_TOLERANCE_PCT:
            faults.append("utilization %.2f%% is not within %.1f points of the target %.0f%%"
                          % (utilization, UTILIZATION_TOLERANCE_PCT, target))
        if float(config.get("PIMC_UTILIZATION", "0")) != target:
            faults.append("the outline is sized for %s%%, not %.0f%%" % (config.get("PIMC_UTILIZATION"), target))

    # Routing layers of the settings and of the layout
    max_layer = MAX_LAYER[level]
    if layer_number(config.get("MAX_ROUTING_LAYER")) != max_layer:
        faults.append("MAX_ROUTING_LAYER is %s, not M%d" % (config.get("MAX_ROUTING_LAYER"), max_layer))
    if layer_number(config.get("MIN_ROUTING_LAYER")) != 2:
        faults.append("MIN_ROUTING_LAYER is %s, not M2" % config.get("MIN_ROUTING_LAYER"))
    for layer in sorted(design.signal_layers):
        if layer_number(layer) > max_layer:
            faults.append("signal wires on %s, above M%d" % (layer, max_layer))
    for layer in sorted(design.special_layers):
        if layer_number(layer) > MAX_SUPPLY_LAYER[level]:
            faults.append("supply wires on %s, above M%d" % (layer, MAX_SUPPLY_LAYER[level]))

    # Pins: placed, on their side and layer, south edge in plan order
    if level == "pimc_lane":
        south, north, east, west = LANE_SOUTH, PARTITION_NORTH, None, None
    elif level == "pimc_ref":
        south, north, east, west = REF_SOUTH, PARTITION_NORTH, None, None
    else:
        south, north, east, west = top_south(), TOP_NORTH, TOP_EAST, None
    south_pins = []
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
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
    south_pins.sort()
    last_group = -1
    out_of_order = 0
    for x, group, name in south_pins:
        if group < last_group:
            out_of_order += 1
            if out_of_order <= 3:
                faults.append("south pin %s at x = %.2f is out of the plan's order" % (name, x))
        last_group = max(last_group, group)
    if out_of_order > 3:
        faults.append("%d more south pins out of order" % (out_of_order - 3))

    # Memories: an allowed orientation, pins facing the logic rather than the core edge
    centre = (core[0] + core[2]) / 2
    for name, (master, location) in sorted(design.components.items()):
        if master != MEMORY:
            continue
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

    # Scan chains
    flops = [name for name, (master, _) in design.components.items() if FLOP.match(master)
             or master.startswith("DFFASR")]
    plain_flops = [name for name in flops if not design.components[name][0].startswith(("SDF", "DFFASR"))]
    if plain_flops:
        faults.append("%d flops are not scan flops, such as %s" % (len(plain_flops), plain_flops[0]))
    chains, chain_faults = trace_chains(design, macros)
    faults.extend(chain_faults)
    on_chain = set()
    for index, chain in sorted(chains.items()):
        length = len(chain["flops"])
        notes.append("scan chain %d: %d flops%s" % (index, length, "" if chain["complete"] else ", open"))
        if not chain["complete"]:
            faults.append("scan chain %d does not reach scan_out[%d]" % (index, index))
        if length > MAX_CHAIN_FLOPS:
            faults.append("scan chain %d has %d flops, over %d" % (index, length, MAX_CHAIN_FLOPS))
        elif length > PLANNED_CHAIN_FLOPS:
            notes.append("scan chain %d is over the planned %d flops" % (index, PLANNED_CHAIN_FLOPS))
        if chain["flops"] and "sync_stage1" in chain["flops"][-1]:
            faults.append("scan chain %d ends on the synchronizer stage %s" % (index, chain["flops"][-1]))
        on_chain.update(chain["flops"])
    if len(chains) != planned_chains:
        faults.append("%d scan chains of this level, not the package's %d" % (len(chains), planned_chains))
    off_chain = [name for name in flops if name not in on_chain]
    if off_chain:
        faults.append("%d flops on no chain, such as %s" % (len(off_chain), off_chain[0]))
    if int(config.get("PIMC_MAX_CHAIN", "0")) > MAX_CHAIN_FLOPS or not config.get("PIMC_MAX_CHAIN"):
        faults.append("the flow's chain limit PIMC_MAX_CHAIN is %s" % config.get("PIMC_MAX_CHAIN"))

    # scan_en reaches the scan flops through a buffer tree
    tree_nets, widest, enables = scan_enable_tree(design)
    notes.append("scan_en tree: %d nets, at most %d loads a net, %d scan enables" % (tree_nets, widest, enables))
    if widest > MAX_SCAN_ENABLE_FANOUT:
        faults.append("a net of the scan_en tree drives %d loads, over %d" % (widest, MAX_SCAN_ENABLE_FANOUT))
    scan_flops = len([name for name, (master, _) in design.components.items() if SCAN_FLOP.match(master)])
    if enables < scan_flops:
        faults.append("scan_en reaches %d scan enables, fewer than the %d scan flops" % (enables, scan_flops))

    # PLL: north-west corner, reference pin below ref_clk, keep-out and routing blockage
    if level == "pimc_top":
        plls = [(name, location) for name, (master, location) in design.components.items() if master == "pimc_pll"]
        if len(plls) != 1:
            faults.append("%d PLL instances" % len(plls))
        for name, location in plls:
            box = oriented_box(location, macros["pimc_pll"]["size"], location[2])
            if box[0] - die[0] > 12.0 or die[3] - box[3] > 12.0:
                faults.append("PLL %s is not at the north-west corner" % name)
            ref = design.pins.get("ref_clk")
            if ref and ref["location"] and not box[0] <= ref["location"][0] <= box[2]:
                faults.append("ref_clk is not above the PLL")
            halo = (box[0] - PLL_KEEP_OUT_UM, box[1] - PLL_KEEP_OUT_UM,
                    box[2] + PLL_KEEP_OUT_UM, box[3] + PLL_KEEP_OUT_UM)
            intruders = []
            for other, (master, other_location) in design.components.items():
                if other == name or other_location is None or master not in macros:
                    continue
                other_box = oriented_box(other_location, macros[master]["size"], other_location[2])
                if other_box[0] < halo[2] and halo[0] < other_box[2] and other_box[1] < halo[3] and halo[1] < other_box[3]:
                    intruders.append(other)
            if intruders:
                faults.append("%d cells in the PLL keep-out, such as %s" % (len(intruders), intruders[0]))
            # The blockage may stop short of the PLL's edge, where its pins are reached
            covered = set()
            inset = PLL_BLOCKAGE_INSET_UM
            for kind, layer, rect in design.blockages:
                if (kind == "routing" and rect[0] <= box[0] + inset and rect[1] <= box[1] + inset
                        and rect[2] >= box[2] - inset and rect[3] >= box[3] - inset):
                    covered.add(layer)
            for number in range(1, 10):
                if "M%d" % number not in covered:
                    faults.append("no routing blockage on M%d over the PLL" % number)
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(MAX_LAYER))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs.append(os.path.join(platform, MEMORY + ".lef"))
    lefs.extend(arguments.lef)
    try:
        design = read_def(arguments.def_file)
        macros = read_lefs(lefs)
        config = read_config(arguments.config)
        planned_chains = package_constant(CHAIN_CONSTANTS[arguments.level])
    except (OSError, ValueError) as error:
        print("FAIL floorplan check could not read its inputs: %s" % error)
        return 1

    faults, notes = check(arguments.level, design, macros, config, planned_chains)
    for note in notes:
        print("  " + note)
    for fault in faults:
        print("FAULT " + fault)
    verdict = "PASS" if not faults else "FAIL"
    print("%s floorplan check of %s: %d faults" % (verdict, arguments.level, len(faults)))
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
