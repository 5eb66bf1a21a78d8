"""Beat-level model of the reference partition (pimc_ref).

The model is exact integer code and follows the rules of the reference
partition's section of the specification.  It knows nothing of clock cycles:
the caller gives it the basis beats, configuration changes, admission
requests and takes in the order in which the partition sees them.
``replay`` turns a trace of port events with cycle numbers into that order.

Typical use::

    ref = RefModel()
    ref.configure(enable=True, prbs=106, align_offset=0, gate_threshold=0)
    ref.push(first=True, symbol=3, data=word)      # one basis beat
    decision = ref.request(symbol=3, prb=0)        # OK, PASS or WAIT
    if decision != WAIT:
        beat = ref.take()                          # Regressor(valid, data, shift, adapt)

A basis word holds four complex terms, term t in bits [32t+31:32t] with I in
the upper half, each half a signed 16-bit number.
"""

import bisect
import heapq
from collections import namedtuple

OK = "ok"
PASS = "pass"
WAIT = "wait"

RING_ENTRIES = 1280
SYMBOL_SLOTS = 4
SC_PER_PRB = 12
MAX_PRBS = 128
TAG_MODULO = 16

# Port timing of the partition, in core clock cycles (see replay).
ADM_LATENCY = 8
TAKE_OFFSET = 16
RGR_LATENCY = 24
BASIS_VISIBLE = 4
REARM_DISCARD = 2
FREE_DELAY = 3

Regressor = namedtuple("Regressor", "valid data shift adapt")
PASS_THROUGH = Regressor(0, 0, 0, 0)


def components(word):
    """Return the eight signed components of a basis word, I0 Q0 I1 Q1 ..."""
    values = []
    for term in range(4):
        for half in (1, 0):
            raw = (word >> (32 * term + 16 * half)) & 0xFFFF
            values.append(raw - 0x10000 if raw & 0x8000 else raw)
    return values


def block_exponent(magnitude):
    """Largest left shift (0 to 15) by which magnitude still fits in signed 16 bits."""
    if magnitude == 0:
        return 0
    return max(0, 15 - magnitude.bit_length())


def normalize(word, shift):
    """Shift every component of word left by shift, which must not overflow."""
    result = 0
    for term in range(4):
        for half in (1, 0):
            position = 32 * term + 16 * half
            raw = (word >> position) & 0xFFFF
            value = raw - 0x10000 if raw & 0x8000 else raw
            shifted = value << shift
            assert -0x8000 <= shifted <= 0x7FFF, "normalized term overflows"
            result |= (shifted & 0xFFFF) << position
    return result


def tag_near(tag, symbol):
    """True when basis tag is uplink symbol or one of the two after it."""
    return (tag - symbol) % TAG_MODULO <= 2


class _Symbol:
    """One basis symbol in the ring."""

    def __init__(self, tag):
        self.tag = tag
        self.entries = []
        self.freed = 0
        self.records = {}
        self.power = 0
        self.magnitude = 0


