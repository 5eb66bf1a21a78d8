#!/usr/bin/env python3
"""Finishing steps of the hand-off views: every level's Liberty, the top's LEF, and GDS with the black boxes filled."""

import argparse
import re
import sys

SIGNAL_LAYERS = ["M%d" % index for index in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]


def fail(message):
    sys.exit("handoff views: " + message)


# Liberty

DATA_SLEW = "handoff_data_slew"
LOAD = "handoff_load"
CLOCK_LOAD = "handoff_clock_load"


def close_of(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced group after offset %d" % start)


def drop_clock_tree_paths(text):
    kept, position, dropped = [], 0, 0
    for match in re.finditer(r"\n\s*timing\(\)\s*\{", text):
        if match.start() < position:
            continue
        end = close_of(text, match.start())
        if re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", text[match.start():end]):
            kept.append(text[position:match.start()])
            position = end + 1
            dropped += 1
    kept.append(text[position:])
    return "".join(kept), dropped


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indexes = dict(re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', body))
        found[match.group(1)] = [(variables[number], [float(value) for value in indexes[number].split(",")])
                                 for number in sorted(variables)]
    return found


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = next((position for position, value in enumerate(index) if value >= point), len(index) - 1)
    upper = min(max(upper, 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def lookup(axes, rows, point):
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], point[axes[0][0]])
    column = [interpolate(axes[1][1], row, point[axes[1][0]]) for row in rows]
    return interpolate(axes[0][1], column, point[axes[0][0]])


TABLE = re.compile(r"(\b(\w+)\((\w+)\)\s*\{\s*values\()(.*?)(\);\s*\})", re.S)


def read_rows(text):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]


def write_rows(rows, indent=" "):
    return (", \\\n" + indent).join('"%s"' % ",".join("%.2f" % value for value in row) for row in rows)


def read_port_arcs(paths):
    """{(pin, related pin, kind): {(slew, load): ps}} from the sessions' tables."""
    arcs = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail("unparsed line in %s: %s" % (path, line.strip()))
                pin, related, kind, slew, load, value = fields
                point = (float(slew), None if load == "-" else float(load))
                arcs.setdefault((pin, related, kind), {})[point] = float(value)
        if not arcs:
            fail("%s holds no arc" % path)
    return arcs


def grid(figures):
    slews = sorted({slew for slew, _ in figures})
    loads = sorted({load for _, load in figures if load is not None})
    return slews, loads


def measured_rows(figures):
    slews, loads = grid(figures)
    try:
        if not loads:
            return [[figures[(slew, None)] for slew in slews]]
        return [[figures[(slew, load)] for load in loads] for slew in slews]
    except KeyError as missing:
        fail("measured table without the point %s" % (missing,))


def table(name, template, rows, indent="        "):
    return "%s%s(%s) {\n%s values(%s);\n%s}\n" % (indent, name, template, indent, write_rows(rows), indent)


def new_templates(arcs):
    """Templates of the measured tables, on the points that the sessions measured."""
    checks = [figures for (_, _, kind), figures in arcs.items() if kind.startswith(("setup", "hold"))]
    outputs = [figures for (_, _, kind), figures in arcs.items() if kind.startswith(("max", "min"))]
    text = ""
    for name, variables, found in ((DATA_SLEW, ["constrained_pin_transition"], checks),
                                   (LOAD, ["total_output_net_capacitance"], [f for f in outputs if len(grid(f)[0]) == 1]),
                                   (CLOCK_LOAD, ["input_net_transition", "total_output_net_capacitance"],
                                    [f for f in outputs if len(grid(f)[0]) > 1])):
        if not found:
            continue
        points = {tuple(map(tuple, grid(figures))) for figures in found}
        if len(points) != 1:
            fail("the sessions measured %s on more than one grid" % name)
        slews, loads = points.pop()
        indexes = [slews] if name == DATA_SLEW else [loads] if name == LOAD else [slews, loads]
        text += "  lu_table_template(%s) {\n" % name
        text += "".join("    variable_%d : %s;\n" % (number + 1, variable) for number, variable in enumerate(variables))
        text += "".join('    index_%d("%s");\n' % (number + 1, ",".join("%g" % value for value in index))
                        for number, index in enumerate(indexes))
        text += "  }\n"
    return text


# The writer's checks carry the derates, and each is moved by the few tenths of a ps at most
# between its table and the figure measured at the reference point. Its clock-to-output tables
# leave the derates out (5%), and more on an output behind a long wire, whose resistance they
# leave out too, so every clock-to-output table is the measured one, with its transitions.
def set_to_measured(text, arcs, side):
    axes_of = templates(text)
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text)]
    kept, position, used, offsets = [], 0, set(), []
    counts = {"checks moved": 0, "clock-to-output measured": 0, "other side dropped": 0, "as written": 0}
    for match in re.finditer(r"\n\s*timing\(\)\s*\{", text):
        if match.start() < position:
            continue
        end = close_of(text, match.start())
        group = text[match.start():end + 1]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
        kind = kind.group(1) if kind else "combinational"
        pin = [name for start, name in pins if start < match.start()][-1]
        early = "sdf_cond" in group
        if kind == "rising_edge" and early != (side == "early"):
            kept.append(text[position:match.start()])
            position = end + 1
            counts["other side dropped"] += 1
            continue
        group = re.sub(r"\n\s*sdf_cond\s*:[^;]*;", "", group)
        figure = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "min" if early else "max"}.get(kind)
        key = (pin, related.group(1) if related else "")
        if figure and key + (figure + "_rise",) in arcs:
            def adjust(found):
                name, template = found.group(2), found.group(3)
                edge = "rise" if "rise" in name else "fall"
                if "transition" in name:
                    return found.group(1) + write_rows(measured_rows(arcs[key + ("transition_%s_%s" % (figure, edge),)])) \
                        + found.group(5)
                measured = key + ("%s_%s" % (figure, edge),)
                used.add(measured)
                if kind == "rising_edge":
                    return found.group(1) + write_rows(measured_rows(arcs[measured])) + found.group(5)
                axes = axes_of.get(template, [])
                rows = read_rows(found.group(4))
                written = lookup(axes, rows, {variable: 0.0 for variable, _ in axes})
                offset = arcs[measured][(0.0, None)] - written
                offsets.append(offset)
                return found.group(1) + write_rows([[value + offset for value in row] for row in rows]) + found.group(5)
            if kind == "rising_edge":
                template = CLOCK_LOAD if len(grid(arcs[key + ("max_rise",)])[0]) > 1 else LOAD
                group = re.sub(r"\b(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\)", r"\1(%s)" % template, group)
            group = TABLE.sub(adjust, group)
            counts["clock-to-output measured" if kind == "rising_edge" else "checks moved"] += 1
        elif kind in ("setup_rising", "hold_rising", "rising_edge"):
            counts["as written"] += 1
        kept.append(text[position:match.start()] + group)
        position = end + 1
    kept.append(text[position:])
    text = "".join(kept)
    summary = ", ".join("%d %s" % (count, name) for name, count in counts.items())
    if offsets:
        summary += ", checks moved by %+.2f to %+.2f ps" % (min(offsets), max(offsets))
        if max(abs(offset) for offset in offsets) > 1.0:
            fail("a check of the writer differs from the measured one by %.2f ps" % max(abs(o) for o in offsets))
    return text, used, summary


