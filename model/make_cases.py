#!/usr/bin/env python3
"""Write the testbench's vector cases in tests/cases from the model."""

import argparse
import bisect
import os
import re
import sys
import time

import numpy as np

import format_study
import pimc_model as model
import scenario
from scenario import SC_PER_PRB, Scenario, pairs

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# basis beats that the testbench may take beyond the lower bound
SLACK = 12

# After a core reset the configuration reaches the reference partition only about when the first
# uplink beat is admitted, and basis beats before that are lost. The marker of the first symbol
# that arms must therefore wait until this many uplink beats have been taken.
RESTART_BEATS = 3


class Builder:
    """Collects one case's symbols and lays out the two streams and their bounds."""

    def __init__(self, name, prbs, seed, first_symbol=0):
        self.name = name
        self.prbs = prbs
        self.subcarriers = SC_PER_PRB * prbs
        self.scenario = Scenario(prbs, seed)
        self.first_symbol = first_symbol
        self.slots = []
        self.config = []
        self.offset = 0
        self.writes = {}
        self.text = []

    def write(self, address, data):
        self.config.append((address, data))
        if address == model.ALIGN and not model.RegisterFile().write(address, data):
            self.offset = model.signed(data, 12)

    def symbol(self, level_db=0.0, idle=False, step=0.0, lead=None, prbs=None, basis_beats=None,
               edit=None, armed=True, tail=None):
        """Add one slot: lead in basis beats (None for no basis), uplink PRB range in prbs, or
        only the last tail subcarriers of the symbol."""
        basis = self.scenario.basis(level_db, idle)
        if edit is not None:
            edit(basis)
        received, clean = self.scenario.uplink(basis, step)
        self.slots.append(dict(basis=scenario.quantize(basis), received=received, clean=clean,
                               lead=lead, span=self.span(prbs, tail), basis_beats=basis_beats,
                               armed=armed))

    def span(self, prbs, tail):
        if tail is not None:
            return self.subcarriers - tail, self.subcarriers
        first, last = prbs or (0, self.prbs)
        return SC_PER_PRB * first, SC_PER_PRB * last

    def number(self, slot):
        return (self.first_symbol + slot) & 0xF

    def streams(self):
        # Both streams are laid on one axis of uplink beat times: uplink subcarrier j of slot n is
        # at n x subcarriers + j, and basis entry i of slot n is due lead beats earlier.
        basis, positions, markers = [], [], {}
        starts = [(slot, slot * self.subcarriers - entry["lead"]) for slot, entry in enumerate(self.slots)
                  if entry["lead"] is not None]
        for number, (slot, start) in enumerate(starts):
            entry = self.slots[slot]
            count = entry["basis_beats"] or self.subcarriers

            # a symbol whose successor leads by more comes faster, evenly over its entries
            pace = 1.0
            if number + 1 < len(starts):
                pace = min(pace, (starts[number + 1][1] - start) / count)

            markers[slot] = len(basis)
            for index in range(count):
                subcarrier = index - self.offset
                if 0 <= subcarrier < self.subcarriers:
                    word = model.complex_word(pairs(entry["basis"][subcarrier]))
                else:
                    word = 0
                basis.append(model.BasisBeat(int(index == 0), self.number(slot), word))
                positions.append(start + int(index * pace))

        # no basis beat is due after a later one
        for index in range(len(positions) - 2, -1, -1):
            positions[index] = min(positions[index], positions[index + 1])

        # and a symbol that must not arm comes just after its uplink symbol starts
        for slot, entry in enumerate(self.slots):
            if not entry["armed"] and slot in markers:
                start = slot * self.subcarriers + 1
                for index in range(markers[slot], len(positions)):
                    positions[index] = max(positions[index], start)

        # a symbol that must not arm keeps its marker out until its own start
        caps = [(slot * self.subcarriers, markers[slot]) for slot, entry in enumerate(self.slots)
                if not entry["armed"] and slot in markers]

        armed = [slot for slot, entry in enumerate(self.slots) if slot and entry["armed"] and slot in markers]
        first_marker = markers[armed[0]] if armed else len(basis)

        uplink, clean, slots = [], [], []
        low = high = 0
        for slot, entry in enumerate(self.slots):
            first, last = entry["span"]
            for j in range(first, last):
                position = slot * self.subcarriers + j
                low = max(low, bisect.bisect_right(positions, position))
                cap = min([marker for start, marker in caps if start >= position] + [len(basis)])
                if len(uplink) < RESTART_BEATS:
                    cap = min(cap, first_marker)
                bound = low + SLACK
                if entry["armed"] and slot in markers:
                    prb = j // SC_PER_PRB
                    top = min(SC_PER_PRB * prb + SC_PER_PRB + self.offset, self.subcarriers)
                    bound = max(bound, markers[slot] + top + 1)
                high = max(high, min(bound, cap))
                if low > high:
                    raise model.CaseError(f"{self.name}: uplink beat {len(uplink)} needs basis beat "
                                          f"{low - 1}, which its bound holds back")
                if high >= len(basis):
                    high = model.NO_BOUND
                samples = pairs(entry["received"][j])
                uplink.append(model.UplinkBeat(self.number(slot), j // SC_PER_PRB,
                                               model.complex_word(samples), low, high))
                clean.append(entry["clean"][j])
                slots.append(slot)
        return model.Case(self.config, basis, uplink, dict(self.writes)), np.array(clean), slots


