#!/usr/bin/env python3
"""Copy a netlist with the scan inputs of two chain elements swapped.

The elements are named by chain and position in the layout's chain report
(lines of "chain position instance"). Each element's scan input is the SI pin
of its scan flop, or the B1 pin of the scan mux in front of an
asynchronous-reset flop.
"""

import argparse
import re
import sys


def element_name(report, chain, position):
    for line in open(report):
        fields = line.split()
        if len(fields) == 3 and int(fields[0]) == chain and int(fields[1]) == position:
            return fields[2].replace("\\", "")
    sys.exit(f"no element {chain}:{position} in {report}")


def scan_pin(text, name):
    for instance, pin in ((name, "SI"), ("scan_mux_" + name, "B1")):
        written = re.escape("\\" + instance + " ") if re.search(r"[^\w]", instance) else re.escape(instance) + r"\s"
        start = re.search(r"^\s*\w+\s+" + written, text, re.M)
        if not start:
            continue
        end = text.index(";", start.end())
        pin_match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, start.end(), end)
        if pin_match:
            return pin_match
    sys.exit(f"no scan input found for {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--first", required=True, help="CHAIN:POSITION")
    parser.add_argument("--second", required=True, help="CHAIN:POSITION")
    args = parser.parse_args()

    text = open(args.netlist).read()
    names = [element_name(args.report, *map(int, item.split(":"))) for item in (args.first, args.second)]
    pins = sorted((scan_pin(text, name) for name in names), key=lambda match: match.start(1))
    nets = [pin.group(1) for pin in pins]
    if nets[0] == nets[1]:
        sys.exit("both elements take the same scan net")

    # later span first, so that the earlier offsets stay valid
    for pin, net in ((pins[1], nets[0]), (pins[0], nets[1])):
        text = text[:pin.start(1)] + net + text[pin.end(1):]
    open(args.output, "w").write(text)
    print(f"swapped scan inputs of {names[0]} and {names[1]} ({nets[0]}, {nets[1]})")


if __name__ == "__main__":
    main()