def new_groups(arcs, pin, related, side):
    """Checks and clock-to-output of a port that the writer gave no arc."""
    text = ""
    if (pin, related, "setup_rise") in arcs:
        for figure, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
            text += '      timing() {\n        related_pin : "%s";\n        timing_type : %s;\n' % (related, timing_type)
            for edge in ("rise", "fall"):
                text += table("%s_constraint" % edge, DATA_SLEW, measured_rows(arcs[(pin, related, "%s_%s" % (figure, edge))]))
            text += "      }\n"
    figure = "min" if side == "early" else "max"
    if (pin, related, figure + "_rise") in arcs:
        text += '      timing() {\n        related_pin : "%s";\n        timing_type : rising_edge;\n' % related
        for edge in ("rise", "fall"):
            figures = arcs[(pin, related, "%s_%s" % (figure, edge))]
            template = CLOCK_LOAD if len(grid(figures)[0]) > 1 else LOAD
            text += table("cell_%s" % edge, template, measured_rows(figures))
            text += table("%s_transition" % edge, template,
                          measured_rows(arcs[(pin, related, "transition_%s_%s" % (figure, edge))]))
        text += "      }\n"
    return text


def liberty(arguments):
    with open(arguments.model) as handle:
        text = handle.read()
    if arguments.drop_clock_tree:
        text, dropped = drop_clock_tree_paths(text)
        print("%s: %d clock tree delays taken out" % (arguments.model, dropped))
    text = re.sub(r"\blibrary\s*\(\s*(\w+)\s*\)", lambda match: "library (%s_%s)" % (match.group(1), arguments.side),
                  text, count=1)
    arcs = read_port_arcs(arguments.ports)
    text, used, summary = set_to_measured(text, arcs, arguments.side)

    # Ports without an arc of the writer get the measured tables as new groups, inserted from
    # the end so that the offsets found before each insertion still hold
    wanted = ("setup", "hold", "min" if arguments.side == "early" else "max")
    missing = {(pin, related) for (pin, related, kind) in arcs
               if kind.split("_")[0] in wanted and (pin, related, kind) not in used}
    places = []
    for pin, related in missing:
        if re.search(r'\bpin\("%s"\)\s*\{[^}]*?related_pin\s*:\s*"%s"' % (re.escape(pin), re.escape(related)), text):
            fail("%s has arcs from %s that were not measured on every edge" % (pin, related))
        match = re.search(r'\bpin\("%s"\)\s*\{' % re.escape(pin), text)
        if not match:
            fail("pin %s is not in %s" % (pin, arguments.model))
        places.append((text.rindex("\n", 0, close_of(text, match.start())) + 1, new_groups(arcs, pin, related, arguments.side)))
    for place, group in sorted(places, reverse=True):
        text = text[:place] + group + text[place:]
    # The measured clock-to-output already holds the wire inside the block up to its pin, so
    # an output pin whose delays were measured loads its net with nothing more
    for pin in sorted({pin for (pin, _, kind) in arcs if kind.startswith(("max", "min"))}):
        match = re.search(r'\bpin\("%s"\)\s*\{' % re.escape(pin), text)
        head_end = text.find("timing()", match.end())
        head = re.sub(r"\b((?:rise_|fall_)?capacitance)\s*:\s*[\d.]+\s*;", r"\1 : 0.0;", text[match.end():head_end])
        head = re.sub(r"\b((?:rise|fall)_capacitance_range)\s*\([^)]*\)\s*;", r"\1 (0.0, 0.0);", head)
        text = text[:match.end()] + head + text[head_end:]
    first_cell = re.search(r"\n\s*cell\s*\(", text)
    text = text[:first_cell.start() + 1] + new_templates(arcs) + text[first_cell.start() + 1:]

    note = ("/* %s view at %s, to be read with read_liberty -%s. Every check and delay carries the block's\n"
            "   derates and no uncertainty.%s */\n") % (
                arguments.side.capitalize(), arguments.corner.upper(), "min" if arguments.side == "early" else "max",
                " The clock tree delays are left out, because every arc already holds them." if arguments.drop_clock_tree else "")
    with open(arguments.output, "w") as handle:
        handle.write(note + text)
    print("%s: %s, %d ports given new arcs" % (arguments.output, summary, len({pin for pin, _ in missing})))


