# Dabchick-PIMC build
#
#   make test       the landing checks (what CI runs)
#   make cases      regenerate the testbench's vector cases from the reference model
#   make sim        the testbench runs
#   make signoff    every level rebuilt to GDS, then signed off and checked, level by level

SHELL := /bin/bash
.DEFAULT_GOAL := test

ROOT  := $(CURDIR)
BUILD := build
LEVELS := pimc_lane pimc_ref pimc_top

export PYTHONDONTWRITEBYTECODE := 1

# Content stamps
#
# A build step that reads files of the checkout depends on a stamp that holds the sha256 of each
# of them, rewritten only when one changes, because a later session gets build/ back in a
# checkout laid anew, with every file newer than what was built from it. The stamp program takes
# the stamp, the step's result and its inputs: files, --flow=CONFIG with '--variables=NAMES' for
# the files that a flow configuration names, '--text=LINE' for settings and '--unread=FILES' for
# files that are sourced only in another level's branch. A .tcl or .sdc input brings in what it
# sources beside itself or by an absolute path.
#
# Where a stamp is missing but the step's result exists, as when the stamps first came in, the
# stamp takes the inputs as they stand and is dated a second before the result, so that nothing
# is redone for it, and the inputs that are newer than the result are named. Empty a stamp
# (: > STAMP) to have its step redone. Stamp rules are + lines, so make -n writes them too and
# shows what a real run would redo, up to a netlist that synthesis is still to remake.
define CONTENT_STAMP_PY
import hashlib, os, re, subprocess, sys

stamp, result, *items = sys.argv[1:]
root = os.getcwd()
flags = os.environ.get("MAKEFLAGS", "").split()
dry_run = bool(flags) and not flags[0].startswith("-") and "n" in flags[0]
beside = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] ([^\s\]]+)\]", re.M)
absolute = re.compile(r"^\s*source\s+(/[^\s;\]]+)", re.M)


def name_of(path):
    path = os.path.normpath(os.path.join(root, path))
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else path


def flow_files(config, names):
    environment = {key: value for key, value in os.environ.items() if not key.startswith("MAKE") and key != "MFLAGS"}
    report = "stamp-variables: ; $$(foreach name,%s,$$(info $$(name) $$($$(name))))@:" % " ".join(names)
    output = subprocess.run(["make", "-s", "--no-print-directory", "-f", config, "--eval", report,
                             "PLATFORM_DIR=$$(FLOW_HOME)/platforms/$$(PLATFORM)", "stamp-variables"],
                            env=environment, capture_output=True, text=True)
    if output.returncode:
        sys.exit("%s: %s could not be read: %s" % (name_of(stamp), config, output.stderr.strip()))
    return [word for line in output.stdout.splitlines() for word in line.split()[1:]]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


texts, queue, config, unread = [], [], None, set()
for item in items:
    if item.startswith("--unread="):
        unread.update(name_of(name) for name in item[9:].split())
    elif item.startswith("--text="):
        texts.append(item[7:].strip() + "\n")
    elif item.startswith("--flow="):
        config = item[7:]
    elif item.startswith("--variables="):
        queue += flow_files(config, item[12:].split())
    else:
        queue.append(item)

inputs = []
while queue:
    name = name_of(queue.pop(0))
    if name in inputs or name in unread:
        continue
    if not os.path.isfile(name):
        if dry_run:
            print("%s: input %s is not made yet" % (name_of(stamp), name))
            sys.exit(0)
        sys.exit("%s: input %s is missing" % (name_of(stamp), name))
    inputs.append(name)
    if name.endswith((".tcl", ".sdc")):
        with open(name, errors="replace") as handle:
            text = handle.read()
        queue += [os.path.join(os.path.dirname(name), near) for near in beside.findall(text)]
        queue += absolute.findall(text)

content = "".join(texts) + "".join("%s  %s\n" % (digest(name), name) for name in inputs)
try:
    with open(stamp) as handle:
        before = handle.read()
