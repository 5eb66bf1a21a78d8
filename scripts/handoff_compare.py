#!/usr/bin/env python3
"""Port timing of each level's own views against its routed layout, by port group and corner."""

import argparse
import re
import sys

# For each figure, which end binds, which check it feeds and which sign of view less routed
# hides a miss of that check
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
            if kind not in KINDS:
                sys.exit("handoff compare: unknown figure in %s: %s" % (path, line.strip()))
            values[(pin, kind)] = (clock, None if value == "-" else float(value))
    if not values:
        sys.exit("handoff compare: %s is empty" % path)
    return values


def group_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--views-folder", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--views", default="")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    header = "%-9s %-6s %-18s %-24s %5s %9s %9s %9s %9s %s" % (
        "level", "corner", "ports", "figure", "pins", "routed", "view", "min diff", "max diff", "view hides")
    lines = ["Views against the routed layouts, ps%s. Each port is launched or captured at its clock's pin" % (
                 " (views in %s)" % arguments.views if arguments.views else ""),
             "with no delay and no uncertainty. routed and view give the binding pin of the group, and diff",
             "is view less routed pin by pin. A view that hides setup or hold by more than %.1f ps fails." % arguments.tolerance,
             "", header]
    failures = []
    for level in arguments.levels:
        for corner in arguments.corners:
            routed = read("%s/routed_%s_%s.tsv" % (arguments.routed, level, corner))
            view = read("%s/view_%s_%s.tsv" % (arguments.views_folder, level, corner))
            groups = {}
            for (pin, kind), (clock, value) in routed.items():
                groups.setdefault((group_of(pin), kind), []).append((pin, value, view.get((pin, kind), (clock, None))[1]))
            worst = {}
            for (group, kind), rows in sorted(groups.items(), key=lambda item: (item[0][1] in ("max", "min"), item[0])):
                label, bind, check, sign = KINDS[kind]
                routed_values = [value for _, value, _ in rows if value is not None]
                view_values = [value for _, _, value in rows if value is not None]
                # A pin that only one side times is a miss: the view hides a check, or the
                # routed side could not be measured
                missing = sum(1 for _, value, other in rows if (value is None) != (other is None))
                differences = [other - value for _, value, other in rows if value is not None and other is not None]
                hidden = 0.0
                if differences:
                    hidden = max(0.0, -min(differences)) if sign < 0 else max(0.0, max(differences))
                worst[check] = max(worst.get(check, 0.0), hidden)
                notes = []
                if hidden > 0.05:
                    notes.append("%s by %.1f" % (check, hidden))
                if missing:
                    notes.append("%d pins timed on one side only" % missing)
                if hidden > arguments.tolerance or missing:
                    notes.append("FAIL")
                    failures.append("%s %s %s %s: %s" % (level, corner, group, label, ", ".join(notes[:-1])))
                lines.append("%-9s %-6s %-18s %-24s %5d %9s %9s %9s %9s %s" % (
                    level, corner, group, label, len(rows),
                    "%.1f" % bind(routed_values) if routed_values else "-",
                    "%.1f" % bind(view_values) if view_values else "-",
                    "%.1f" % min(differences) if differences else "-",
                    "%.1f" % max(differences) if differences else "-", ", ".join(notes)))
            lines.append("%s %s: the views hide setup by at most %.1f ps and hold by at most %.1f ps" % (
                level, corner, worst.get("setup", 0.0), worst.get("hold", 0.0)))
            lines.append("")
    if failures:
        lines.append("handoff compare: FAIL, %d groups hide a check by more than %.1f ps or lack a figure:" % (
            len(failures), arguments.tolerance))
        lines += ["  " + failure for failure in failures]
    else:
        lines.append("handoff compare: PASS, no view hides setup or hold by more than %.1f ps" % arguments.tolerance)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
