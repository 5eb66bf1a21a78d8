#!/usr/bin/env python3
"""Port timing of the top's own view against the routed top, by port group and corner."""

import argparse
import re
import sys

# For each figure, which end binds and which sign of view less routed hides a miss
KINDS = {
    "setup": ("input setup", max, "setup", -1),
    "hold": ("input hold", max, "hold", -1),
    "max": ("clock-to-output, late", max, "setup", -1),
    "min": ("clock-to-output, early", min, "hold", 1),
}


def read(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit("handoff compare: unparsed line in %s: %s" % (path, line.strip()))
            pin, clock, kind, value = fields
            values[(pin, kind)] = (clock, None if value == "-" else float(value))
    if not values:
        sys.exit("handoff compare: %s is empty" % path)
    return values


def group_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    header = "%-6s %-16s %-24s %6s %10s %10s %10s %10s %s" % (
        "corner", "ports", "figure", "pins", "routed", "view", "min diff", "max diff", "view hides")
    lines = ["View against routed top, ps. Each port is launched or captured at its clock's pin",
             "(core_clk_out for the core ports, pclk for APB) with no delay and no uncertainty.",
             "routed and view give the binding pin of the group, diff is view less routed pin by pin.",
             "", header]
    missing_total = 0
    for corner in arguments.corners:
        routed = read("%s/routed_%s.tsv" % (arguments.folder, corner))
        view = read("%s/view_%s.tsv" % (arguments.folder, corner))
        groups = {}
        for (pin, kind), (clock, value) in routed.items():
            groups.setdefault((group_of(pin), kind), []).append((pin, value, view.get((pin, kind), (clock, None))[1]))
        for (group, kind), rows in sorted(groups.items(), key=lambda item: (item[0][1] in ("max", "min"), item[0])):
            label, bind, check, sign = KINDS[kind]
            routed_values = [value for _, value, _ in rows if value is not None]
            view_values = [value for _, _, value in rows if value is not None]
            missing = sum(1 for _, value, other in rows if value is None or other is None)
            missing_total += missing
            differences = [other - value for _, value, other in rows if value is not None and other is not None]
            hides = ""
            if differences:
                if sign < 0 and min(differences) < -0.05:
                    hides = "%s by %.1f" % (check, -min(differences))
                elif sign > 0 and max(differences) > 0.05:
                    hides = "%s by %.1f" % (check, max(differences))
            if missing:
                hides = (hides + ", " if hides else "") + "%d pins without a figure" % missing
            lines.append("%-6s %-16s %-24s %6d %10s %10s %10s %10s %s" % (
                corner, group, label, len(rows),
                "%.1f" % bind(routed_values) if routed_values else "-",
                "%.1f" % bind(view_values) if view_values else "-",
                "%.1f" % min(differences) if differences else "-",
                "%.1f" % max(differences) if differences else "-", hides))
        lines.append("")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missing_total:
        print("handoff compare: %d figures could not be read on one side or both" % missing_total)


if __name__ == "__main__":
    main()
