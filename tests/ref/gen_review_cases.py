#!/usr/bin/env python3
"""Record-addressing cases of the reference partition, tests/cases/ref_review_*."""

import argparse
import random

FRAME = 48
SCALES = [1, 3, 40, 700, 5000, 30000]


def block_scales(case, symbol):
    """A scale per PRB block drawn for each symbol, so that two windows that share an address rarely agree."""
    rng = random.Random(case.rng.random())
    table = [rng.choice(SCALES) for _ in range(case.prbs + 1)]
    return lambda block: table[block]


def aligned(case, lengths, lead, start, phase=-20):
    """Basis symbols in step with the uplink: entry e of symbol s comes `lead` beats before uplink beat e of symbol s.

    A length of 0 skips the symbol and None sends it whole. The uplink sends
    every symbol whole, starting at cycle `start`.
    """
    entries = case.entries
    for symbol, length in enumerate(lengths):
        if length == 0:
            continue
        first = len(case.basis)

        def time_of(index, symbol=symbol, first=first):
            return start + FRAME * (symbol * entries + index - first - lead) + phase

        case.basis_symbol(symbol, time_of, block_scales=block_scales(case, symbol),
                          length=entries if length is None else length)
    for symbol in range(len(lengths)):
        case.uplink_symbol(symbol, lambda index: start + FRAME * index)


def window_starts(case, lengths, offset):
    """(basis index, record address) of each window that starts, from a running address of 0."""
    starts = []
    address = 0
    index = 0
    for symbol, length in enumerate(lengths):
        if length == 0:
            continue
        count = case.entries if length is None else length
        for entry in range(count):
            prb, position = divmod(entry - offset, 12)
            if 0 <= prb < case.prbs and (position == 0 or entry == 0):
                starts.append((index, address))
                address = (address + 1) % 128
            index += 1
    return starts


def build_cases(gen):
    """The review cases, built with the Case class of gen_ref_cases."""
    Case = gen.Case
    start = gen.UPLINK_START
    cases = []

    # short and whole symbols, a lead of exactly one symbol
    case = Case("review_lengths_128", prbs=128, offset=0, seed=301)
    aligned(case, [None, 1, 2, None, 11, 12, 13, None, 25, 300, None], 1536, start + FRAME * 1536)
    cases.append(case)

    case = Case("review_lengths_106", prbs=106, offset=-11, seed=303)
    aligned(case, [None, 2, 14, None, 1, 26, None, 120, None, None], 1260, start + FRAME * 1260)
    cases.append(case)

    # Four symbols of 314 entries with entry 0 at subcarrier 11 each touch 28
    # windows, so the ring holds 112 windows once the slots fill.
    case = Case("review_dense", prbs=128, offset=-11, seed=305, predicted=False)
    for symbol, length in enumerate([314] * 7 + [None]):
        case.basis_symbol(symbol, lambda index: start, block_scales=block_scales(case, symbol), length=length)
        case.uplink_symbol(symbol, lambda index: start + FRAME * (index + 20))
    cases.append(case)

    # leads just under, at and just over one symbol
    for lead in (0, 1271, 1272, 1273):
        case = Case(f"review_lead_{lead}", prbs=106, offset=0, seed=310 + lead % 100)
        aligned(case, [None, 36, None, 5, None, None], lead, start + FRAME * lead)
        cases.append(case)

    # ALIGN_OFFSET at its limits and at the ends of the carrier
    for name, prbs, offset, lengths in (("review_offset_min", 128, -2048, [None, 3, None]),
                                        ("review_offset_max", 128, 2047, [None, 3, None]),
                                        ("review_offset_last_prb", 128, -1535, [None, 1, None, None]),
                                        ("review_offset_last_entry", 128, 1535, [None, 100, None]),
                                        ("review_offset_beyond", 106, -1272, [None, None, None]),
                                        ("review_offset_edge", 106, -1271, [None, 1, None, None])):
        case = Case(name, prbs=prbs, offset=offset, seed=320 + prbs)
        aligned(case, lengths, 600, start + FRAME * 600)
        cases.append(case)

    # An armed uplink on a carrier over 106 PRBs waits for good once PRB 0
    # needs more entries than the ring holds. The short symbol 1 lets the
    # stream arm at symbol 2.
    for offset in (1261, 1262):
        case = Case(f"review_offset_{offset}", prbs=128, offset=offset, seed=325)
        aligned(case, [None, 100, None], 600, start + FRAME * 600)
        cases.append(case)

    # A stream that starts disarmed on a carrier over 106 PRBs, whole symbols
    # and the basis 20 cycles ahead. Credit must not hold the basis back, or
    # no symbol start finds its basis symbol and the stream never arms.
    for prbs in (107, 128):
        case = Case(f"review_arm_{prbs}", prbs=prbs, offset=0, seed=327)
        aligned(case, [None] * 4, 0, start)
        cases.append(case)

    # symbols without a window between symbols with many
    case = Case("review_no_window", prbs=106, offset=30, seed=331)
    aligned(case, [None, 20, None, 30, 31, None, 1, None, None], 900, start + FRAME * 900)
    cases.append(case)

    # long runs in which the record address wraps many times
    rng = random.Random(341)
    for name, prbs, offset, symbols, lead in (("review_long_106", 106, -30, 26, 1200),
                                              ("review_long_53", 53, 7, 48, 600)):
        lengths = [None if symbol % 4 != 2 else rng.randint(1, 12 * prbs - 1) for symbol in range(symbols)]
        lengths[-1] = None
        case = Case(name, prbs=prbs, offset=offset, seed=341 + prbs)
        aligned(case, lengths, lead, start + FRAME * lead)
        cases.append(case)

    # Core resets and re-arms just after a window starts, at the start that
    # takes address 127 and at the one that wraps to 0. Basis beats come four
    # cycles before a frame, so the re-arm at that frame follows the chosen
    # beat by five cycles.
    lengths = [None, None, 24, None, 30, None, None]
    for kind, where in (("reset", "short"), ("reset", "last"), ("reset", "wrap"),
                        ("rearm", "short"), ("rearm", "last"), ("rearm", "wrap")):
        case = Case(f"review_{kind}_{where}", prbs=106, offset=-30, seed=351)
        lead = 1000
        begin = start + FRAME * lead
        aligned(case, lengths, lead, begin, phase=gen.FRAME_PHASE - 4)
        starts = window_starts(case, lengths, case.offset)
        if where == "short":
            # entry 6 of short symbol 2 opens the window of PRB 3
            index = 2 * case.entries + 6
        else:
            address = 127 if where == "last" else 0
            index = [index for index, value in starts if value == address][1 if where == "last" else 2]
        cycle = case.basis[index][0]
        if kind == "reset":
            case.events.append((cycle + 1, gen.RESET, 6))
        else:
            case.events.append((cycle, gen.REARM, 0))
        cases.append(case)

    return cases


def main():
    import gen_ref_cases

    parser = argparse.ArgumentParser(description="Write the record-addressing cases of the reference partition.")
    parser.add_argument("--out", help="folder for the case folders (default tests/cases)")
    arguments = parser.parse_args()
    if arguments.out:
        gen_ref_cases.CASES_DIR = arguments.out
    for case in build_cases(gen_ref_cases):
        case.write()
        print(f"ref_{case.name}: {len(case.basis)} basis beats, {len(case.uplink)} uplink beats")


if __name__ == "__main__":
    main()