except FileNotFoundError:
    before = None
if content == before:
    sys.exit(0)

os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
with open(stamp + ".new", "w") as handle:
    handle.write(content)
os.replace(stamp + ".new", stamp)
label = name_of(stamp)
if before is None and os.path.exists(result):
    moment = os.stat(result).st_mtime_ns - 1000000000
    os.utime(stamp, ns=(moment, moment))
    newer = [name for name in inputs if not name.startswith("build/") and os.stat(name).st_mtime_ns > moment]
    print("%s: first stamp, %s kept as it stands%s" % (label, name_of(result), "; newer than it: %s%s (empty the stamp to redo it)" % (
        ", ".join(newer[:4]), " and %d more" % (len(newer) - 4) if len(newer) > 4 else "") if newer else ""))
elif before is None:
    print("%s: new" % label)
else:
    def entries(text):
        return dict(reversed(line.split("  ", 1)) if "  " in line else (line, line) for line in text.splitlines())
    old, new = entries(before), entries(content)
    changed = [name for name in new if old.get(name) != new[name]]
    dropped = [name for name in old if name not in new]
    print("%s: changed %s%s" % (label, ", ".join(changed) or "nothing", "; dropped " + ", ".join(dropped) if dropped else ""))
endef
export CONTENT_STAMP_PY
content_stamp = python3 -c "$$CONTENT_STAMP_PY" $(1) $(2) $(3)

.PHONY: FORCE
FORCE:

include tools/tools.mk
-include model/model.mk