def float_outputs(case, result, antennas):
    """Outputs of a double-precision RLS with the same regressors, gating and state rules."""
    registers = model.RegisterFile()
    for address, data in case.config:
        registers.write(address, data)
    lambda_inv = registers.lambda_inv / 65536.0
    lanes = {a: format_study.FloatLane(registers.p0 / 16.0) for a in antennas}
    visits = dict.fromkeys(antennas)
    run = None
    outputs = []
    for index, beat in enumerate(case.uplink):
        for address, data in case.writes.get(index, []):
            if address == model.INIT and data & 1:
                for a in antennas:
                    if data >> (8 + a) & 1:
                        lanes[a].states = {}
                        visits[a] = None
        # the first beat of a run of one (symbol, PRB) ends every visit
        if run is None or run[0] != (beat.symbol, beat.prb) or run[1] == SC_PER_PRB:
            for a in antennas:
                if visits[a] is not None and visits[a][4]:
                    lanes[a].close(*visits[a][1:4], visits[a][5], lambda_inv)
                visits[a] = None
            run = [(beat.symbol, beat.prb), 0]
        run[1] += 1
        decision, shift, adapt, terms = result.trace[index]
        row = []
        for a in antennas:
            d = complex(*model.complex_field(beat.data, a))
            if decision != "ok":
                row.append(d)
                continue
            visit = visits[a]
            if visit is None or visit[0] != (beat.symbol, beat.prb):
                if visit is not None and visit[4]:
                    lanes[a].close(visit[1], visit[2], visit[3], visit[5], lambda_inv)
                p, w, g = lanes[a].visit(beat.prb, shift)
                visit = [(beat.symbol, beat.prb), beat.prb, p, w, False, g]
            x = np.array([complex(i, q) for i, q in terms]) / 32768.0
            e, p, w = lanes[a].update(visit[2], visit[3], x, d)
            if adapt and registers.adapt_en >> a & 1:
                visit[2], visit[3], visit[4] = p, w, True
            visits[a] = visit
            row.append(e)
        outputs.append(row)
    return np.array(outputs)


