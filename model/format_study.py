"""Cancellation of the lane's fixed-point arithmetic against a floating-point RLS.

Run as: python3 model/format_study.py [--seed N] [--symbols N] [--prbs N]
"""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lane_arith  # noqa: E402

SC_PER_PRB = 12
FULL_SCALE = 32767
BASIS_RMS = 2048.0
PIM_RMS = 1400.0
NOISE_RMS = 12.0
LAMBDA_INV = 0x10296

# downlink of a 20 MHz carrier, so that every symbol has the same term statistics
FFT_SIZE = 2048
DOWNLINK_BINS = 1200


def downlink_levels(symbols):
    """Downlink amplitude in dB for each symbol: nominal, a 6 dB drop, then 3 dB back up."""
    levels = np.zeros(symbols)
    levels[symbols // 3:] = -6.0
    levels[symbols // 2:] = -3.0
    return levels


def coupling_gain(symbols):
    """Coupling of every term, with a 20 % step after the level steps."""
    gains = np.ones(symbols, dtype=complex)
    gains[symbols * 2 // 3:] = 1.2 * np.exp(0.3j)
    return gains


class Scenario:

    def __init__(self, prbs, symbols, seed):
        self.prbs = prbs
        self.symbols = symbols
        self.subcarriers = SC_PER_PRB * prbs
        self.size = FFT_SIZE
        self.rng = np.random.default_rng(seed)
        self.clipped = 0
        start = (self.size - self.subcarriers) // 2
        self.bins = np.arange(start, start + self.subcarriers)
        calibration = np.concatenate([self.raw_terms(0.0) for _ in range(16)])
        self.scale = BASIS_RMS * math.sqrt(2.0) / np.sqrt(np.mean(np.abs(calibration) ** 2, axis=0))
        coupling = self.rng.normal(size=(prbs, 4)) + 1j * self.rng.normal(size=(prbs, 4))
        coupling *= np.array([1.0, 0.45, 0.2, 0.3])
        nominal = np.concatenate([self.raw_terms(0.0) * self.scale for _ in range(16)])
        for prb in range(prbs):
            pim = nominal @ coupling[prb]
            coupling[prb] *= PIM_RMS * math.sqrt(2.0) / np.sqrt(np.mean(np.abs(pim) ** 2))
        self.coupling = coupling

    def raw_terms(self, level_db):
        """Four basis terms of one symbol in the frequency domain: IM3, IM5, IM7, IM3 delayed."""
        spectrum = np.zeros(self.size, dtype=complex)
        spectrum[:DOWNLINK_BINS] = (self.rng.normal(size=DOWNLINK_BINS)
                                    + 1j * self.rng.normal(size=DOWNLINK_BINS))
        signal = np.fft.ifft(spectrum) * math.sqrt(self.size) * 10 ** (level_db / 20)
        power = np.abs(signal) ** 2
        im3 = signal * power
        terms = [im3, im3 * power, im3 * power * power, np.roll(im3, 1)]
        return np.stack([np.fft.fft(term)[self.bins] for term in terms], axis=1)

    def symbol(self, level_db, gain):
        terms = self.raw_terms(level_db) * self.scale
        basis = np.clip(np.round(terms.real), -FULL_SCALE, FULL_SCALE) \
            + 1j * np.clip(np.round(terms.imag), -FULL_SCALE, FULL_SCALE)
        pim = np.array([terms[n] @ (self.coupling[n // SC_PER_PRB] * gain)
                        for n in range(self.subcarriers)])
        noise = self.rng.normal(scale=NOISE_RMS, size=self.subcarriers) \
            + 1j * self.rng.normal(scale=NOISE_RMS, size=self.subcarriers)
        received = pim + noise
        self.clipped += int(np.sum(np.maximum(np.abs(received.real), np.abs(received.imag)) > FULL_SCALE))
        d = np.clip(np.round(received.real), -32768, 32767) + 1j * np.clip(np.round(received.imag), -32768, 32767)
        return basis, pim, noise, d


def normalize(block):
    """Block exponent g of one PRB: the largest left shift that keeps every component in 16 bits."""
    largest = int(max(np.max(np.abs(block.real)), np.max(np.abs(block.imag)), 1))
    g = 0
    while g < 15 and (largest << (g + 1)) <= FULL_SCALE:
        g += 1
    return g


class FloatLane:
    """Double-precision RLS with the same normalization, rescaling and forgetting."""

    def __init__(self, p0):
        self.p0 = p0
        self.states = {}

    def visit(self, prb, g):
        if prb not in self.states:
            return np.eye(4) * self.p0 + 0j, np.zeros(4, dtype=complex), g
        p, w, g_state = self.states[prb]
        s = g - g_state
        return p * 2.0 ** (-2 * s), w * 2.0 ** (-s), g

    def update(self, p, w, x, d):
        e = d - np.vdot(w, x)
        pi = p @ x
        k = pi / (1.0 + np.real(np.vdot(x, pi)))
        p = p - np.outer(k, pi.conj())
        w = w + k * np.conj(e)
        return e, p, w

    def close(self, prb, p, w, g, lambda_inv):
        self.states[prb] = (p * lambda_inv, w, g)


def run(args):
    scenario = Scenario(args.prbs, args.symbols, args.seed)
    levels = downlink_levels(args.symbols)
    gains = coupling_gain(args.symbols)
    lambda_inv = LAMBDA_INV / 65536.0
    p0 = lane_arith.INIT_P0_RESET / 16.0

    stored = {prb: lane_arith.init_state(lane_arith.INIT_P0_RESET) for prb in range(args.prbs)}
    reference = FloatLane(p0)
    residual_fixed = np.zeros((args.symbols, scenario.subcarriers))
    residual_float = np.zeros((args.symbols, scenario.subcarriers))
    pim_power = np.zeros((args.symbols, scenario.subcarriers))
    lowest_exponent = 63
    highest_exponent = 0

    for n in range(args.symbols):
        basis, pim, noise, d = scenario.symbol(levels[n], gains[n])
        for prb in range(args.prbs):
            columns = range(prb * SC_PER_PRB, (prb + 1) * SC_PER_PRB)
            g = normalize(basis[list(columns)])
            working = lane_arith.load(stored[prb], g)
            p, w, g_float = reference.visit(prb, g)
            for column in columns:
                x = basis[column] * (1 << g)
                terms = [(int(v.real), int(v.imag)) for v in x]
                sample = (int(d[column].real), int(d[column].imag))
                error, working = lane_arith.update(working, terms, sample, True)
                e, p, w = reference.update(p, w, x / 32768.0, d[column])
                residual_fixed[n, column] = abs(complex(*error) - noise[column]) ** 2
                residual_float[n, column] = abs(e - noise[column]) ** 2
                pim_power[n, column] = abs(pim[column]) ** 2
                lowest_exponent = min(lowest_exponent, working.p_exp)
                highest_exponent = max(highest_exponent, working.p_exp)
            stored[prb] = lane_arith.writeback(working, g, LAMBDA_INV)
            reference.close(prb, p, w, g_float, lambda_inv)

    # figures over the settled end of each phase
    phases = [
        ("nominal downlink", args.symbols // 4, args.symbols // 3),
        ("downlink -6 dB", args.symbols * 5 // 12, args.symbols // 2),
        ("downlink -3 dB", args.symbols * 7 // 12, args.symbols * 2 // 3),
        ("coupling step", args.symbols * 11 // 12, args.symbols),
    ]
    print(f"seed {args.seed}, {args.prbs} PRBs, {args.symbols} symbols, noise {NOISE_RMS:.0f} LSB rms, "
          f"INIT_P0 0x{lane_arith.INIT_P0_RESET:04X}, LAMBDA_INV 0x{LAMBDA_INV:05X}")
    print(f"{'phase':18} {'PIM':>8} {'float':>8} {'fixed':>8} {'float':>7} {'fixed':>7}")
    print(f"{'':18} {'LSB rms':>8} {'LSB rms':>8} {'LSB rms':>8} {'dB':>7} {'dB':>7}")
    for name, first, last in phases:
        pim_rms = math.sqrt(np.mean(pim_power[first:last]) / 2)
        float_rms = math.sqrt(np.mean(residual_float[first:last]) / 2)
        fixed_rms = math.sqrt(np.mean(residual_fixed[first:last]) / 2)
        print(f"{name:18} {pim_rms:8.1f} {float_rms:8.2f} {fixed_rms:8.2f} "
              f"{20 * math.log10(pim_rms / float_rms):7.1f} {20 * math.log10(pim_rms / fixed_rms):7.1f}")
    print(f"uplink samples clipped: {scenario.clipped}")
    print(f"P exponent range in use: {lowest_exponent} to {highest_exponent}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--symbols", type=int, default=960)
    parser.add_argument("--prbs", type=int, default=4)
    run(parser.parse_args())


if __name__ == "__main__":
    main()
