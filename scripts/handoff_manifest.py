#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file with its sha256, source, commit and layout stamp."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

LEVELS = ("pimc_top", "pimc_lane", "pimc_ref")
CORNERS = {"ss": "SS (0.63 V, 100 C)", "tt": "TT (0.7 V, 25 C)", "ff": "FF (0.77 V, 0 C)"}


def fail(message):
    sys.exit("handoff manifest: " + message)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*arguments):
    result = subprocess.run(["git"] + list(arguments), capture_output=True, text=True)
    if result.returncode:
        fail("git %s: %s" % (" ".join(arguments), result.stderr.strip()))
    return result.stdout


def describe(name):
    """Level, layout stage, sources and a note for one file of the folder."""
    folder, base = os.path.split(name)
    stem, extension = os.path.splitext(base)
    side = None
    if stem.endswith(("_early", "_late")):
        stem, side = stem.rsplit("_", 1)
    corner = stem.rsplit("_", 1)[-1] if stem.rsplit("_", 1)[-1] in CORNERS else None
    results = "build/flow/%s/results" % folder
    abstract = "build/flow/%s/abstract" % folder

    if base == "view_timing.txt":
        return (None, None, ["build/flow/%s/results/6_final.spef" % level for level in LEVELS],
                "every level's views against its routed layout, made by make handoff-timing")
    if folder == "pimc_pll":
        source = {"pimc_pll.sv": "rtl/pimc_pll.sv", "pimc_pll_model.sv": "tb/pimc_pll_model.sv"}.get(base, "views/" + base)
        return ("pimc_pll", None, [source],
                "the block's own stand-in for the clocking team's view, to be replaced by theirs")
    if folder == "sdc":
        if base.endswith(".written.sdc"):
            mode = base.split(".")[1]
            return ("pimc_top", "final", ["constraints/pimc_top.%s.sdc" % mode, "build/flow/pimc_top/results/6_final.odb"],
                    "mode %s as read on the routed top and written back, port budgets against its register nearest the mean arrival" % mode)
        return (None, None, ["constraints/" + base], "as committed; sources pimc_common.sdc beside it and /opt/signoff/sdc.tcl"
                if base.startswith("pimc_top") else "as committed")
    if folder not in LEVELS:
        fail("no rule for %s" % name)
    if extension == ".gds":
        return (folder, "final", [results + "/6_final.gds"],
                "the SRAMs filled with their abstract" + (" and the PLL with its footprint" if folder == "pimc_top" else ""))
    if extension == ".v":
        return (folder, "final", [results + "/6_final.v"], "routed netlist")
    if extension == ".spef":
        return (folder, "final", [results + "/6_final.spef"],
                "the kit has one set of extraction rules, so one extraction serves %s" % CORNERS[corner])
    if extension == ".lib":
        return (folder, "final", [results + "/6_final.odb", results + "/6_final.spef"],
                "func at %s, %s delays (read_liberty -%s), one corner in its session, without port drivers%s" % (
                    CORNERS[corner], side, "min" if side == "early" else "max",
                    "; core ports timed from core_clk_out" if folder == "pimc_top" else ""))
    if folder == "pimc_top" and extension == ".lef":
        return (folder, "final", [results + "/6_final.odb"], "abstract of the routed top")
    if extension == ".lef":
        return (folder, "abstract", ["%s/%s" % (abstract, base)],
                "supply straps in pieces, for IR analysis" if "supply" in base else "abstract of the routed partition")
    fail("no rule for %s" % name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--question", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    # Currency of each level, as the question before the build found it
    state = {}
    with open(arguments.question) as handle:
        for line in handle:
            level, _, verdict = line.strip().partition(" ")
            state[level] = verdict
    missing = [level for level in LEVELS if level not in state]
    if missing:
        fail("%s says nothing of %s" % (arguments.question, ", ".join(missing)))
    stale = sorted(level for level, verdict in state.items() if verdict != "current")

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]

    files = list(arguments.files)
    if os.path.isfile(os.path.join(arguments.out, "view_timing.txt")) and "view_timing.txt" not in files:
        files.append("view_timing.txt")
    stamps = {}
    entries = []
    for name in files:
        path = os.path.join(arguments.out, name)
        if not os.path.isfile(path):
            fail("%s is missing" % path)
        level, stage, sources, note = describe(name)
        stamp = None
        if stage:
            stamp_path = "build/flow/%s/stamps/%s.sha256" % (level, stage)
            if not os.path.isfile(stamp_path):
                fail("%s has no stamp %s" % (name, stamp_path))
            stamp = stamps.setdefault(stamp_path, digest(stamp_path))
        for source in sources:
            if not os.path.isfile(source) and not source.startswith("/"):
                fail("source %s of %s is missing" % (source, name))
        entries.append({"file": name, "sha256": digest(path), "bytes": os.path.getsize(path), "level": level,
                        "stage": stage, "stamp_sha256": stamp, "sources": sources, "note": note})

    manifest = {
        "block": "pimc_top",
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "commit": commit,
        "dirty": bool(changed),
        "changed_files": changed,
        "levels": state,
        "draft": bool(stale),
        "sram_abstract": arguments.sram_lef,
        "files": entries,
    }
    with open(os.path.join(arguments.out, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")

    lines = ["Dabchick-PIMC hand-off, pimc_top as one hard block", ""]
    if stale:
        lines += ["DRAFT: %s stale against the checkout when this was written, not for release." % ", ".join(stale), ""]
    lines += ["commit   %s%s" % (commit, " with local changes in %d files (%s)" % (
                  len(changed), ", ".join(changed[:6]) + (" and more" if len(changed) > 6 else "")) if changed else ""),
              "written  %s" % manifest["written"],
              "levels   %s" % ", ".join("%s %s" % (level, state[level]) for level in LEVELS),
              "", "Layout stamps (build/flow/LEVEL/stamps/STAGE.sha256, sha256 of the stamp file)"]
    lines += ["  %s  %s" % (value, path) for path, value in sorted(stamps.items())]
    lines += ["", "%-36s %-64s %-9s %-8s %s" % ("file", "sha256", "level", "stage", "note")]
    for entry in entries:
        lines.append("%-36s %-64s %-9s %-8s %s" % (entry["file"], entry["sha256"], entry["level"] or "-",
                                                   entry["stage"] or "-", entry["note"]))
    with open(os.path.join(arguments.out, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%s/MANIFEST: %d files%s" % (arguments.out, len(entries), ", DRAFT" if stale else ""))


if __name__ == "__main__":
    main()
