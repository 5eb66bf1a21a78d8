#!/usr/bin/env python3
"""Trace an unknown value in a gate-level netlist back to the cells where it starts.

The probe step writes a module that records every net of one netlist module at a given
time, and the trace step walks back from a net over the unknown inputs of its drivers.
"""

import argparse
import collections
import re
import sys

CELL_OUTPUTS = re.compile(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*(?!output\b|input\b|inout\b)\w+)*)")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def read_cell_outputs(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in MODULE.finditer(text):
            names = set()
            for group in CELL_OUTPUTS.findall(match.group(2) + ";" + match.group(3)):
                names.update(name.strip() for name in group.split(","))
            outputs[match.group(1)] = names
    return outputs


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def read_netlist(path, module_name):
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(module_name), text, re.M)
    if not start:
        sys.exit(f"no module {module_name} in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    header_end = body.index(");")
    instances = []
    for match in INSTANCE.finditer(body, header_end + 2):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, nets in CONNECTION.findall(pins):
            connections[pin] = split_nets(nets)
        instances.append((cell, name, connections))
    return instances


def reference(net):
    if net.startswith("\\"):
        return net + " "
    return net


def probe(args):
    instances = read_netlist(args.netlist, args.module)
    nets = set()
    for _, _, connections in instances:
        for names in connections.values():
            nets.update(name for name in names if name and not name.startswith("1'b"))
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write("module trace_probe;\n  int record;\n  initial begin\n")
        out.write(f"    #({args.time});\n")
        out.write(f'    record = $fopen("{args.record}", "w");\n')
        for net in sorted(nets):
            label = net.replace("\\", "\\\\")
            out.write(f'    $fdisplay(record, "%s %b", "{label}", {args.scope}.{reference(net)});\n')
        out.write("    $fclose(record);\n  end\nendmodule\n")


def trace(args):
    outputs = read_cell_outputs(args.cells)
    instances = read_netlist(args.netlist, args.module)
    values = {}
    for line in open(args.record):
        name, value = line.rsplit(" ", 1)
        values[name] = value.strip()

    driver = {}
    for cell, name, connections in instances:
        cell_outputs = outputs.get(cell)
        for pin, nets in connections.items():
            if cell_outputs is None or pin in cell_outputs:
                for net in nets:
                    driver[net] = (cell, name, pin)

    by_name = {name: (cell, connections) for cell, name, connections in instances}
    unknown = lambda net: values.get(net, "?") not in ("0", "1")

    # walk back over unknown inputs
    queue = collections.deque([(net, 0) for net in args.net])
    seen = set()
    sources = collections.OrderedDict()
    while queue:
        net, depth = queue.popleft()
        if net in seen or depth > args.depth:
            continue
        seen.add(net)
        if net not in driver:
            sources[net] = ("port or block pin", net, values.get(net, "?"))
            continue
        cell, name, pin = driver[net]
        connections = by_name[name][1]
        inputs = {p: n for p, nets in connections.items() if p not in outputs.get(cell, ()) for n in nets}
        unknown_inputs = [(p, n) for p, n in inputs.items() if unknown(n)]

        # a scan cell's unselected input does not count
        select = values.get(inputs.get("SE"), "?")
        if select in ("0", "1"):
            unused = "SI" if select == "0" else "D"
            unknown_inputs = [(p, n) for p, n in unknown_inputs if p != unused]
        if args.verbose:
            print(f"{'  ' * min(depth, 20)}{net}={values.get(net, '?')} <- {cell} {name}.{pin}"
                  f" unknown inputs {', '.join(p + '=' + n for p, n in unknown_inputs)}")
        if cell not in outputs:
            sources[name] = (cell, net, "block output")
            continue
        if not unknown_inputs:
            sources[name] = (cell, net, "unknown with every input known")
            continue
        for _, input_net in unknown_inputs:
            queue.append((input_net, depth + 1))

    print(f"{len(seen)} unknown nets visited")
    for name, (cell, net, why) in sources.items():
        print(f"SOURCE {cell} {name} {net}: {why}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    make_probe = steps.add_parser("probe")
    make_probe.add_argument("--netlist", required=True)
    make_probe.add_argument("--module", required=True)
    make_probe.add_argument("--scope", required=True, help="hierarchical path of the instance")
    make_probe.add_argument("--time", required=True, help="record time in ns")
    make_probe.add_argument("--record", required=True)
    make_probe.add_argument("--output", required=True)
    walk = steps.add_parser("trace")
    walk.add_argument("--netlist", required=True)
    walk.add_argument("--module", required=True)
    walk.add_argument("--cells", nargs="+", required=True, help="cell model files")
    walk.add_argument("--record", required=True)
    walk.add_argument("--net", nargs="+", required=True)
    walk.add_argument("--depth", type=int, default=10000)
    walk.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    probe(args) if args.step == "probe" else trace(args)


if __name__ == "__main__":
    main()