def cancellation(case, result, clean, slots, antennas):
    """Residual of the output against the PIM-free uplink, per slot, over its cancelled beats,
    for the model and for a floating-point RLS."""
    reference = float_outputs(case, result, antennas)
    rows = []
    for slot in sorted(set(slots)):
        index = [k for k, s in enumerate(slots) if s == slot]
        cancelled = sum(1 for k in index if result.trace[k][0] == "ok")
        adapted = sum(1 for k in index if result.trace[k][2])
        beats = len(index)
        if cancelled:
            index = [k for k in index if result.trace[k][0] == "ok"]
        received = np.array([[complex(*model.complex_field(case.uplink[k].data, a)) for a in antennas]
                             for k in index])
        output = np.array([[complex(*model.complex_field(result.outputs[k][2], a)) for a in antennas]
                           for k in index])
        noise = clean[index][:, antennas]
        pim = np.sum(np.abs(received - noise) ** 2)
        residual = np.sum(np.abs(output - noise) ** 2)
        ideal = np.sum(np.abs(reference[index] - noise) ** 2)
        suppression = 10 * np.log10(pim / residual) if pim and residual else float("nan")
        parts = 2 * noise.size
        rows.append((slot, cancelled, adapted, beats, np.sqrt(pim / parts), np.sqrt(residual / parts),
                     np.sqrt(ideal / parts), suppression))
    return rows


# hex files
def hex_lines(words, bits):
    digits = (bits + 3) // 4
    return "".join(f"{word:0{digits}x}\n" for word in words)


def write_case(builder, case, result, description, out):
    folder = os.path.join(out, builder.name)
    os.makedirs(folder, exist_ok=True)
    config = [(address << 32) | data for address, data in case.config]
    basis = [(beat.first << 132) | (beat.symbol << 128) | beat.data for beat in case.basis]
    uplink = [(beat.basis_min << 284) | (beat.basis_max << 268) | (beat.symbol << 263)
              | (beat.prb << 256) | beat.data for beat in case.uplink]
    outputs = [(symbol << 263) | (prb << 256) | data for symbol, prb, data in result.outputs]
    meters = []
    for sequence, pre, post in result.snapshots:
        word = sequence
        for value in reversed(post):
            word = (word << 47) | value
        for value in reversed(pre):
            word = (word << 47) | value
        meters.append(word)
    counts = [len(config), len(basis), len(uplink), len(outputs), len(meters)]
    files = {"counts.hex": hex_lines(counts, 32), "config.hex": hex_lines(config, 44),
             "basis.hex": hex_lines(basis, 136), "ul_in.hex": hex_lines(uplink, 300),
             "ul_out.hex": hex_lines(outputs, 268), "meters.hex": hex_lines(meters, 768)}
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write(f"{builder.name}: generated by model/make_cases.py (make cases), do not edit.\n")
        handle.write(description.strip() + "\n")
        handle.write(f"{counts[0]} writes, {counts[1]} basis beats, {counts[2]} uplink beats, "
                     f"{counts[4]} meter snapshots.\n")
        for line in builder.text:
            handle.write(line + "\n")


# cases
def adapt_antennas(config):
    ctrl = 0xFF00
    for address, data in config:
        if address == model.CTRL:
            ctrl = data
    return [a for a in range(model.ANTENNAS) if ctrl >> (8 + a) & 1]


def tb_workload():
    builder = Builder("tb_workload", 106, seed=11)
    builder.write(model.CTRL, 0xFF01)
    builder.symbol(lead=None, tail=SC_PER_PRB)
    builder.symbol(lead=2 * RESTART_BEATS)
    builder.symbol(lead=636)
    return builder, "Sustained 20 MHz carrier (106 PRBs): the last PRB of a pass-through symbol and " \
                    "two armed symbols. The basis lead grows from 6 beats to half a symbol (636 beats) " \
                    "over the first half of the first armed symbol. Also the activity for power."


