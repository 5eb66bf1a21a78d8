#!/usr/bin/env python3
"""Writes small lane and top layouts that keep to the floorplan, and copies of them with one fault each."""

import argparse
import glob
import math
import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_floorplan  # noqa: E402

UNITS = 1000
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 1.08
MEMORY = "fakeram_256x128"
MEMORY_SIZE = (16.72, 84.0)
PARTITION_SIZES = {"pimc_lane": (98.496, 246.78), "pimc_ref": (84.456, 210.06)}


def dbu(value):
    return int(round(value * UNITS))


class Layout:
    def __init__(self, name, die):
        self.name = name
        self.die = die
        self.core = (MARGIN, MARGIN, die[0] - MARGIN, die[1] - MARGIN)
        self.components = []
        self.pins = []
        self.nets = []
        self.special = {}
        self.blockages = []

    def place(self, name, master, x, y, orientation="N", status="PLACED"):
        self.components.append([name, master, x, y, orientation, status])

    def move(self, name, dx=0.0, dy=0.0, orientation=None):
        for component in self.components:
            if component[0] == name:
                component[2] += dx
                component[3] += dy
                if orientation:
                    component[4] = orientation
                return
        raise KeyError(name)

    def pin(self, name, side, offset, layer="M5", direction="INPUT"):
        width, height = self.die
        location = {"south": (offset, 0.096), "north": (offset, height - 0.096),
                    "east": (width - 0.096, offset), "west": (0.096, offset)}[side]
        self.pins.append((name, direction, layer, location))

    def net(self, name, connections, route=""):
        self.nets.append((name, connections, route))

    def stripe(self, net, layer, width, start, end):
        self.special.setdefault(net, []).append("%s %d + SHAPE STRIPE ( %d %d ) ( %d %d )"
                                                % (layer, dbu(width), dbu(start[0]), dbu(start[1]),
                                                   dbu(end[0]), dbu(end[1])))

    def write(self, path):
        width, height = self.die
        rows = int(round((self.core[3] - self.core[1]) / ROW_HEIGHT))
        sites = int(round((self.core[2] - self.core[0]) / SITE_WIDTH))
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN %s ;" % self.name,
                 "UNITS DISTANCE MICRONS %d ;" % UNITS, "DIEAREA ( 0 0 ) ( %d %d ) ;" % (dbu(width), dbu(height))]
        for index in (0, rows - 1):
            lines.append("ROW ROW_%d asap7sc7p5t %d %d %s DO %d BY 1 STEP %d 0 ;"
                         % (index, dbu(self.core[0]), dbu(self.core[1] + index * ROW_HEIGHT),
                            "N" if index % 2 == 0 else "FS", sites, dbu(SITE_WIDTH)))
        lines.append("COMPONENTS %d ;" % len(self.components))
        for name, master, x, y, orientation, status in self.components:
            lines.append("    - %s %s + %s ( %d %d ) %s ;" % (name, master, status, dbu(x), dbu(y), orientation))
        lines.append("END COMPONENTS")
        lines.append("PINS %d ;" % len(self.pins))
        for name, direction, layer, (x, y) in self.pins:
            use = "POWER" if name.startswith("VDD") else "GROUND" if name.startswith("VSS") else "SIGNAL"
            lines.append("    - %s + NET %s + DIRECTION %s + USE %s" % (name, name, direction, use))
            lines.append("      + PORT + LAYER %s ( -12 -96 ) ( 12 96 ) + FIXED ( %d %d ) N ;" % (layer, dbu(x), dbu(y)))
        lines.append("END PINS")
        if self.blockages:
            lines.append("BLOCKAGES %d ;" % len(self.blockages))
            lines.extend("    %s ;" % blockage for blockage in self.blockages)
            lines.append("END BLOCKAGES")
        lines.append("SPECIALNETS %d ;" % len(self.special))
        for net, shapes in sorted(self.special.items()):
            use = "POWER" if net.startswith("VDD") else "GROUND"
            text = "    - %s ( * %s ) + USE %s" % (net, net, use)
            if shapes:
                text += "\n      + ROUTED " + "\n      NEW ".join(shapes)
            lines.append(text + " ;")
        lines.append("END SPECIALNETS")
        lines.append("NETS %d ;" % len(self.nets))
        for name, connections, route in self.nets:
            text = "    - %s %s + USE SIGNAL" % (name, " ".join("( %s %s )" % pair for pair in connections))
            if route:
                text += "\n      + ROUTED " + route
            lines.append(text + " ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")