class RefModel:
    """Basis ring, statistics and admission of the reference partition."""

    def __init__(self):
        self.gate_threshold = 0
        self.reset()

    # configuration and reset

    def reset(self):
        """Core reset: the partition comes up disabled until configure()."""
        self.enable = False
        self.prbs = 0
        self.align_offset = 0
        self._flush()

    def configure(self, enable, prbs, align_offset, gate_threshold=None):
        """Load ENABLE, PRBS and ALIGN_OFFSET, which always re-arms the stream."""
        if not 1 <= prbs <= MAX_PRBS:
            raise ValueError("PRBS must lie in 1 to 128")
        if not -2048 <= align_offset <= 2047:
            raise ValueError("ALIGN_OFFSET is a 12-bit signed value")
        self.enable = bool(enable)
        self.prbs = prbs
        self.align_offset = align_offset
        if gate_threshold is not None:
            self.set_gate_threshold(gate_threshold)
        self._flush()

    def rearm(self):
        """Re-arm without a change of configuration."""
        self._flush()

    def set_gate_threshold(self, value):
        """GATE_THRESHOLD, used for every PRB window that completes afterwards."""
        if not 0 <= value < 1 << 32:
            raise ValueError("GATE_THRESHOLD is a 32-bit value")
        self.gate_threshold = value

    def _flush(self):
        self.slots = []
        self.writing = None
        self.newest = None
        self.previous = None
        self.previous_count = 0
        self.armed = False
        self.used_symbol = None
        self.used_count = 0
        self.pending = None
        self.found = None
        self.first_needed = None

    @property
    def entries_per_symbol(self):
        return SC_PER_PRB * self.prbs

    # basis side

    def push(self, first, symbol, data):
        """Take one basis beat from the port.  Returns True if it was written."""
        if not self.enable:
            return False
        if first:
            if len(self.slots) == SYMBOL_SLOTS:
                self.writing = None
                return False
            self.writing = _Symbol(symbol & (TAG_MODULO - 1))
            self.slots.append(self.writing)
            self.newest = self.writing
        if self.writing is None:
            return False
        entry = len(self.writing.entries)
        if entry >= self.entries_per_symbol:
            return False
        self.writing.entries.append(data)
        self._accumulate(self.writing, entry, data)
        return True

    def _accumulate(self, slot, entry, data):
        subcarrier = entry - self.align_offset
        prb, position = divmod(subcarrier, SC_PER_PRB)
        if not 0 <= prb < self.prbs:
            return
        if position == 0 or entry == 0:
            slot.power = 0
            slot.magnitude = 0
        for value in components(data):
            slot.power += value * value
            slot.magnitude = max(slot.magnitude, abs(value))
        if position == SC_PER_PRB - 1 or entry == self.entries_per_symbol - 1:
            adapt = slot.power > 0 and (slot.power >> 5) >= self.gate_threshold
            slot.records[prb] = (block_exponent(slot.magnitude), adapt)

    # uplink side

    def _find(self, symbol):
        for slot in reversed(self.slots):
            if slot.tag == symbol:
                return slot
        return None

    def _decide(self, symbol, prb):
        same = self.previous == (symbol, prb)
        count = min(self.previous_count + 1, SC_PER_PRB) if same else 0
        start = (self.previous is not None and prb == 0
                 and self.previous[0] != symbol)
        context = {"symbol": symbol, "prb": prb, "count": count,
                   "slot": None, "entry": None, "armed": False}

        if not self.enable:
            return PASS, context

        slot = self._find(symbol)
        if start:
            if slot is not None:
                armed = True
            elif (self.armed and self.newest is not None
                  and self.newest.tag == (symbol - 1) % TAG_MODULO):
                return WAIT, context
            else:
                armed = False
        else:
            armed = self.armed and slot is not None
        context["armed"] = armed
        if not armed:
            return PASS, context

        entry = SC_PER_PRB * prb + count + self.align_offset
        if (count >= SC_PER_PRB or prb >= self.prbs
                or not 0 <= entry < self.entries_per_symbol):
            return PASS, context
        went_back = (self.previous is not None and self.previous[0] == symbol
                     and prb < self.previous[1])
        if went_back or (slot is self.used_symbol and entry < self.used_count):
            context["armed"] = False
            return PASS, context
        need = min(SC_PER_PRB * prb + SC_PER_PRB + self.align_offset,
                   self.entries_per_symbol)
        if len(slot.entries) >= need:
            context["slot"] = slot
            context["entry"] = entry
            return OK, context
        if slot is not self.newest:
            context["armed"] = False
            return PASS, context
        return WAIT, context

    def request(self, symbol, prb, free=True):
        """Admission request for the waiting uplink beat: OK, PASS or WAIT.

        The basis symbols that the uplink has moved past, and the entries of
        its own symbol before the requested PRB, are then freed whatever the
        answer (see free_older). With free=False the caller frees them later
        by free_older(symbol, found, first_needed) with self.found and
        self.first_needed of this request.
        """
        symbol &= TAG_MODULO - 1
        decision, context = self._decide(symbol, prb)
        self.pending = (decision, context) if decision != WAIT else None
        self.found = self._find(symbol)
        self.first_needed = None
        if self.found is not None and prb < self.prbs:
            first = max(SC_PER_PRB * prb + self.align_offset, 0)
            self.first_needed = min(first, len(self.found.entries))
        if free:
            self.free_older(symbol, self.found, self.first_needed)
        return decision

    def free_older(self, symbol, found, first_needed=None):
        """Free the basis symbols at the head of the ring that the uplink has passed.

        If the request found its basis symbol, every symbol that came before
        it is freed. Otherwise each symbol at the head is freed unless its tag
        is the requested symbol or one of the two after it. The found symbol,
        now at the head, then loses its entries before first_needed. The
        model's outputs never depend on the freed entries, which it keeps, but
        take() refuses to read one.
        """
        while self.slots:
            head = self.slots[0]
            if found is not None and found in self.slots:
                if head is found:
                    break
            elif tag_near(head.tag, symbol):
                break
            self.slots.pop(0)
            if head is self.writing:
                self.writing = None
            if head is self.used_symbol:
                self.used_symbol = None
        if first_needed is not None and self.slots and self.slots[0] is found:
            found.freed = max(found.freed, first_needed)

    def take(self):
        """The top admits the beat of the last request.  Returns its Regressor."""
        if self.pending is None:
            raise RuntimeError("take without an admissible request")
        decision, context = self.pending
        self.pending = None
        self.previous = (context["symbol"], context["prb"])
        self.previous_count = context["count"]
        self.armed = context["armed"]

        if decision != OK:
            return PASS_THROUGH
        slot = context["slot"]
        entry = context["entry"]
        if entry < slot.freed:
            raise RuntimeError("the take reads an entry that a request has freed")
        self.used_symbol = slot
        self.used_count = entry + 1
        shift, adapt = slot.records[context["prb"]]
        data = normalize(slot.entries[entry], shift)
        return Regressor(1, data, shift, int(adapt))


