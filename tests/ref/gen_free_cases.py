#!/usr/bin/env python3
"""Cases of the freeing of passed entries by a request, tests/cases/ref_free_*."""

import argparse

FRAME = 48


def uplink_beats(case, beats, start):
    for index, (symbol, prb) in enumerate(beats):
        case.uplink.append((start + FRAME * index, symbol % 16, prb))


def whole_symbol(case, symbol):
    return [(symbol, subcarrier // 12) for subcarrier in range(case.entries)]


def build_cases(gen):
    """The freeing cases, built with the Case class of gen_ref_cases."""
    Case = gen.Case
    start = gen.UPLINK_START
    phase = gen.BASIS_PHASE
    cases = []

    # The uplink skips from PRB 9 of symbol 1 to PRB 127, which lies past the
    # symbol's last entry and passes with the stream armed, then goes back to
    # PRB 10. That request freed the symbol up to its count, so PRB 10 must
    # pass and disarm rather than be cancelled, and symbol 2 arms again.
    case = Case("free_back", prbs=128, offset=24, seed=401)
    lead = 600

    def back_basis_time(index):
        return start + FRAME * index + phase

    for symbol in range(4):
        case.basis_symbol(symbol, back_basis_time)
    beats = whole_symbol(case, 0)
    order = list(range(10)) + [127] + list(range(10, 128))
    beats += [(1, prb) for prb in order for _ in range(12)]
    beats += whole_symbol(case, 2) + whole_symbol(case, 3)
    uplink_beats(case, beats, start + FRAME * lead)
    cases.append(case)

    # ALIGN_OFFSET +1,400 on 128 PRBs with whole symbols. PRB 0 waits for
    # entries 1,400 to 1,411, which fit only if the entries before them are
    # freed while it waits. Each symbol's basis starts 547 beats ahead of its
    # uplink and the basis idles between symbols, so the wait does not pile up.
    case = Case("free_offset_1400", prbs=128, offset=1400, seed=403)
    period = 2500
    lead = 547
    for symbol in range(4):
        base = start + FRAME * period * symbol + phase
        case.basis_symbol(symbol, lambda index, base=base, first=len(case.basis): base + FRAME * (index - first))
    for symbol in range(4):
        uplink_beats(case, whole_symbol(case, symbol), start + FRAME * (period * symbol + lead))
    cases.append(case)

    # ALIGN_OFFSET -400 on 128 PRBs, starting disarmed. No request frees an
    # entry before entry 0, and the passing uplink frees only up to the first
    # entry of its PRB, so the lead is limited to about 1,272 - 412 beats. It
    # is set four beats under the largest that the fill estimate accepts.
    case = Case("free_offset_minus400", prbs=128, offset=-400, seed=405)
    lead = 853

    def minus_basis_time(index):
        return start + FRAME * index + phase

    for symbol in range(4):
        case.basis_symbol(symbol, minus_basis_time)
    for symbol in range(4):
        uplink_beats(case, whole_symbol(case, symbol), start + FRAME * (case.entries * symbol + lead))
    cases.append(case)

    # Basis symbol 0 starts 300 beats behind the disarmed uplink, so its
    # requests name PRBs whose first entry is not yet in and may free only up
    # to the count they saw. The basis then runs at a beat every 30 cycles
    # until it is 600 beats ahead, and uplink symbol 1 arms.
    case = Case("free_count_bound", prbs=128, offset=0, seed=407)
    lead = 600

    def bound_basis_time(index):
        fast = start + FRAME * 300 + 30 * index
        steady = start + FRAME * (index - lead) + phase
        return max(fast, steady)

    for symbol in range(4):
        case.basis_symbol(symbol, bound_basis_time)
    for symbol in range(4):
        uplink_beats(case, whole_symbol(case, symbol), start + FRAME * case.entries * symbol)
    cases.append(case)

    return cases


def main():
    import gen_ref_cases

    parser = argparse.ArgumentParser(description="Write the freeing cases of the reference partition.")
    parser.add_argument("--out", help="folder for the case folders (default tests/cases)")
    arguments = parser.parse_args()
    if arguments.out:
        gen_ref_cases.CASES_DIR = arguments.out
    for case in build_cases(gen_ref_cases):
        case.write()
        print(f"ref_{case.name}: {len(case.basis)} basis beats, {len(case.uplink)} uplink beats")


if __name__ == "__main__":
    main()
