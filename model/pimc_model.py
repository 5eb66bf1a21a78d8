"""Beat-level model of pimc_top, bit-exact at its ports."""

import copy
from dataclasses import dataclass, field

import lane_arith
import ref_model

ANTENNAS = 8
MAX_PRBS = 128
SC_PER_PRB = 12
NO_BOUND = 0xFFFF
REF_BASIS_SKID = 8

# register map
ID = 0x000
CTRL = 0x004
CARRIER = 0x008
ALIGN = 0x00C
LAMBDA = 0x010
P0 = 0x014
GATE = 0x018
METER = 0x01C
INIT = 0x020
PLL_CFG = 0x028

LAMBDA_MIN = 0x10000
LAMBDA_MAX = 0x14000


class CaseError(Exception):
    """The case does not fix the block's behaviour: it would hang or depend on timing."""


@dataclass
class UplinkBeat:
    symbol: int
    prb: int
    data: int
    basis_min: int = 0
    basis_max: int = NO_BOUND


@dataclass
class BasisBeat:
    first: int
    symbol: int
    data: int


@dataclass
class Case:
    config: list
    basis: list
    uplink: list
    writes: dict = field(default_factory=dict)


@dataclass
class Result:
    outputs: list = field(default_factory=list)
    snapshots: list = field(default_factory=list)
    trace: list = field(default_factory=list)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def complex_field(word, index):
    lane = (word >> (32 * index)) & 0xFFFFFFFF
    return signed(lane >> 16, 16), signed(lane, 16)


def complex_word(samples):
    word = 0
    for index, (i, q) in enumerate(samples):
        word |= (((i & 0xFFFF) << 16) | (q & 0xFFFF)) << (32 * index)
    return word


class RegisterFile:
    """APB side of the register map, with the write rules of the interface page."""

    def __init__(self):
        self.values = {
            CTRL: 0x0000FF00,
            CARRIER: 0x6A,
            ALIGN: 0,
            LAMBDA: 0x00010296,
            P0: lane_arith.INIT_P0_RESET,
            GATE: 0,
            METER: 0x4F8,
            INIT: 0,
            PLL_CFG: 0x15,
        }

    def legal(self, address, data):
        if address == CTRL:
            return True
        if address == CARRIER:
            return 1 <= (data & 0xFF) <= MAX_PRBS
        if address == LAMBDA:
            return LAMBDA_MIN <= (data & 0x3FFFF) <= LAMBDA_MAX
        if address == METER:
            return (data & 0xFFFF) != 0
        return address in (ALIGN, P0, GATE, INIT, PLL_CFG)

    def write(self, address, data):
        """Return True when the access ends with pslverr."""
        if address not in self.values or not self.legal(address, data):
            return True
        masks = {CTRL: 0xFF01, CARRIER: 0xFF, ALIGN: 0xFFF, LAMBDA: 0x3FFFF, P0: 0xFFFF,
                 GATE: 0xFFFFFFFF, METER: 0xFFFF, INIT: 0xFF00, PLL_CFG: 0xFFFF}
        self.values[address] = data & masks[address]
        return False

    @property
    def enable(self):
        return self.values[CTRL] & 1

    @property
    def adapt_en(self):
        return (self.values[CTRL] >> 8) & 0xFF

    @property
    def prbs(self):
        return self.values[CARRIER]

    @property
    def align_offset(self):
        return signed(self.values[ALIGN], 12)

    @property
    def lambda_inv(self):
        return self.values[LAMBDA]

    @property
    def p0(self):
        return self.values[P0]

    @property
    def gate_threshold(self):
        return self.values[GATE]

    @property
    def meter_window(self):
        return self.values[METER]


class Reference:
    """Thin adapter to the reference partition's model."""

    def __init__(self, registers):
        self.model = ref_model.RefModel()
        self.configure(registers)

    def configure(self, registers):
        self.model.configure(enable=bool(registers.enable), prbs=registers.prbs,
                             align_offset=registers.align_offset,
                             gate_threshold=registers.gate_threshold)

    def threshold(self, registers):
        self.model.set_gate_threshold(registers.gate_threshold)

    def push(self, beat):
        # The partition drops its credit when the entries from the last one used on fill the ring,
        # or when every symbol slot is taken. A case must never get there, because the basis would
        # then wait on timing that the bounds do not fix.
        slots = self.model.slots
        held = sum(len(slot.entries) for slot in slots)
        if self.model.used_symbol in slots:
            held -= self.model.used_count
        if held + 1 + REF_BASIS_SKID > ref_model.RING_ENTRIES or len(slots) == ref_model.SYMBOL_SLOTS:
            raise CaseError("the case lets the basis fill the ring")
        self.model.push(bool(beat.first), beat.symbol, beat.data)

    def request(self, beat):
        return self.model.request(beat.symbol, beat.prb)

    def take(self, beat):
        regressor = self.model.take()
        if not regressor.valid:
            return None
        values = ref_model.components(regressor.data)
        terms = [(values[2 * t], values[2 * t + 1]) for t in range(4)]
        return terms, regressor.shift, bool(regressor.adapt)


@dataclass
class Working:
    symbol: int
    prb: int
    shift: int
    state: object
    adapted: bool = False
    lambda_inv: int = 0