def chains(layout, ports, lengths, origin, fanout=100):
    """Scan chains from scan_in[port] to scan_out[port], and a scan_en tree of fanout loads a net."""
    flops = []
    x0, y0 = origin
    for port, length in zip(ports, lengths):
        previous = ("PIN", "scan_in[%d]" % port)
        net = "scan_in[%d]" % port
        for index in range(length):
            flop = "chain%d_flop%d" % (port, index)
            slot = len(flops)
            layout.place(flop, "SDFHx1_ASAP7_75t_R", x0 + (slot % 10) * 1.404, y0 + (slot // 10) * ROW_HEIGHT)
            layout.net(net, [previous, (flop, "SI")])
            flops.append(flop)
            previous = (flop, "QN")
            net = "chain%d_link%d" % (port, index)
        layout.net("scan_out[%d]" % port, [previous, ("PIN", "scan_out[%d]" % port)])
    leaves = []
    for index in range(0, len(flops), fanout):
        buffer = "scan_en_buffer%d" % (index // fanout)
        layout.place(buffer, "BUFx4_ASAP7_75t_R", x0 + 16.0, y0 + (index // fanout) * ROW_HEIGHT)
        layout.net("scan_en_leaf%d" % (index // fanout),
                   [(buffer, "Y")] + [(flop, "SE") for flop in flops[index:index + fanout]])
        leaves.append((buffer, "A"))
    layout.net("scan_en", [("PIN", "scan_en")] + leaves)
    return flops


def logic(layout, count, origin, slvt_share):
    """A row of gates, the first of which drives a routed net up to M6."""
    x0, y0 = origin
    slvt = int(count * slvt_share)
    for index in range(count):
        master = "NAND2x1_ASAP7_75t_SL" if index < slvt else "NAND2x1_ASAP7_75t_R"
        layout.place("gate%d" % index, master, x0 + (index % 20) * 0.432, y0 + (index // 20) * ROW_HEIGHT)
    layout.place("tap0", "TAPCELL_ASAP7_75t_R", x0 - 1.0, y0)
    x, y = dbu(x0 + 0.1), dbu(y0 + 0.1)
    route = ("M2 ( %d %d ) ( %d * ) VIA23\n      NEW M3 ( %d %d ) ( * %d ) VIA34\n"
             "      NEW M4 ( %d %d ) ( %d * ) VIA45\n      NEW M5 ( %d %d ) ( * %d ) VIA56\n"
             "      NEW M6 ( %d %d ) ( %d * )\n      NEW M1 ( %d %d ) VIA12"
             % (x, y, x + 2000, x + 2000, y, y + 2000, x + 2000, y + 2000, x + 4000, x + 4000, y + 2000,
                y + 4000, x + 4000, y + 4000, x + 6000, x, y))
    layout.net("gate_link", [("gate0", "Y"), ("gate1", "A")], route)


def supply(layout, supply_top):
    """Rails on M1 along the bottom rows and straps up to the supply layer, east of a north-west PLL."""
    width = layout.core[2] - layout.core[0]
    for index, net in enumerate(("VDD", "VSS")):
        y = layout.core[1] + index * ROW_HEIGHT
        layout.stripe(net, "M1", 0.018, (layout.core[0], y), (layout.core[2], y))
        for layer in range(5, supply_top + 1):
            x = layout.core[0] + width * (0.3 + 0.1 * index + 0.05 * (layer - 5))
            bottom, top = layout.core[1], layout.core[3]
            if layer % 2:
                layout.stripe(net, "M%d" % layer, 0.12, (x, bottom), (x, top))
            else:
                layout.stripe(net, "M%d" % layer, 0.288, (layout.core[0], bottom + 20 + 10 * index),
                              (layout.core[2], bottom + 20 + 10 * index))


def lane(macros, flops=(20, 20, 20, 20), slvt_share=0.1, utilization=54.0, fanout=100):
    band = 14.0
    core_height = math.ceil((2 * MEMORY_SIZE[1] + 2.16 + 2 * band) / ROW_HEIGHT) * ROW_HEIGHT
    area = 4 * MEMORY_SIZE[0] * MEMORY_SIZE[1]
    gates = 60
    area += sum(flops) * macros["SDFHx1_ASAP7_75t_R"]["size"][0] * ROW_HEIGHT
    area += gates * macros["NAND2x1_ASAP7_75t_R"]["size"][0] * ROW_HEIGHT
    area += math.ceil(sum(flops) / fanout) * macros["BUFx4_ASAP7_75t_R"]["size"][0] * ROW_HEIGHT
    area += macros["TAPCELL_ASAP7_75t_R"]["size"][0] * ROW_HEIGHT
    core_width = math.ceil(area / (utilization / 100.0) / core_height / SITE_WIDTH) * SITE_WIDTH
    layout = Layout("pimc_lane", (core_width + 2 * MARGIN, core_height + 2 * MARGIN))
    west = layout.core[0] + 0.216
    east = layout.core[2] - 0.344 - MEMORY_SIZE[0]
    low = layout.core[1] + band
    high = low + MEMORY_SIZE[1] + 2.16
    layout.place("u_matrix0", MEMORY, west, low, "FN", "FIXED")
    layout.place("u_matrix1", MEMORY, west, high, "FN", "FIXED")
    layout.place("u_matrix2", MEMORY, east, low, "N", "FIXED")
    layout.place("u_weight", MEMORY, east, high, "N", "FIXED")
    middle = west + MEMORY_SIZE[0] + 2.0
    chains(layout, range(4), flops, (middle, layout.core[1] + 2.0), fanout)
    logic(layout, gates, (middle, layout.core[3] - 10.0), slvt_share)
    supply(layout, 6)

    south = ["ul_in_data[0]", "ul_out_data[0]", "frame", "rgr_valid", "ul_in_data[32]", "ul_out_data[32]"]
    for index, name in enumerate(south):
        layout.pin(name, "south", 10.0 + 6.0 * index)
    north = ["cfg_enable[0]", "rst_n", "clk", "test_mode", "scan_en"] + \
        ["scan_in[%d]" % index for index in range(4)] + ["scan_out[%d]" % index for index in range(4)]
    for index, name in enumerate(north):
        layout.pin(name, "north", 8.0 + 3.0 * index)
    return layout


def top(pll=(1.308, 237.612)):
    layout = Layout("pimc_top", (560.0, 280.0))
    layout.core = (MARGIN, MARGIN, 558.9, 278.91)
    layout.place("u_pll", "pimc_pll", pll[0], pll[1], "N", "FIXED")
    layout.place("u_ref", "pimc_ref", 1.296, 21.6, "N", "FIXED")
    for index in range(4):
        layout.place("u_lane%d" % index, "pimc_lane", 90.288 + index * 102.816, 21.6, "N", "FIXED")
    chains(layout, range(19, 23), (10, 10, 10, 10), (420.0, 2.0))
    logic(layout, 40, (300.0, 2.0), 0.05)
    pll_box = (pll[0], pll[1], pll[0] + 40.0, pll[1] + 40.0)
    supply(layout, 9)

    # The PLL's own supply on its own strap, and a wire that reaches its cfg[0] pin from the east
    layout.special["VDD_PLL"] = []
    layout.special["VSS_PLL"] = []
    layout.stripe("VDD_PLL", "M9", 1.6, (pll[0] + 8.8, pll[1] + 0.4), (pll[0] + 8.8, pll[1] + 39.6))
    layout.place("cfg_driver0", "BUFx2_ASAP7_75t_R", pll_box[2] + 8.0, pll[1] + 4.0)
    y = dbu(pll[1] + 4.8)
    layout.net("pll_cfg[0]", [("cfg_driver0", "Y"), ("u_pll", "cfg[0]")],
               "M4 ( %d %d ) ( %d * )" % (dbu(pll_box[2] + 8.0), y, dbu(pll_box[2] - 0.1)))
    inset = 0.25
    for layer in range(1, 10):
        layout.blockages.append("- LAYER M%d RECT ( %d %d ) ( %d %d )"
                                % (layer, dbu(pll_box[0] + inset), dbu(pll_box[1] + inset),
                                   dbu(pll_box[2] - inset), dbu(pll_box[3] - inset)))
    layout.blockages.append("- PLACEMENT RECT ( %d %d ) ( %d %d )"
                            % (dbu(pll_box[0] - 5), dbu(pll_box[1] - 5), dbu(pll_box[2] + 5), dbu(280.0)))

    south = [("basis_in_data[0]", 10.0), ("basis_in_valid", 20.0), ("ul_in_data[0]", 100.0), ("ul_out_data[0]", 110.0),
             ("ul_in_data[32]", 150.0), ("ul_out_data[32]", 160.0), ("ul_in_valid", 510.0), ("ul_out_valid", 520.0),
             ("core_clk_out", 550.0)]
    for name, offset in south:
        layout.pin(name, "south", offset)
    east = ["apb_psel", "pclk", "presetn", "rst_n", "test_clk", "test_mode", "scan_en"] + \
        ["scan_in[%d]" % index for index in range(19, 23)] + ["scan_out[%d]" % index for index in range(19, 23)]
    for index, name in enumerate(east):
        layout.pin(name, "east", 20.0 + 2.0 * index, "M4")
    layout.pin("ref_clk", "north", pll[0] + 20.016)
    layout.pins.append(("VDD_PLL", "INOUT", "M9", (pll[0] + 8.8, pll[1] + 20.0)))
    layout.pins.append(("VSS_PLL", "INOUT", "M9", (pll[0] + 31.2, pll[1] + 20.0)))
    return layout


def partition_lef(path):
    with open(path, "w") as stream:
        stream.write("VERSION 5.8 ;\n")
        for name, (width, height) in sorted(PARTITION_SIZES.items()):
            stream.write("MACRO %s\n  CLASS BLOCK ;\n  SIZE %.3f BY %.3f ;\nEND %s\n" % (name, width, height, name))
        stream.write("END LIBRARY\n")


def guides(path, extra_layer=None):
    with open(path, "w") as stream:
        stream.write("gate_link\n(\n300000 2000 300570 2570 M2\n300000 2000 300570 2570 M7\n")
        if extra_layer:
            stream.write("300000 2000 300570 2570 %s\n" % extra_layer)
        stream.write(")\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    macros, _ = check_floorplan.read_lefs(sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))))

    def out(name):
        return os.path.join(arguments.out, name)

    # The lane and its faults
    lane(macros).write(out("lane_clean.def"))
    lane(macros, utilization=45.0).write(out("lane_utilization.def"))
    lane(macros, slvt_share=0.9).write(out("lane_slvt.def"))
    lane(macros, flops=(2100, 20, 20, 20)).write(out("lane_chain.def"))

    layout = lane(macros)
    layout.move("u_matrix1", dy=12.0)
    layout.write(out("lane_channel.def"))

    layout = lane(macros)
    layout.move("u_matrix2", orientation="S")
    layout.write(out("lane_rotated.def"))

    layout = lane(macros)
    layout.pins = [pin if pin[0] != "ul_in_data[0]" else (pin[0], pin[1], pin[2], (pin[3][0], layout.die[1] - 0.096))
                   for pin in layout.pins]
    layout.write(out("lane_pin_side.def"))

    layout = lane(macros)
    places = {pin[0]: pin[3] for pin in layout.pins}
    swap = {"ul_in_data[0]": places["frame"], "frame": places["ul_in_data[0]"]}
    layout.pins = [(pin[0], pin[1], pin[2], swap.get(pin[0], pin[3])) for pin in layout.pins]
    layout.write(out("lane_pin_order.def"))

    layout = lane(macros)
    layout.place("plain_flop", "DFFHQNx1_ASAP7_75t_R", 30.0, 100.0)
    layout.write(out("lane_plain_flop.def"))

    lane(macros, flops=(40, 40, 40, 40), fanout=150).write(out("lane_scan_enable.def"))

    layout = lane(macros)
    name, connections, route = layout.nets[-1]
    layout.nets[-1] = (name, connections, route + "\n      NEW M6 ( 30000 30000 ) VIA67\n"
                                                  "      NEW M7 ( 30000 30000 ) ( * 32000 )")
    layout.write(out("lane_signal_m7.def"))

    layout = lane(macros)
    layout.stripe("VDD", "M7", 0.288, (layout.core[0], 60.0), (layout.core[2], 60.0))
    layout.write(out("lane_supply_m7.def"))

    with open(os.path.join(ROOT, "flow", "pimc_lane", "config.mk")) as stream:
        settings = stream.read().replace("MAX_ROUTING_LAYER = M6", "MAX_ROUTING_LAYER = M7")
    with open(out("lane_m7.mk"), "w") as stream:
        stream.write(settings.replace("include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk",
                                      "include %s" % os.path.join(ROOT, "flow", "common.mk")))

    # The top and its faults
    partition_lef(out("partitions.lef"))
    top().write(out("top_clean.def"))
    guides(out("top_clean.guide"))
    guides(out("top_m8.guide"), "M8")

    layout = top()
    layout.place("keep_out_buffer", "BUFx2_ASAP7_75t_R", 44.0, 250.0)
    layout.write(out("top_keep_out.def"))

    layout = top()
    layout.net("over_pll", [("gate2", "Y"), ("gate3", "A")], "M6 ( 20000 230000 ) ( * 279000 )")
    layout.write(out("top_signal_over_pll.def"))

    layout = top()
    layout.stripe("VDD", "M9", 1.6, (20.0, layout.core[1]), (20.0, layout.core[3]))
    layout.write(out("top_grid_over_pll.def"))

    layout = top()
    for index in range(1, 4):
        layout.move("u_lane%d" % index, dx=10.0)
    layout.write(out("top_channel.def"))

    layout = top()
    layout.move("u_lane2", orientation="FN")
    layout.write(out("top_rotated.def"))

    layout = top()
    layout.blockages = [blockage for blockage in layout.blockages if not blockage.startswith("- LAYER M7 ")]
    layout.write(out("top_blockage.def"))

    top(pll=(510.0, 237.612)).write(out("top_pll_corner.def"))


if __name__ == "__main__":
    main()