# Make includes in tools/ that tools.mk does not read yet
-include $(filter-out $(MAKEFILE_LIST),$(wildcard tools/*.mk))

.PHONY: test

# The landing checks
test: | $(BUILD)
	bash scripts/checks.sh

# Sign-off
#
# make signoff lays out every level to GDS, each in turn with its log in build/signoff, then runs
# the sign-off of each level, one whole run at a time, and then the layout checks. A level whose
# layout fails is not signed off, and the others go on. A layout check that is not defined is
# listed as not run. The summary gives each level's verdict and each check's result, and the run
# fails unless all passed. make signoff-LEVEL does the same for one level with that level's
# checks. SIGNOFF_ARGS goes to every run (--only slack,electrical, say), which is then no
# sign-off and reports into build/signoff/LEVEL-partial, so that the folder of a whole run, which
# the top's levels check reads, is kept. The sub-makes are started from Python, so make -n
# prints the command alone.
SIGNOFF_CHECKS = check-layout pll-supply flat-timing flat-timing-signoff scan-shift
SIGNOFF_ARGS ?=
# Threads of each sign-off run; the layouts keep LAYOUT_THREADS, at which they repeat exactly.
SIGNOFF_THREADS ?= $(LAYOUT_THREADS)

define SIGNOFF_PY
import os, re, subprocess, sys, time

make, threads, levels, checks, options = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4].split(), sys.argv[5].split()
folder = "build/signoff"
os.makedirs(folder, exist_ok=True)
rows = []


def run(command, log, echo):
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if echo:
                sys.stdout.write(line)
                sys.stdout.flush()
        status = process.wait()
    return status, time.time() - start


def tail(log, count=15):
    with open(log, errors="replace") as handle:
        for line in handle.readlines()[-count:]:
            print("   | " + line.rstrip())


def verdict_of(line):
    word = line.split()[1]
    counts = []
    for part in line.split(": ", 1)[1].split("; ") if ": " in line else []:
        key, _, names = part.partition(": ")
        if not names:
            counts.append(key)
        elif key == "failed":
            counts.append("%d failed (%s)" % (len(names.split(", ")), names))
        elif key != "not applicable":
            counts.append("%d %s" % (len(names.split(", ")), key))
    return word + ": " + ", ".join(counts)


database = None


def defined(target):
    global database
    if database is None:
        database = subprocess.run([make, "--no-print-directory", "-pq", ".DEFAULT"],
                                  capture_output=True, text=True).stdout.splitlines()
    return any(line.startswith(target + ":") and (index == 0 or database[index - 1] != "# Not a target:")
               for index, line in enumerate(database))


# Layout of every level, partitions first
built = []
for level in levels:
    log = "%s/layout-%s.log" % (folder, level)
    print("== layout %s (%s)" % (level, log), flush=True)
    status, seconds = run([make, "--no-print-directory", "layout-" + level], log, False)
    if status == 0:
        built.append(level)
        print("   done in %.0f s" % seconds)
    else:
        print("   FAILED after %.0f s, last lines of %s:" % (seconds, log))
        tail(log)

# Sign-off of each level, one whole run at a time
for level in levels:
    if level not in built:
        rows.append((level, False, "not run: its layout failed (%s/layout-%s.log)" % (folder, level)))
        continue
    out = "%s/%s%s" % (folder, level, "-partial" if options else "")
    log = out + ".log"
    print("== signoff %s (%s)" % (level, log), flush=True)
    status, seconds = run(["signoff", "run", "signoff/%s.toml" % level, "--out", out,
                           "-j", threads] + options, log, True)
    with open(log, errors="replace") as handle:
        verdicts = [line.strip() for line in handle if re.match(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b", line)]
    if not verdicts:
        rows.append((level, False, "no verdict line, exit %d (%s)" % (status, log)))
    else:
        passed = verdicts[-1].startswith("SIGNOFF PASS") and status == 0
        rows.append((level, passed, "%s%s (%s)" % (verdict_of(verdicts[-1]), "" if status in (0, 1) else ", exit %d" % status, log)))

# Layout checks: a check NAME is the target NAME or check-NAME, or else their copies NAME-LEVEL.
# A run for one level takes only the copies of that level.
def targets_of(name):
    for target in (name, "check-" + name):
        if len(levels) > 1 and defined(target):
            return [target]
        copies = [target + "-" + level for level in levels if defined(target + "-" + level)]
        if copies:
            return copies
    return [] if len(levels) == 1 else [name]


targets = ["check-floorplan-routed-" + level for level in levels] + [target for name in checks for target in targets_of(name)]
for target in targets:
    level = next((level for level in levels if target.endswith("-" + level)), None)
    if level and level not in built:
        rows.append((target, False, "not run: no layout"))
        continue
    if not defined(target):
        rows.append((target, False, "not run: no such make target"))
        continue
    log = "%s/%s.log" % (folder, target)
    print("== %s (%s)" % (target, log), flush=True)
    status, seconds = run([make, "--no-print-directory", target], log, True)
    rows.append((target, status == 0, "pass" if status == 0 else "FAIL, exit %d (%s)" % (status, log)))

width = max(len(name) for name, _, _ in rows)
lines = ["%-*s  %s" % (width, name, text) for name, _, text in rows]
failed = sum(1 for _, passed, _ in rows if not passed)
lines.append("signoff: %d passed, %d failed" % (len(rows) - failed, failed))
with open(folder + "/summary.txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n== summary (%s/summary.txt)" % folder)
print("\n".join(lines))
sys.exit(1 if failed else 0)
endef
export SIGNOFF_PY

.PHONY: signoff $(addprefix signoff-,$(LEVELS))
signoff:
	@python3 -c "$$SIGNOFF_PY" "$(MAKE_COMMAND)" $(SIGNOFF_THREADS) "$(LEVELS)" "$(SIGNOFF_CHECKS)" "$(SIGNOFF_ARGS)"

$(addprefix signoff-,$(LEVELS)): signoff-%:
	@python3 -c "$$SIGNOFF_PY" "$(MAKE_COMMAND)" $(SIGNOFF_THREADS) "$*" "$(SIGNOFF_CHECKS)" "$(SIGNOFF_ARGS)"
