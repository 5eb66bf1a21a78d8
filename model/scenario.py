"""PIM-like basis and uplink for the model's cases."""

import numpy as np

ANTENNAS = 8
TERMS = 4
SC_PER_PRB = 12
FULL_SCALE = 32767

# nominal levels in LSB, per real component
BASIS_RMS = 2048.0
PIM_RMS = 1400.0
NOISE_RMS = 12.0

# relative strength of the four terms in the coupling (IM3, IM5, IM7, IM3 one sample late)
TERM_WEIGHTS = np.array([1.0, 0.45, 0.2, 0.3])


def fft_size(subcarriers):
    size = 64
    while size < 1.5 * subcarriers:
        size *= 2
    return size


class Scenario:
    """One carrier's downlink, basis generator and coupling, from one seed."""

    def __init__(self, prbs, seed):
        self.prbs = prbs
        self.subcarriers = SC_PER_PRB * prbs
        self.size = fft_size(self.subcarriers)
        self.rng = np.random.default_rng(seed)
        start = (self.size - self.subcarriers) // 2
        self.bins = np.arange(start, start + self.subcarriers)

        # term scales, so that every term has BASIS_RMS at the nominal downlink level
        calibration = np.random.default_rng(seed ^ 0x5A5A)
        terms = np.concatenate([self.terms(self.downlink(calibration, 0.0)) for _ in range(8)])
        self.term_scale = BASIS_RMS * np.sqrt(2.0) / np.sqrt(np.mean(np.abs(terms) ** 2, axis=0))

        # per-antenna coupling with a small delay, so weights change slowly across the carrier
        phase = self.rng.uniform(0, 2 * np.pi, (ANTENNAS, TERMS))
        gain = self.rng.uniform(0.5, 1.0, (ANTENNAS, 1)) * TERM_WEIGHTS
        self.coupling = gain * np.exp(1j * phase)
        self.delay = self.rng.uniform(0.0, 0.25, ANTENNAS)
        step_phase = self.rng.uniform(0, 2 * np.pi, (ANTENNAS, 1))
        self.step = 0.2 * np.exp(1j * step_phase)

        pim = np.concatenate([self.pim(self.terms(self.downlink(calibration, 0.0)) * self.term_scale, 0.0)
                              for _ in range(4)])
        self.pim_scale = PIM_RMS * np.sqrt(2.0) / np.sqrt(np.mean(np.abs(pim) ** 2))

    def downlink(self, rng, level_db):
        spectrum = np.zeros(self.size, complex)
        noise = rng.standard_normal(self.subcarriers) + 1j * rng.standard_normal(self.subcarriers)
        spectrum[self.bins] = noise / np.sqrt(2.0)
        time = np.fft.ifft(spectrum) * self.size / np.sqrt(self.subcarriers)
        return time * 10 ** (level_db / 20.0)

    def terms(self, time):
        power = np.abs(time) ** 2
        late = np.roll(time, 1)
        products = [time * power, time * power ** 2, time * power ** 3, late * np.abs(late) ** 2]
        spectra = [np.fft.fft(p) / np.sqrt(self.size) for p in products]
        return np.stack([s[self.bins] for s in spectra], axis=1)

    def pim(self, basis, coupling_step):
        tilt = np.exp(-2j * np.pi * np.outer(np.arange(self.subcarriers), self.delay) / self.size)
        coupling = self.coupling * (1.0 + coupling_step * self.step)
        return np.einsum("jt,at,ja->ja", basis, coupling, tilt)

    def basis(self, level_db=0.0, idle=False):
        """Float basis of one symbol, [subcarrier, term], in LSB."""
        if idle:
            return np.zeros((self.subcarriers, TERMS), complex)
        return self.terms(self.downlink(self.rng, level_db)) * self.term_scale

    def uplink(self, basis, coupling_step=0.0):
        """Received samples and the PIM-free uplink, [subcarrier, antenna], as integers."""
        noise = NOISE_RMS * (self.rng.standard_normal((self.subcarriers, ANTENNAS))
                             + 1j * self.rng.standard_normal((self.subcarriers, ANTENNAS)))
        received = self.pim(basis, coupling_step) * self.pim_scale + noise
        return quantize(received), quantize(noise)


def quantize(values):
    real = np.clip(np.rint(values.real), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    imag = np.clip(np.rint(values.imag), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    return real + 1j * imag


def pairs(row):
    return [(int(v.real), int(v.imag)) for v in row]


def main():
    scenario = Scenario(106, 11)
    basis = np.concatenate([scenario.basis() for _ in range(4)])
    correlation = basis.conj().T @ basis / len(basis)
    scale = np.sqrt(np.real(np.diag(correlation)))
    correlation /= np.outer(scale, scale)
    eigenvalues = np.linalg.eigvalsh(correlation)
    print("term rms per component:", np.round(scale / np.sqrt(2.0), 1))
    print("term correlation magnitudes:")
    print(np.round(np.abs(correlation), 3))
    print(f"eigenvalue spread {eigenvalues[-1] / eigenvalues[0]:.0f}")


if __name__ == "__main__":
    main()