class PimcModel:
    """The block from power-up: apply a case's writes, then play its streams with traffic()."""

    def __init__(self):
        self.registers = RegisterFile()
        self.core_reset()

    # core reset and reload
    def core_reset(self):
        self.core = copy.deepcopy(self.registers)
        self.reference = Reference(self.core)
        self.store = [[None] * MAX_PRBS for _ in range(ANTENNAS)]
        self.working = [None] * ANTENNAS
        self.visit_tag_run = None
        self.initialize(0xFF)
        self.pre = [0] * ANTENNAS
        self.post = [0] * ANTENNAS
        self.window_beats = 0
        self.sequence = 0

    def initialize(self, mask):
        """The masked antennas start again from P0 I; the others go on with their visits."""
        fresh = lane_arith.pack(lane_arith.init_state(self.core.p0))
        for antenna in range(ANTENNAS):
            if mask >> antenna & 1:
                self.store[antenna] = [fresh] * MAX_PRBS
                self.working[antenna] = None

    # APB
    def apb_write(self, address, data):
        before = (self.core.enable, self.core.prbs, self.core.align_offset)
        window = self.core.meter_window
        error = self.registers.write(address, data)
        if error:
            return True
        self.core = copy.deepcopy(self.registers)
        if (self.core.enable, self.core.prbs, self.core.align_offset) != before:
            self.reference.configure(self.core)
        if address == GATE:
            self.reference.threshold(self.core)
        if self.core.meter_window != window:
            self.pre = [0] * ANTENNAS
            self.post = [0] * ANTENNAS
            self.window_beats = 0
        if address == INIT and data & 1:
            self.initialize((data >> 8) & 0xFF)
        return False

    # lane state
    def close(self, antenna):
        working = self.working[antenna]
        if working is not None and working.adapted:
            state = lane_arith.writeback(working.state, working.shift, working.lambda_inv)
            self.store[antenna][working.prb] = lane_arith.pack(state)
        self.working[antenna] = None

    def open(self, antenna, symbol, prb, shift):
        working = self.working[antenna]
        if working is not None and (working.symbol, working.prb) == (symbol, prb):
            return working
        self.close(antenna)
        state = lane_arith.load(lane_arith.unpack(self.store[antenna][prb]), shift)
        self.working[antenna] = Working(symbol, prb, shift, state)
        return self.working[antenna]

    def visit_run(self, beat):
        """A visit is a run of beats with one (symbol, PRB), passed beats included, of at most
        SC_PER_PRB beats. The first beat of a run ends every antenna's visit."""
        tag = (beat.symbol, beat.prb)
        if self.visit_tag_run is None or self.visit_tag_run[0] != tag or self.visit_tag_run[1] == SC_PER_PRB:
            for antenna in range(ANTENNAS):
                self.close(antenna)
            self.visit_tag_run = [tag, 0]
        self.visit_tag_run[1] += 1

    def cancel(self, beat, regressor):
        samples = [complex_field(beat.data, antenna) for antenna in range(ANTENNAS)]
        self.visit_run(beat)
        if regressor is None:
            return samples, samples
        terms, shift, adapt = regressor
        errors = []
        for antenna in range(ANTENNAS):
            working = self.open(antenna, beat.symbol, beat.prb, shift)
            adapting = adapt and bool(self.core.adapt_en >> antenna & 1)
            error, working.state = lane_arith.update(working.state, terms, samples[antenna], adapting)
            working.adapted |= adapting
            if adapting:
                # each adapted update is written back with the LAMBDA_INV taken with its beat
                working.lambda_inv = self.core.lambda_inv
            errors.append(tuple(error))
        return samples, errors

    # meters
    def meter(self, samples, errors, result):
        for antenna in range(ANTENNAS):
            i, q = samples[antenna]
            self.pre[antenna] += i * i + q * q
            i, q = errors[antenna]
            self.post[antenna] += i * i + q * q
        self.window_beats += 1
        if self.window_beats == self.core.meter_window:
            self.sequence = (self.sequence + 1) & 0xFFFF
            result.snapshots.append((self.sequence, list(self.pre), list(self.post)))
            self.pre = [0] * ANTENNAS
            self.post = [0] * ANTENNAS
            self.window_beats = 0

    # pairing under the case's timing bounds
    def feed(self, basis, taken, count):
        while taken < count:
            self.reference.push(basis[taken])
            taken += 1
        return taken

    def admit(self, basis, taken, beat, index, check):
        limit = len(basis) if beat.basis_max == NO_BOUND else min(beat.basis_max, len(basis))
        taken = self.feed(basis, taken, min(beat.basis_min, len(basis)))
        decision = self.reference.request(beat)
        while decision == "wait":
            if taken >= limit:
                raise CaseError(f"uplink beat {index} waits for basis beats that its bounds hold back")
            taken = self.feed(basis, taken, taken + 1)
            decision = self.reference.request(beat)

        other = None
        if check and taken < limit:
            other = copy.deepcopy(self.reference)
            ahead = taken
            while ahead < limit:
                other.push(basis[ahead])
                ahead += 1
            if other.request(beat) != decision:
                raise CaseError(f"uplink beat {index} is admitted differently with basis beats "
                                f"{taken} and {ahead} in the ring")

        regressor = self.reference.take(beat)
        if other is not None and other.take(beat) != regressor:
            raise CaseError(f"uplink beat {index} gets a different regressor with more basis taken")
        return taken, decision, regressor

    def run(self, case, check=True):
        for address, data in case.config:
            self.apb_write(address, data)
        return self.traffic(case, check)

    def traffic(self, case, check=True):
        result = Result()
        taken = 0
        for index, beat in enumerate(case.uplink):
            for address, data in case.writes.get(index, []):
                self.apb_write(address, data)
            taken, decision, regressor = self.admit(case.basis, taken, beat, index, check)
            samples, errors = self.cancel(beat, regressor)
            self.meter(samples, errors, result)
            result.outputs.append((beat.symbol, beat.prb, complex_word(errors)))
            if regressor is None:
                result.trace.append((decision, None, None, None))
            else:
                terms, shift, adapt = regressor
                result.trace.append((decision, shift, adapt, terms))
        return result