class Replay:
    """Feeds timed port events to a model in the order in which u_ref sees them.

    Events are tuples that start with their port cycle:

    * ("push", c, first, symbol, data): a basis beat at the basis port
    * ("request", f, symbol, prb): adm_req_valid in the frame cycle f
    * ("take", f): adm_take for the request of frame f
    * ("config", r, enable, prbs, align_offset): a new value or cfg_rearm
    * ("threshold", r, value)
    * ("reset", r): rst_n asserted in cycle r; a "config" event follows at
      the cycle of its release

    A push in cycle c counts for the request of frame f when c <= f - 4, it
    comes before the request's freeing of older symbols when c <= f + 3, and
    before the take of that request when c <= f + 15.  A change of
    configuration in cycle r takes effect at the first frame f > r, before
    its request, and the pushes of cycles f - 3 to f + 2 are lost.  A new
    threshold in cycle r counts for the windows whose last push is in cycle
    r - 4 or later.  frames lists every frame cycle.
    """

    def __init__(self, frames):
        self.model = RefModel()
        self.frames = sorted(frames)
        self.queue = []
        self.config_frames = []
        self.answers = []
        self.sequence = 0

    def _first_frame_after(self, cycle):
        index = bisect.bisect_right(self.frames, cycle)
        return self.frames[index] if index < len(self.frames) else None

    def add(self, event):
        kind, cycle = event[0], event[1]
        if kind == "push":
            key = (cycle + BASIS_VISIBLE, 0)
        elif kind == "request":
            key = (cycle, 2)
        elif kind == "free":
            key = (cycle + FREE_DELAY + BASIS_VISIBLE, 1)
        elif kind == "take":
            key = (cycle + TAKE_OFFSET - 1 + BASIS_VISIBLE, 3)
        elif kind == "config":
            frame = self._first_frame_after(cycle)
            if frame is None:
                return
            key = (frame, 1)
            self.config_frames.append(frame)
        elif kind == "threshold":
            key = (cycle, -2)
        elif kind == "reset":
            key = (cycle, -3)
        else:
            return
        heapq.heappush(self.queue, (key, self.sequence, event))
        self.sequence += 1

    def run(self, time=None, priority=None):
        """Apply the queued events up to (time, priority), or all of them."""
        while self.queue and (time is None or self.queue[0][0] <= (time, priority)):
            _, _, event = heapq.heappop(self.queue)
            self._apply(event)

    def _apply(self, event):
        kind = event[0]
        model = self.model
        if kind == "push":
            cycle = event[1]
            if any(frame < cycle + BASIS_VISIBLE and cycle <= frame + REARM_DISCARD
                   for frame in self.config_frames):
                return
            model.push(event[2], event[3], event[4])
        elif kind == "request":
            self.answers.append(("request", event[1], model.request(event[2], event[3], free=False)))
            self.add(("free", event[1], event[2], model.found, model.first_needed))
        elif kind == "free":
            model.free_older(event[2] & (TAG_MODULO - 1), event[3], event[4])
        elif kind == "take":
            if model.pending is None:
                self.answers.append(("take", event[1], None))
            else:
                self.answers.append(("take", event[1], model.take()))
        elif kind == "config":
            model.configure(event[2], event[3], event[4])
        elif kind == "threshold":
            model.set_gate_threshold(event[2])
        elif kind == "reset":
            model.reset()


def replay(events):
    """Run a whole trace through Replay.

    Besides the events of Replay, ("frame", f) marks a frame cycle without a
    request. Returns a list of ("request", f, decision) and ("take", f,
    Regressor), with None for a take that the model would not have allowed.
    """
    frames = [event[1] for event in events if event[0] in ("request", "frame")]
    timeline = Replay(frames)
    for event in events:
        timeline.add(event)
    timeline.run()
    return timeline.answers