def tb_align(name, offset, seed):
    builder = Builder(name, 6, seed=seed, first_symbol=3)
    builder.write(model.CTRL, 0xFF01)
    builder.write(model.CARRIER, 6)
    builder.write(model.ALIGN, offset & 0xFFF)
    builder.write(model.METER, 108)
    full = builder.subcarriers
    builder.symbol(lead=None)
    builder.symbol(lead=0, armed=False)
    for lead in (0, full // 2, full, 0):
        builder.symbol(lead=lead)
    return builder, f"ALIGN_OFFSET {offset:+d} on a 6-PRB carrier. The first basis symbol comes just " \
                    "after its uplink symbol has started, so that symbol passes through too. Then the " \
                    "stream arms, and the basis leads by no beats, half a symbol, one symbol and no " \
                    "beats again."


def tb_gate():
    builder = Builder("tb_gate", 4, seed=23)
    builder.write(model.CTRL, 0xFF01)
    builder.write(model.CARRIER, 4)
    builder.write(model.METER, 100)
    single = 5000

    rows = slice(2 * SC_PER_PRB, 3 * SC_PER_PRB)

    # PRB 2 is stored with shift 3 in symbol 7, and its own shift in symbol 8 is 2
    def small_peak(basis):
        peak = max(np.max(np.abs(basis[rows].real)), np.max(np.abs(basis[rows].imag)))
        basis[rows] *= 4000.0 / peak

    def one_component(basis):
        basis[rows] *= 0.01
        basis[2 * SC_PER_PRB + 5, 0] = single + 0j

    plan = [dict(), dict(), dict(), dict(level_db=-10.0), dict(), dict(idle=True), dict(),
            dict(edit=small_peak), dict(edit=one_component), dict()]
    for entry in plan:
        builder.symbol(lead=24, **entry)

    # threshold halfway (in dB) between the weakest nominal PRB and the strongest one to gate
    powers = []
    for slot, entry in enumerate(builder.slots):
        for prb in range(builder.prbs):
            block = entry["basis"][SC_PER_PRB * prb:SC_PER_PRB * (prb + 1)]
            power = int(np.sum(block.real.astype(np.int64) ** 2 + block.imag.astype(np.int64) ** 2))
            gated = slot in (3, 5) or (slot == 8 and prb == 2)
            powers.append((gated, slot > 0, power // 32))
    low = max(p for gated, used, p in powers if gated and used)
    high = min(p for gated, used, p in powers if not gated and used)
    if low >= high:
        raise model.CaseError("tb_gate: no threshold separates the gated PRBs")
    threshold = int(np.sqrt(float(low) * float(high)))
    builder.write(model.GATE, threshold)
    builder.expect = {(slot, prb): not gated for slot in range(1, len(plan)) for prb in range(4)
                      for gated in [slot in (3, 5) or (slot == 8 and prb == 2)]}
    builder.expect_shift = {(7, 2): 3, (8, 2): 2}
    builder.text.append(f"GATE_THRESHOLD {threshold}: power/32 of the gated PRBs is at most {low}, "
                        f"of the others at least {high}.")
    return builder, "4-PRB carrier. The downlink is weak (-10 dB) for symbol 3 and idle for symbol 5, " \
                    "so every PRB is gated there and adapts again after. In symbol 8 PRB 2 has a " \
                    f"single component of {single} among small ones. It is gated and normalized with its own " \
                    "shift of 2, where the stored shift of 3 would overflow."


def tb_freeze():
    builder = Builder("tb_freeze", 4, seed=31, first_symbol=12)
    builder.write(model.CARRIER, 0)
    builder.write(model.CARRIER, 4)
    builder.write(model.LAMBDA, 0x20000)
    builder.write(model.LAMBDA, 0x10400)
    builder.write(model.METER, 0)
    builder.write(model.METER, 96)
    builder.write(model.ID, 0)
    builder.write(model.CTRL, 0xDF01)
    for slot in range(6):
        builder.symbol(lead=30)
    return builder, "4-PRB carrier with ADAPT_EN off for antenna 5, so antenna 4 in the same lane " \
                    "adapts alone. The configuration holds illegal writes (PRBS 0, LAMBDA_INV 2.0, " \
                    "METER_WINDOW 0, a write to ID) that must change nothing, and LAMBDA_INV 1.0156. " \
                    "Symbol numbers wrap from 15 to 0."


def tb_wrap():
    builder = Builder("tb_wrap", 106, seed=41, first_symbol=15)
    builder.write(model.CTRL, 0xFF01)
    builder.write(model.METER, 440)
    builder.symbol(lead=None, prbs=(104, 106))
    builder.symbol(lead=12)
    builder.symbol(lead=12, prbs=(0, 2), basis_beats=48)
    return builder, "106-PRB carrier: the tail of a pass-through symbol, one armed symbol that wraps " \
                    "from PRB 105 to PRB 0 of the next, and two PRBs of that next symbol. Symbol " \
                    "numbers wrap from 15 to 0."


def tb_wrap_single():
    builder = Builder("tb_wrap_single", 1, seed=43)
    builder.write(model.CTRL, 0xFF01)
    builder.write(model.CARRIER, 1)
    builder.write(model.METER, 60)
    for slot in range(12):
        builder.symbol(lead=6, level_db=-10.0 if slot == 7 else 0.0)
    return builder, "One-PRB carrier, where every symbol revisits the PRB just left, over 12 " \
                    "symbols. Symbol 7 has a weak downlink, which is not gated at the default " \
                    "threshold of 0."


def tb_levels():
    builder = Builder("tb_levels", 4, seed=53)
    builder.write(model.CTRL, 0xFF01)
    builder.write(model.CARRIER, 4)
    builder.write(model.METER, 96)
    plan = [(0.0, 0.0)] * 5 + [(-3.0, 0.0)] * 2 + [(-6.0, 0.0)] * 2 + [(0.0, 0.0)] * 2 \
        + [(0.0, 1.0)] * 4
    for level, step in plan:
        builder.symbol(lead=24, level_db=level, step=step)
    builder.text.append("downlink level (dB) and coupling step per symbol: "
                        + ", ".join(f"{level:+.0f}/{step:.0f}" for level, step in plan))
    return builder, "4-PRB carrier over 15 symbols: the downlink steps down by 3 and 6 dB and back, " \
                    "then the coupling of every antenna steps by 20%."


def bench_constant(name):
    """A constant of the testbench's package, so that the case and the bench agree on it."""
    path = os.path.join(ROOT, "tb", "pimc_tb_pkg.sv")
    with open(path) as handle:
        match = re.search(rf"localparam\s+[^=;]*\b{name}\s*=\s*([^;]+);", handle.read())
    if match is None:
        sys.exit(f"{path} gives no {name}")
    text = match.group(1).strip()
    sized = re.fullmatch(r"\d*'([hdb])([0-9a-fA-F_]+)", text)
    if sized:
        return int(sized.group(2).replace("_", ""), {"h": 16, "d": 10, "b": 2}[sized.group(1)])
    return int(text, 0)


def tb_init(name, mask, after, seed):
    builder = Builder(name, 3, seed=seed)
    builder.write(model.CTRL, 0xFF01)
    builder.write(model.CARRIER, 3)
    builder.write(model.METER, 72)

    # the tail of a pass-through symbol and two adapting symbols come before the INIT
    tail = after - 2 * builder.subcarriers
    if not RESTART_BEATS < tail <= builder.subcarriers:
        raise model.CaseError(f"{name}: an INIT after {after} beats does not fall between symbols 2 and 3")

    builder.symbol(lead=None, tail=tail)
    for slot in range(5):
        builder.symbol(lead=20)
    builder.writes[after] = [(model.INIT, (mask << 8) | 1)]
    masked = [a for a in range(model.ANTENNAS) if mask >> a & 1]
    others = [a for a in range(model.ANTENNAS) if not mask >> a & 1]
    builder.groups = [group for group in (masked, others) if group]
    return builder, f"3-PRB carrier with an INIT of mask 0x{mask:02X} between symbols 2 and 3, " \
                    f"before uplink beat {after}. The masked antennas converge again from the " \
                    "initial state while the others go on."


CASES = {
    "tb_workload": tb_workload,
    "tb_align_plus5": lambda: tb_align("tb_align_plus5", 5, 61),
    "tb_align_minus3": lambda: tb_align("tb_align_minus3", -3, 62),
    "tb_align_minus5": lambda: tb_align("tb_align_minus5", -5, 63),
    "tb_gate": tb_gate,
    "tb_freeze": tb_freeze,
    "tb_wrap": tb_wrap,
    "tb_wrap_single": tb_wrap_single,
    "tb_levels": tb_levels,
    "tb_init_all": lambda: tb_init("tb_init_all", 0xFF, bench_constant("INIT_ALL_AFTER"), 71),
    "tb_init_one": lambda: tb_init("tb_init_one", bench_constant("INIT_ONE_MASK"),
                                   bench_constant("INIT_ONE_AFTER"), 72),
}


def generate(name, check, out):
    started = time.time()
    builder, description = CASES[name]()
    case, clean, slots = builder.streams()
    result = model.PimcModel().run(case, check=check)

    # a core reset in mid-case restarts both streams, and must give the same outputs again
    if check:
        again = model.PimcModel()
        for address, data in case.config:
            again.apb_write(address, data)
        again.core_reset()
        replay = again.traffic(case, check=False)
        if replay.outputs != result.outputs or replay.snapshots != result.snapshots:
            raise model.CaseError(f"{name}: outputs after a core reset differ from the first run")

    # the adaptation that the case was built for
    for (slot, prb), adapt in getattr(builder, "expect", {}).items():
        flags = {result.trace[k][2] for k, s in enumerate(slots) if s == slot
                 and case.uplink[k].prb == prb and result.trace[k][0] == "ok"}
        if flags != {adapt}:
            raise model.CaseError(f"{name}: symbol {slot} PRB {prb} adapts {flags}, not {adapt}")

    for (slot, prb), shift in getattr(builder, "expect_shift", {}).items():
        shifts = {result.trace[k][1] for k, s in enumerate(slots) if s == slot
                  and case.uplink[k].prb == prb}
        if shifts != {shift}:
            raise model.CaseError(f"{name}: symbol {slot} PRB {prb} has shift {shifts}, not {shift}")

    # writes in mid-case sit between symbols
    for index in case.writes:
        if index and (case.uplink[index].prb != 0 or slots[index] == slots[index - 1]):
            raise model.CaseError(f"{name}: the write before uplink beat {index} is inside a symbol")

    antennas = adapt_antennas(case.config)
    for group in getattr(builder, "groups", [antennas]):
        rows = cancellation(case, result, clean, slots, group)
        builder.text.append(f"residual against the PIM-free uplink, antennas {group}, "
                            f"noise {scenario.NOISE_RMS:.0f} LSB rms")
        builder.text.append("symbol  cancelled  adapted  beats  PIM LSB rms  residual LSB rms  "
                            "float LSB rms  suppression dB")
        for slot, cancelled, adapted, beats, pim, residual, ideal, suppression in rows:
            builder.text.append(f"{builder.number(slot):6d}  {cancelled:9d}  {adapted:7d}  {beats:5d}  "
                                f"{pim:11.1f}  {residual:16.1f}  {ideal:13.1f}  {suppression:14.1f}")
    write_case(builder, case, result, description, out)
    print(f"{name}: {len(case.uplink)} uplink beats, {len(case.basis)} basis beats, "
          f"{len(result.snapshots)} snapshots, {time.time() - started:.1f} s")
    for line in builder.text:
        print("  " + line)


def rejects_loose_bounds():
    """A late basis symbol whose bound lets its marker in before its uplink start must be refused."""
    builder, _ = tb_align("tb_align_loose", 5, 61)
    case, _, _ = builder.streams()
    start = builder.subcarriers
    case.uplink[start].basis_max = case.uplink[start].basis_min + 1
    try:
        model.PimcModel().run(case)
    except model.CaseError as error:
        print(f"loose bounds refused: {error}")
        return
    sys.exit("a case with loose bounds was accepted")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder that receives one folder per case")
    parser.add_argument("--no-check", action="store_true",
                        help="skip the timing-independence and core-reset checks")
    parser.add_argument("--self-test", action="store_true",
                        help="also check that the model refuses a case that depends on timing")
    args = parser.parse_args()
    if args.self_test:
        rejects_loose_bounds()
    for name in args.cases or CASES:
        if name not in CASES:
            sys.exit(f"unknown case {name}")
        generate(name, not args.no_check, args.out)


if __name__ == "__main__":
    main()
