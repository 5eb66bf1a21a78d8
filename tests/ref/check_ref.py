#!/usr/bin/env python3
"""Compare a tb_ref log with the reference model.

Every admission answer and every regressor of the log must equal the model's
answer for the same port events. A take whose regressor is missing is only
accepted when a core reset fell between the take and its regressor.
"""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import ref_model  # noqa: E402


def parse(path):
    events = []
    answers = {}
    regressors = {}
    resets = []
    summary = None
    with open(path) as handle:
        for line in handle:
            field = line.split()
            if not field:
                continue
            kind = field[0]
            if kind == "P":
                events.append(("push", int(field[1]), field[2] == "1", int(field[3]), int(field[4], 16)))
            elif kind == "R":
                frame = int(field[1])
                events.append(("request", frame, int(field[2]), int(field[3])))
                answers[frame] = field[4]
            elif kind == "F":
                events.append(("frame", int(field[1])))
            elif kind == "T":
                events.append(("take", int(field[1])))
            elif kind == "G":
                regressors[int(field[1])] = ref_model.Regressor(
                    int(field[2]), int(field[5], 16), int(field[3]), int(field[4]))
            elif kind == "C":
                events.append(("config", int(field[1]), field[2] == "1", int(field[3]), int(field[4])))
            elif kind == "H":
                events.append(("threshold", int(field[1]), int(field[2])))
            elif kind == "X":
                pass
            elif kind == "Y":
                events.append(("reset", int(field[1])))
                resets.append(int(field[1]))
            elif kind == "E":
                summary = field
            else:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
    return events, answers, regressors, resets, summary


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_ref.py LOG")
    events, answers, regressors, resets, summary = parse(sys.argv[1])
    if summary is None or "timeout" in summary:
        print(f"FAIL {sys.argv[1]}: the run did not finish")
        sys.exit(1)

    mismatches = 0
    counts = {"ok": 0, "pass": 0, "wait": 0}
    compared = 0
    for kind, frame, value in ref_model.replay(events):
        if kind == "request":
            counts[value] += 1
            if answers[frame] != value:
                mismatches += 1
                if mismatches <= 10:
                    print(f"frame {frame}: the partition answered {answers[frame]}, the model {value}")
        else:
            if frame not in regressors:
                end = frame + ref_model.TAKE_OFFSET + ref_model.RGR_LATENCY
                if any(frame <= reset <= end for reset in resets):
                    continue
                mismatches += 1
                print(f"frame {frame}: no regressor for the take")
                continue
            compared += 1
            if regressors[frame] != value:
                mismatches += 1
                if mismatches <= 10:
                    print(f"frame {frame}: regressor {regressors[frame]} against the model's {value}")

    takes = int(summary[summary.index("takes") + 1])
    first = int(summary[summary.index("first") + 1])
    last = int(summary[summary.index("last") + 1])
    rate = (last - first) / (takes - 1) if takes > 1 else 0.0
    credit_low = int(summary[summary.index("credit_low") + 1])
    verdict = "PASS" if mismatches == 0 else "FAIL"
    print(f"{verdict} {os.path.basename(os.path.dirname(sys.argv[1]) or sys.argv[1])} {sys.argv[1]}: "
          f"{counts['ok']} ok, {counts['pass']} pass, {counts['wait']} wait, "
          f"{compared} regressors compared, {mismatches} mismatches, {rate:.2f} cycles per beat, "
          f"credit low in {credit_low} cycles")
    sys.exit(0 if mismatches == 0 else 1)


if __name__ == "__main__":
    main()
