#!/usr/bin/env python3
"""Cases of the uplink jumping over basis symbols, tests/cases/ref_jump_*."""

import argparse

FRAME = 48


def jump_wrap(gen):
    """An uplink that asks for a skipped basis symbol past the ring's wrap, then reads a symbol in a reused slot.

    On 53 PRBs basis symbol 0 has 12 entries, symbols 1 and 2 are whole, the
    basis skips symbol 3, and symbols 4 and 5 have 24 entries and one. They
    take slots 0, 1, 2, 3 and 0. The write pointer wraps inside symbol 2, so
    entry 0 of symbol 4 has wrap bit 1 and that of symbol 2 has wrap bit 0.
    The uplink sends one beat of symbol 0, the whole of symbol 1, two PRBs
    of symbol 3 and three of symbol 6.

    The first request of symbol 3 does not find its basis symbol, so it
    frees symbols 1 and 2 and keeps 4 and 5, and the free pointer jumps to
    entry 0 of symbol 4 in slot 3 with wrap bit 1. A wrong bit makes the
    ring look 1,280 entries fuller, so credit falls and holds back the basis
    of symbol 6, which is due while symbol 3 passes through.

    The same freeing forgets the last entry read, which was in slot 1.
    Symbol 6 lands in slot 1 with no entry read in between, so the stream
    must arm on it and cancel it from entry 0. Keeping the last read past
    the free would pass and disarm symbol 6, because its entries lie below
    the last one read in symbol 1.
    """
    case = gen.Case("jump_wrap", prbs=53, offset=0, seed=501)
    lead = 680
    uplink_start = gen.UPLINK_START + 40 * FRAME
    burst_start = 100

    # basis symbols 0 to 5 fast at first, then in step with the uplink
    def basis_time(index):
        steady = uplink_start + FRAME * (index - 12 + 1 - lead) + gen.BASIS_PHASE
        return max(burst_start + 3 * index, steady)

    for symbol, length in ((0, 12), (1, None), (2, None), (4, 24), (5, 1)):
        case.basis_symbol(symbol, basis_time, length=length)

    beats = [(0, 0)]
    beats += [(1, subcarrier // 12) for subcarrier in range(case.entries)]
    jump = len(beats)
    beats += [(3, subcarrier // 12) for subcarrier in range(24)]
    beats += [(6, subcarrier // 12) for subcarrier in range(36)]
    for index, (symbol, prb) in enumerate(beats):
        case.uplink.append((uplink_start + FRAME * index, symbol, prb))

    # symbol 6 from just after the jump, a beat every 12 cycles
    jump_frame = uplink_start + FRAME * jump + gen.FRAME_PHASE
    first = len(case.basis)
    case.basis_symbol(6, lambda index: jump_frame + 40 + 12 * (index - first), length=48)
    return case


def build_cases(gen):
    """The jump cases, built with the Case class of gen_ref_cases."""
    return [jump_wrap(gen)]


def main():
    import gen_ref_cases

    parser = argparse.ArgumentParser(description="Write the jump cases of the reference partition.")
    parser.add_argument("--out", help="folder for the case folders (default tests/cases)")
    arguments = parser.parse_args()
    if arguments.out:
        gen_ref_cases.CASES_DIR = arguments.out
    for case in build_cases(gen_ref_cases):
        case.write()
        print(f"ref_{case.name}: {len(case.basis)} basis beats, {len(case.uplink)} uplink beats")


if __name__ == "__main__":
    main()