# LEF

def lef_macro_parts(text):
    start = text.index("\n  OBS")
    end = text.index("\n  END", start + 1)
    return text[:start], text[start:end], text[end:]


def obstruction_rects(section):
    rects, layer = {}, None
    for line in section.splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(.*?)\s*;", line)
        if match and layer:
            rects.setdefault(layer, []).append(tuple(float(value) for value in match.group(1).split()))
    return rects


def pin_rects(text):
    found = set()
    for block in re.finditer(r"\n  PIN (\S+)(.*?)\n  END \1", text, re.S):
        layer = None
        for line in block.group(2).splitlines():
            match = re.match(r"\s*LAYER\s+(\S+)", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(.*?)\s*;", line)
            if match:
                found.add((layer, tuple(float(value) for value in match.group(1).split())))
    return found


def lef(arguments):
    with open(arguments.blocked) as handle:
        blocked = handle.read()
    with open(arguments.shapes) as handle:
        shapes = handle.read()
    head, section, tail = lef_macro_parts(blocked)
    whole = obstruction_rects(section)
    drawn = obstruction_rects(lef_macro_parts(shapes)[1])
    pins = pin_rects(blocked)

    missing = [layer for layer in SIGNAL_LAYERS if layer not in whole]
    if missing:
        fail("%s blocks no %s" % (arguments.blocked, ", ".join(missing)))
    lines = ["\n  OBS"]
    for layer in SIGNAL_LAYERS:
        lines.append("    LAYER %s ;" % layer)
        lines += ["     RECT  %g %g %g %g ;" % rect for rect in whole[layer]]
    for layer in SUPPLY_LAYERS:
        rects = [rect for rect in drawn.get(layer, []) if (layer, rect) not in pins]
        if rects:
            lines.append("    LAYER %s ;" % layer)
            lines += ["     RECT  %g %g %g %g ;" % rect for rect in rects]
    supplies = set(re.findall(r"\n  PIN (VDD|VSS|VDD_PLL|VSS_PLL)\n", blocked))
    if supplies != {"VDD", "VSS", "VDD_PLL", "VSS_PLL"}:
        fail("supply pins in %s: %s" % (arguments.blocked, ", ".join(sorted(supplies)) or "none"))
    with open(arguments.output, "w") as handle:
        handle.write(head + "\n".join(lines) + tail)
    print("%s: %d pins, obstructions on %s" % (arguments.output, len(re.findall(r"\n  PIN ", blocked)),
                                               ", ".join(SIGNAL_LAYERS + SUPPLY_LAYERS)))


# GDS

def gds(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.input)
    empty = {cell.name for cell in layout.each_cell() if cell.is_empty()}
    wanted = set(arguments.fill)
    if empty != wanted:
        fail("%s has empty cells %s where %s are expected" % (arguments.input, sorted(empty), sorted(wanted)))

    # The kit's LEF and DEF layer map, with pins on datatype 251, labels on 2, the outline on
    # 235 and obstructions on 250 of their metal
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.produce_obstructions = True
    config.obstructions_suffix = ".OBS"
    config.obstructions_datatype = 250
    config.produce_cell_outlines = True
    config.cell_outline_layer = "DIEAREA (235/0)"
    config.produce_pins = True
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_datatype = 2
    config.produce_lef_pins = True
    config.lef_pins_datatype = 251
    config.produce_via_geometry = True
    entries = ["DIEAREA : 235/0", "M1 : 19/0", "M1.PIN : 19/251", "M1.LABEL : 19/2", "M1.OBS : 19/250"]
    for index in range(2, 10):
        entries += ["M%d : %d/0" % (index, 10 * index), "M%d.PIN : %d/251" % (index, 10 * index),
                    "M%d.LABEL : %d/2" % (index, 10 * index), "M%d.OBS : %d/250" % (index, 10 * index)]
    config.layer_map = db.LayerMap.from_string("\n".join(entries))
    config.create_other_layers = False
    config.read_lef_with_def = False
    config.lef_files = []

    filled = 0
    for path in arguments.lef:
        abstract = db.Layout()
        abstract.read(path, options)
        for cell in abstract.each_cell():
            if cell.name in wanted and layout.has_cell(cell.name):
                target = layout.cell(cell.name)
                scale = db.ICplxTrans(abstract.dbu / layout.dbu)
                for index in abstract.layer_indexes():
                    info = abstract.get_info(index)
                    target.shapes(layout.layer(info.layer, info.datatype)).insert(cell.shapes(index), scale)
                wanted.discard(cell.name)
                filled += 1
    if wanted:
        fail("no abstract for %s in %s" % (", ".join(sorted(wanted)), " ".join(arguments.lef)))

    # Die from the outline on 235/0
    top = layout.top_cell()
    outline = layout.find_layer(235, 0)
    if outline is None or top.bbox_per_layer(outline).empty():
        fail("%s has no outline on 235/0" % arguments.input)
    die = top.bbox_per_layer(outline)

    # The flow's merge draws the PLL's keep-out on 31/0 with its full halo, past the die
    for spec in arguments.clip:
        number, datatype = (int(value) for value in spec.split("/"))
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.shapes(index)
        region = db.Region(shapes)
        outside = region - db.Region(die)
        if not outside.is_empty():
            clipped = region & db.Region(die)
            shapes.clear()
            shapes.insert(clipped)
            print("%s: %s clipped to the die, %d shapes" % (arguments.output, spec, clipped.count()))

    # No shape past the die, on any layer and in any cell
    beyond = []
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if not box.empty() and not (die.contains(box.p1) and die.contains(box.p2)):
            info = layout.get_info(index)
            beyond.append("%d/%d %s" % (info.layer, info.datatype, box.to_dtype(layout.dbu)))
    if beyond:
        fail("%s would have shapes past the die %s: %s" % (arguments.output, die.to_dtype(layout.dbu), "; ".join(beyond)))
    layout.write(arguments.output)
    print("%s: %d black boxes filled from their abstracts, every shape inside the die %s" % (
        arguments.output, filled, die.to_dtype(layout.dbu)))


# Wrapper netlist of a block's view, for timing the view as a cell

def wrapper(arguments):
    declarations = []
    with open(arguments.netlist) as handle:
        inside = False
        for line in handle:
            if line.startswith("module "):
                if inside:
                    break
                inside = line.split()[1].split("(")[0] == arguments.top
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+);", line) if inside else None
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not declarations:
        fail("no ports of %s in %s" % (arguments.top, arguments.netlist))
    names = [name for _, _, name in declarations]
    lines = ["module handoff_wrapper (%s);" % ", ".join(names)]
    lines += ["  %s %s%s;" % (direction, width + " " if width else "", name) for direction, width, name in declarations]
    lines.append("  %s u_top (%s);" % (arguments.top, ", ".join(".%s(%s)" % (name, name) for name in names)))
    lines.append("endmodule")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("liberty")
    command.add_argument("--model", required=True)
    command.add_argument("--ports", nargs="+", required=True)
    command.add_argument("--corner", required=True, choices=["ss", "tt", "ff"])
    command.add_argument("--side", required=True, choices=["early", "late"])
    command.add_argument("--drop-clock-tree", action="store_true")
    command.add_argument("--output", required=True)
    command = commands.add_parser("lef")
    command.add_argument("--blocked", required=True)
    command.add_argument("--shapes", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("gds")
    command.add_argument("--input", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--fill", nargs="+", required=True)
    command.add_argument("--clip", nargs="*", default=[])
    command.add_argument("--output", required=True)
    command = commands.add_parser("wrapper")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--output", required=True)
    arguments = parser.parse_args()
    {"liberty": liberty, "lef": lef, "gds": gds, "wrapper": wrapper}[arguments.command](arguments)


if __name__ == "__main__":
    main()
