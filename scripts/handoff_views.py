#!/usr/bin/env python3
"""Finishing steps of the hand-off views: the top's Liberty and LEF, and GDS with the black boxes filled."""

import argparse
import re
import sys

CORE_CLOCK_PIN = "core_clk_out"
SIGNAL_LAYERS = ["M%d" % index for index in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]


def fail(message):
    sys.exit("handoff views: " + message)


# Liberty

def read_arcs(path):
    arcs = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            pin, kind, value = line.split("\t")
            arcs.setdefault(pin, {})[kind] = float(value)
    if not arcs:
        fail("%s holds no arc" % path)
    return arcs


def scalar(name, value):
    return '        %s(scalar) {\n          values("%.2f");\n        }\n' % (name, value)


def input_groups(arcs):
    text = ""
    for kind, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
        text += "      timing() {\n        related_pin : \"%s\";\n        timing_type : %s;\n" % (CORE_CLOCK_PIN, timing_type)
        text += scalar("rise_constraint", arcs[kind]) + scalar("fall_constraint", arcs[kind])
        text += "      }\n"
    return text


def output_group(arcs, side):
    text = "      timing() {\n        related_pin : \"%s\";\n        timing_type : rising_edge;\n" % CORE_CLOCK_PIN
    text += scalar("cell_rise", arcs["rise_" + side]) + scalar("cell_fall", arcs["fall_" + side])
    return text + "      }\n"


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


def liberty(arguments):
    with open(arguments.model) as handle:
        text = handle.read()
    if arguments.drop_clock_tree:
        text, dropped = drop_clock_tree_paths(text)
        print("%s: %d clock tree delays taken out" % (arguments.model, dropped))
    arcs = read_arcs(arguments.arcs)
    side = "min" if arguments.corner == "ff" else "max"
    if re.search(r'related_pin\s*:\s*"%s"' % CORE_CLOCK_PIN, text):
        fail("%s already has arcs from %s" % (arguments.model, CORE_CLOCK_PIN))

    # Insert from the end, so the offsets found before each insertion still hold
    places = []
    for pin, pin_arcs in arcs.items():
        match = re.search(r'\bpin\("%s"\)\s*\{' % re.escape(pin), text)
        if not match:
            fail("pin %s is not in %s" % (pin, arguments.model))
        group = input_groups(pin_arcs) if "setup" in pin_arcs else output_group(pin_arcs, side)
        places.append((text.rindex("\n", 0, close_of(text, match.start())) + 1, group))
    for place, group in sorted(places, reverse=True):
        text = text[:place] + group + text[place:]

    note = ("/* Basis and uplink ports timed from %s, the forwarded core clock, with the block's own\n"
            "   derates and no uncertainty; clock-to-output is the %s delay at this corner.%s */\n") % (
                CORE_CLOCK_PIN, "early" if side == "min" else "late",
                "\n   The clock tree delays of pclk and ref_clk are left out, since their checks already hold them."
                if arguments.drop_clock_tree else "")
    with open(arguments.output, "w") as handle:
        handle.write(note + text)
    print("%s: %d ports timed from %s" % (arguments.output, len(arcs), CORE_CLOCK_PIN))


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
    layout.write(arguments.output)
    print("%s: %d black boxes filled from their abstracts" % (arguments.output, filled))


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
    command.add_argument("--arcs", required=True)
    command.add_argument("--corner", required=True, choices=["ss", "tt", "ff"])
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
    command.add_argument("--output", required=True)
    command = commands.add_parser("wrapper")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--output", required=True)
    arguments = parser.parse_args()
    {"liberty": liberty, "lef": lef, "gds": gds, "wrapper": wrapper}[arguments.command](arguments)


if __name__ == "__main__":
    main()
