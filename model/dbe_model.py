"""Bit-exact, cycle-exact reference model of one dbe instance at its ports."""

import math
from bisect import bisect_left, bisect_right

import numpy as np

# Time base in picoseconds
CLK_PERIOD_PS = 7142
RING_PERIOD_PS = 40000
SETTING_WINDOW_PS = 1_000_000

# Footprint and readout timing in clk cycles
STROBE_SPACING = 640
CALIBRATION_START = 320
CALIBRATION_END = 520
READOUT_DELAY = 576
CHAIN_DELAY = 3
SEQUENCER_START = 16
WRITE_DELAY = 12
STOP_MARGIN = 128
TABLE_ENTRIES = 64
COEFFICIENT_WAIT = 64

# Signal processing
CHANNELS = 4
TAPS = 32
GROUPS = 8
PHASE_MASK = (1 << 24) - 1
CIC_BITS = 42
CIC_MASK = (1 << CIC_BITS) - 1
SUM_LIMIT = (1 << 48) - 1
FIR_SHIFT = 11

# Ring targets and word widths
TARGET_CONTROL = 0
TARGET_NCO = 1
TARGET_DECIMATION = 2
TARGET_SHIFT = 3
TARGET_SCHEDULE = 4
TARGET_COEFFICIENT = 5
TARGET_CALIBRATION = 6
TARGET_WIDTH = {TARGET_CONTROL: 8, TARGET_NCO: 24, TARGET_DECIMATION: 8, TARGET_SHIFT: 8,
                TARGET_SCHEDULE: 8, TARGET_COEFFICIENT: 48, TARGET_CALIBRATION: 64}
HEADER_BITS = 24

# Control register addresses
CONTROL_RUN = 0
CONTROL_SET = 1
CONTROL_VIEW = 2
CONTROL_SLOT_BASE = 3
CONTROL_POSITION = 4

# Status word
OVERRUN_SHIFT = 12
STROBE_IGNORED = 1 << 16
WRITE_REFUSED = 1 << 17
COEF_REFUSED = 1 << 18
RING_DROPPED = 1 << 19
FRAME_TRUNCATED = 1 << 20
SLOT_COLLISION = 1 << 21
KIND_STATUS = 3
NO_FOOTPRINT = 0xFFFF

# Freedom around the status word
# Flags raised inside the pipeline may reach the status register a few cycles away from the cycle
# that the specification names, so such an event next to a status word may land in either word.
INTERNAL_SLACK = 4
CROSSING_EARLY = 2
CROSSING_LATE = 12


# Arithmetic helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def round_shift(value, shift):
    """Round half up and shift right arithmetically."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# Sine table

QUARTER_SINE = [math.floor(511 * math.sin(math.pi * k / 512) + 0.5) for k in range(257)]


def sin10(p):
    if p <= 256:
        return QUARTER_SINE[p]
    if p <= 511:
        return QUARTER_SINE[512 - p]
    if p <= 768:
        return -QUARTER_SINE[p - 512]
    return -QUARTER_SINE[1024 - p]


def cos10(p):
    return sin10((p + 256) % 1024)


SINE = np.array([sin10(p) for p in range(1024)], dtype=np.int64)
COSINE = np.array([cos10(p) for p in range(1024)], dtype=np.int64)


# Filter and calibration arithmetic

def taps_from_words(words):
    """Taps 0 to 31 from the eight coefficient words of a channel."""
    taps = []
    for word in words:
        for i in range(4):
            taps.append(signed(word >> (12 * i), 12))
    return taps


def fir_sum(taps, samples, n):
    """Sum of h[k] x[n - k] with x[m] = 0 for m < 0."""
    return sum(taps[k] * samples[n - k] for k in range(min(len(taps), n + 1)))


def fir_output(accumulator):
    return saturate(round_shift(accumulator, FIR_SHIFT), 16)


def calibrate(total, gain, offset):
    """Returns v and whether it saturated."""
    raw = ((total * gain + (1 << 43)) >> 44) + offset
    value = saturate(raw, 30)
    return value, value != raw


def readout_word(position, channel, kind, value):
    return ((position & 3) << 34) | ((channel & 3) << 32) | ((kind & 3) << 30) | (value & ((1 << 30) - 1))


# Ring frames

def frame_header(target, address, count, hop=0, broadcast=0):
    return (((broadcast & 1) << 23) | ((hop & 7) << 20) | ((target & 15) << 16) | ((address & 0xFF) << 8)
            | (count & 0xFF))


def frame_bits(target, address, words, hop=0, broadcast=0):
    """List of (frame, data) ring bits of one frame: header, then every word, LSB first."""
    if not 1 <= len(words) <= 256:
        raise ValueError("a frame carries 1 to 256 words")
    width = TARGET_WIDTH.get(target, 8)
    header = frame_header(target, address, len(words) - 1, hop, broadcast)
    bits = [(1, (header >> b) & 1) for b in range(HEADER_BITS)]
    for word in words:
        bits += [(1, (word >> b) & 1) for b in range(width)]
    return bits


# Time base

class TimeBase:
    """Edge times of both clocks and the port values of the resets between edges."""

    def __init__(self, ring_offset_ps, rst_n, ring_rst_n,
                 clk_period_ps=CLK_PERIOD_PS, ring_period_ps=RING_PERIOD_PS):
        self.clk_period = clk_period_ps
        self.ring_period = ring_period_ps
        self.offset = ring_offset_ps
        self.rst_n = rst_n
        self.ring_rst_n = ring_rst_n
        self.clk_low = np.concatenate(([0], np.cumsum(rst_n == 0)))
        self.ring_low = np.concatenate(([0], np.cumsum(ring_rst_n == 0)))

    def clk_time(self, k):
        return (k + 1) * self.clk_period

    def ring_time(self, i):
        return self.offset + (i + 1) * self.ring_period

    def clk_after(self, time):
        """First clk edge strictly after time."""
        return max(0, time // self.clk_period)

    def ring_after(self, time):
        return max(0, (time - self.offset) // self.ring_period)

    def clk_input_index(self, time):
        """Index of the clk stimulus driven on the ports at time (driven half a period before its edge)."""
        return (time - self.clk_period // 2) // self.clk_period

    def ring_input_index(self, time):
        return (time - self.offset - self.ring_period // 2) // self.ring_period

    @staticmethod
    def _high_over(values, low_prefix, first, last):
        # Before the stimulus the port counts as low, after it as holding its last value
        if first < 0 or len(values) == 0:
            return False
        last_index = min(last, len(values) - 1)
        if first > last_index:
            return bool(values[-1])
        return low_prefix[last_index + 1] - low_prefix[first] == 0

    def rst_n_high(self, start, end):
        return self._high_over(self.rst_n, self.clk_low, self.clk_input_index(start), self.clk_input_index(end))

    def ring_rst_n_high(self, start, end):
        return self._high_over(self.ring_rst_n, self.ring_low,
                               self.ring_input_index(start), self.ring_input_index(end))


def active_edges(reset_n):
    """Edges at which a domain takes its inputs: the port high at this edge and the two before."""
    # The reset counts as asserted before the first edge, so a domain takes inputs from edge 2 at the earliest
    high = np.asarray(reset_n, dtype=bool)
    active = high.copy()
    active[0:2] = False
    active[2:] &= high[1:-1] & high[:-2]
    return active


# Down-converter

class DownConverter:
    """NCO, mixer and third-order CIC of one channel, run over one footprint at a time."""

    def __init__(self):
        self.start()

    def start(self):
        self.phase = 0
        self.count = 0
        self.integrators = [[0, 0, 0], [0, 0, 0]]
        self.combs = [[0, 0, 0], [0, 0, 0]]

    def run(self, first, end, word, shift, decimation, valid, sample):
        """Takes the valid samples of cycles first to end - 1 with fixed settings.
        Returns the completion cycles and the 16-bit I and Q outputs."""
        cycles = np.arange(first, end, dtype=np.int64)
        phase = (self.phase + word * (cycles - first)) & PHASE_MASK
        self.phase = (self.phase + word * (end - first)) & PHASE_MASK
        taken = valid[first:end]
        cycles = cycles[taken]
        if cycles.size == 0:
            return [], [], []
        index = ((phase[taken] + (1 << 13)) >> 14) & 1023
        x = sample[first:end][taken]
        mixed = (x * COSINE[index], -(x * SINE[index]))

        # Integrators, wrapping, from the state left by the last footprint
        # All three update from their old values, so after j samples
        # i1 = i1' + c1[j], i2 = i2' + j i1' + c2[j - 1], i3 = i3' + j i2' + j (j - 1) / 2 i1' + c3[j - 2]
        # with c1, c2, c3 the running sums of the samples, of c1 and of c2.
        count = cycles.size
        step = np.arange(1, count + 1, dtype=np.uint64)
        triangle = step * (step - np.uint64(1)) // np.uint64(2)
        ends = np.nonzero((self.count + np.arange(1, count + 1)) % decimation == 0)[0]
        self.count = (self.count + count) % decimation
        mask = np.uint64(CIC_MASK)
        outputs = []
        for path in (0, 1):
            i1, i2, i3 = (np.uint64(v) for v in self.integrators[path])
            values = mixed[path].astype(np.uint64)
            c1 = np.cumsum(values, dtype=np.uint64)
            c2 = np.zeros(count, dtype=np.uint64)
            c2[1:] = np.cumsum(c1, dtype=np.uint64)[:-1]
            c3 = np.zeros(count, dtype=np.uint64)
            c3[1:] = np.cumsum(c2, dtype=np.uint64)[:-1]
            s1 = (i1 + c1) & mask
            s2 = (i2 + step * i1 + c2) & mask
            s3 = (i3 + step * i2 + triangle * i1 + c3) & mask
            self.integrators[path] = [int(s1[-1]), int(s2[-1]), int(s3[-1])]

            # Combs and rounding, once per output
            u_last, d1_last, d2_last = self.combs[path]
            results = []
            for u in s3[ends].tolist():
                d1 = (u - u_last) & CIC_MASK
                d2 = (d1 - d1_last) & CIC_MASK
                d3 = (d2 - d2_last) & CIC_MASK
                u_last, d1_last, d2_last = u, d1, d2
                results.append(saturate(round_shift(signed(d3, CIC_BITS), shift), 16))
            self.combs[path] = [u_last, d1_last, d2_last]
            outputs.append(results)
        return cycles[ends].tolist(), outputs[0], outputs[1]


# Lane array

class ChannelStore:
    """Outputs of one channel since the start, with their write cycle, set and footprint."""

    def __init__(self):
        self.completed = []
        self.written = []
        self.samples_i = []
        self.samples_q = []
        self.sets = []
        self.footprints = []
        self.newest = -1


class Pass:
    def __init__(self, channel, n, start):
        self.channel = channel
        self.n = n
        self.start = start
        self.words = []


class LaneArray:
    """Schedule table, sequencer, FIR passes and detection."""

    def __init__(self):
        self.table = [0] * TABLE_ENTRIES
        self.start(0)

    def start(self, s0):
        self.s0 = s0
        self.first_entry = s0 + SEQUENCER_START
        self.channels = [ChannelStore() for _ in range(CHANNELS)]
        self.last = [-1] * CHANNELS
        self.previous = None

    def add_outputs(self, channel, cycles, samples_i, samples_q, coef_set, footprint):
        store = self.channels[channel]
        for t, i, q in zip(cycles, samples_i, samples_q):
            store.completed.append(t)
            store.written.append(t + WRITE_DELAY + ((channel - (t + WRITE_DELAY - self.s0)) % 4))
            store.samples_i.append(i)
            store.samples_q.append(q)
            store.sets.append(coef_set)
            store.footprints.append(footprint)

    def entry(self, p, read_word):
        """Executes the entry at cycle p. Returns (idle, overrun channel or None, finished pass or None)."""
        code = self.table[(p - self.first_entry) % TABLE_ENTRIES]
        carried = None
        overrun = None
        if code & 0x20:
            channel = (code >> 3) & 3
            group = code & 7
            if group == 0:
                store = self.channels[channel]
                while store.newest + 1 < len(store.written) and store.written[store.newest + 1] < p:
                    store.newest += 1
                n = store.newest
                # Before the first pass the last output used counts as -1, so a first pass of n > 0 overruns
                if n >= 0 and n > self.last[channel]:
                    if n > self.last[channel] + 1:
                        overrun = channel
                    self.last[channel] = n
                    carried = (Pass(channel, n, p), 0)
            elif self.previous is not None:
                earlier, earlier_group = self.previous
                if earlier.channel == channel and earlier_group == group - 1:
                    carried = (earlier, group)
        self.previous = carried
        if carried is None:
            return True, overrun, None
        current, group = carried
        store = self.channels[current.channel]
        coef_set = store.sets[current.n]
        current.words.append(read_word((coef_set << 5) | (current.channel << 3) | group))
        if group == GROUPS - 1:
            return False, overrun, current
        return False, overrun, None

    def detection(self, current):
        store = self.channels[current.channel]
        taps = taps_from_words(current.words)
        y_i = fir_output(fir_sum(taps, store.samples_i, current.n))
        y_q = fir_output(fir_sum(taps, store.samples_q, current.n))
        return y_i * y_i + y_q * y_q, y_i, y_q


# Footprints

class Footprint:
    def __init__(self, index, opened, view, run):
        self.index = index
        self.opened = opened
        self.closed = None
        self.view = view
        self.run = run
        self.slot_base = 0
        self.position = 0
        self.fp_id = None
        self.samples = 0
        self.sums = [0] * CHANNELS
        self.detections = [0] * CHANNELS
        self.sum_saturated = [False] * CHANNELS
        self.calibrated = False
        self.values = [0] * CHANNELS
        self.flags = 0

    def add(self, channel, power):
        total = self.sums[channel] + power
        if total > SUM_LIMIT:
            total = SUM_LIMIT
            self.sum_saturated[channel] = True
        self.sums[channel] = total
        self.detections[channel] += 1


# Ring

class RingWord:
    def __init__(self, ring_edge, target, address, value):
        self.ring_edge = ring_edge
        self.target = target
        self.address = address
        self.value = value
        self.state = "crossing"
        self.arrival = None
        self.done = None
        self.ready = None
        self.waited = None
        self.entries = 0
        self.done_window = None


class RingReceiver:
    WAIT_LOW, IDLE, HEADER, WORDS, SKIP = range(5)

    def __init__(self):
        self.state = self.WAIT_LOW
        self.bits = 0
        self.shift = 0

    def edge(self, frame, data):
        """One active ring edge. Returns ('word', target, address, value), ('truncated',) or None."""
        state = self.state
        if state == self.WAIT_LOW:
            if not frame:
                self.state = self.IDLE
            return None
        if state == self.IDLE:
            if frame:
                self.state = self.HEADER
                self.shift = data
                self.bits = 1
            return None
        # A frame that ends in its header, or in the words of a frame taken here, is truncated
        if not frame:
            self.state = self.IDLE
            if state in (self.HEADER, self.WORDS):
                return ("truncated",)
            return None
        if state == self.HEADER:
            self.shift |= data << self.bits
            self.bits += 1
            if self.bits == HEADER_BITS:
                header = self.shift
                self.target = (header >> 16) & 15
                self.address = (header >> 8) & 0xFF
                self.remaining = (header & 0xFF) + 1
                self.width = TARGET_WIDTH.get(self.target, 8)
                taken = ((header >> 20) & 7) == 0 or (header >> 23) & 1
                self.state = self.WORDS if taken else self.SKIP
                self.shift = 0
                self.bits = 0
            return None
        if state == self.WORDS:
            self.shift |= data << self.bits
            self.bits += 1
            if self.bits == self.width:
                result = ("word", self.target, self.address, self.shift)
                self.address = (self.address + 1) & 0xFF
                self.remaining -= 1
                self.shift = 0
                self.bits = 0
                if self.remaining == 0:
                    self.state = self.SKIP
                return result
        return None


def forward_ring(frame, data, active, n_ring):
    """ring_out as sampled at each ring edge, with the check flag."""
    out_frame = np.zeros(n_ring, dtype=np.int64)
    out_data = np.zeros(n_ring, dtype=np.int64)
    check = np.ones(n_ring, dtype=np.int64)
    register = (0, 0)
    seen_low = False
    position = 0
    borrow = 0
    for i in range(n_ring):
        if not active[i]:
            out_frame[i], out_data[i] = 0, 0
            register = (0, 0)
            seen_low = False
            position = 0
            continue
        out_frame[i], out_data[i] = register
        f = int(frame[i])
        d = int(data[i])
        if not seen_low:
            if not f:
                seen_low = True
                register = (0, d)
                # The data bit captured with the first low frame may or may not be gated yet
                if i + 1 < n_ring:
                    check[i + 1] = 0
            else:
                register = (0, 0)
            continue
        if f:
            # Hop field, decremented bit-serially
            if position == 20:
                borrow = 1
            if 20 <= position <= 22:
                bit = d ^ borrow
                borrow &= 1 - d
            else:
                bit = d
            position += 1
        else:
            position = 0
            bit = d
        register = (f, bit)
    return out_frame, out_data, check


# Result

class Result:
    """Expected port outputs of one run.

    Per clk edge k (the value that a neighbour samples at edge k): fp_out, ro_out_valid, ro_out_data,
    alt_ok, alt_data (equal to ro_out_data unless alt_ok) and fp_id (NO_FOOTPRINT unless the word is
    this instance's own). Per ring edge i: ring_out_frame, ring_out_data and ring_check (0 where free).
    footprints: (fp_id, samples) of every reported footprint whose five slots all fall inside the run.
    footprint_details: one dict per reported footprint (sums, detections, values, flags, status words).
    detections: (channel, n, cycle of group 7, y_i, y_q, power) per finished pass.
    warnings: ring words, resets and memory reads whose outcome depends on the clock phase.
    """

    def __init__(self):
        self.footprints = []
        self.footprint_details = []
        self.warnings = []
        self.detections = []
        self.ring_words = []

    def __getitem__(self, name):
        return getattr(self, name)

    def chain_lines(self):
        """(cycle, fp_id, alt_ok, ro_out_valid, fp_out, ro_out_data, alt_data) at every edge where
        fp_out or ro_out_valid is 1."""
        edges = np.nonzero((self.fp_out != 0) | (self.ro_out_valid != 0))[0]
        return [(int(k), int(self.fp_id[k]), int(self.alt_ok[k]), int(self.ro_out_valid[k]),
                 int(self.fp_out[k]), int(self.ro_out_data[k]), int(self.alt_data[k])) for k in edges]

    def ring_lines(self):
        """(check, ring_out_frame, ring_out_data) per ring edge."""
        return [(int(c), int(f), int(d)) for c, f, d in zip(self.ring_check, self.ring_out_frame,
                                                              self.ring_out_data)]

    def expected(self):
        return {"lines": self.chain_lines(), "ring": self.ring_lines(), "footprints": list(self.footprints)}


# Stimulus

CLOCK_INPUTS = ("rst_n", "adc_valid", "adc_data", "fp_in", "ro_in_valid", "ro_in_data")
RING_INPUTS = {"ring_rst_n": ("ring_rst_n",), "ring_in_frame": ("ring_in_frame", "ring_frame"),
               "ring_in_data": ("ring_in_data", "ring_data")}


def _field(stimulus, name):
    if isinstance(stimulus, dict):
        return stimulus.get(name)
    return getattr(stimulus, name, None)


def _inputs(stimulus):
    clock = {name: _field(stimulus, name) for name in CLOCK_INPUTS}
    ring = {}
    for name, aliases in RING_INPUTS.items():
        given = [_field(stimulus, alias) for alias in aliases]
        ring[name] = next((values for values in given if values is not None), None)
    lengths = {len(v) for v in clock.values() if v is not None}
    if len(lengths) != 1:
        raise ValueError("the clk inputs must be given, all of one length")
    n = lengths.pop()
    ring_lengths = {len(v) for v in ring.values() if v is not None}
    if len(ring_lengths) > 1:
        raise ValueError("the ring inputs must all have one length")
    n_ring = ring_lengths.pop() if ring_lengths else 0
    inputs = {}
    for name, values in clock.items():
        default = 1 if name == "rst_n" else 0
        inputs[name] = np.full(n, default, dtype=np.int64) if values is None else np.asarray(values, np.int64)
    for name, values in ring.items():
        default = 1 if name == "ring_rst_n" else 0
        inputs[name] = np.full(n_ring, default, dtype=np.int64) if values is None else np.asarray(values, np.int64)
    inputs["adc_data"] = ((inputs["adc_data"] & 0xFF) ^ 0x80) - 0x80
    offset = _field(stimulus, "ring_offset_ps")
    inputs["ring_offset_ps"] = int(offset or 0)
    return inputs, n, n_ring


# Model

class Dbe:
    def __init__(self, lanes=4, clk_period_ps=CLK_PERIOD_PS, ring_period_ps=RING_PERIOD_PS):
        if lanes != 4:
            raise ValueError("the specification defines the model for four lanes")
        self.lanes = lanes
        self.clk_period_ps = clk_period_ps
        self.ring_period_ps = ring_period_ps

    def run(self, stimulus):
        """Runs one case and returns a Result.

        stimulus is a dict or an object with these attributes (sequences of ints):
          per clk edge k: rst_n, adc_valid, adc_data (0 to 255 or -128 to 127), fp_in, ro_in_valid,
            ro_in_data (36 bits); element k is the value that edge k samples;
          per ring edge i: ring_rst_n, ring_in_frame, ring_in_data (ring_frame and ring_data are
            accepted too); element i is the value that ring edge i samples;
          ring_offset_ps: ring edge i is at ring_offset_ps + 40000 (i + 1) ps, clk edge k at 7142 (k + 1) ps.
        Missing clk or ring inputs are 0 (rst_n and ring_rst_n 1). Before the first edge both resets
        count as asserted.

        The Result holds numpy arrays per clk edge (fp_out, ro_out_valid, ro_out_data, alt_ok, alt_data,
        fp_id) and per ring edge (ring_out_frame, ring_out_data, ring_check), the list footprints of
        (fp_id, samples), footprint_details, detections, ring_words and warnings. Each warning is a
        string that names a ring word, reset or memory read whose outcome the specification leaves
        to the clock phase; the model then took the nominal outcome. chain_lines(), ring_lines() and
        expected() give the rows of the vector files.
        """
        return _Simulation(self, stimulus).execute()


class _Simulation:
    def __init__(self, model, stimulus):
        inputs, n, n_ring = _inputs(stimulus)
        self.n = n
        self.n_ring = n_ring
        self.inputs = inputs
        self.time = TimeBase(inputs["ring_offset_ps"], inputs["rst_n"], inputs["ring_rst_n"],
                             model.clk_period_ps, model.ring_period_ps)
        self.active = active_edges(inputs["rst_n"]) if n else np.zeros(0, dtype=bool)
        self.inactive_prefix = np.concatenate(([0], np.cumsum(~self.active)))
        self.ring_active = active_edges(inputs["ring_rst_n"]) if n_ring else np.zeros(0, dtype=bool)
        self.adc_valid = (inputs["adc_valid"] != 0) & self.active
        self.adc_sample = inputs["adc_data"]
        self.adc_prefix = np.concatenate(([0], np.cumsum(self.adc_valid)))
        self.result = Result()
        self.events = []
        self.coefficients = {}
        self.terms = {}
        self.lanes = LaneArray()
        self.converters = [DownConverter() for _ in range(CHANNELS)]
        self.footprints = []
        self.reported = []
        self.receiver = RingReceiver()
        self.idle_entries = []
        self.unwritten = set()
        self._find_strobes()
        self._receiver_active()
        self._reset_clk()

    # Precomputed from the ports alone

    def _find_strobes(self):
        # The cycle before the first one after a reset counts as fp_in low, as a reset register would hold it
        fp_in = (self.inputs["fp_in"] != 0) & self.active
        previous = np.zeros(self.n, dtype=bool)
        previous[1:] = fp_in[:-1]
        candidates = np.nonzero(fp_in & ~previous)[0].tolist()
        self.accepted = []
        self.ignored = []
        last = None
        for s in candidates:
            if last is None or self._reset_between(last, s) or s - last >= STROBE_SPACING:
                self.accepted.append(s)
                last = s
            else:
                self.ignored.append(s)
        self.accepted_set = set(self.accepted)
        self.ignored_set = set(self.ignored)
        self.inactive_edges = np.nonzero(~self.active)[0].tolist()

    def _reset_between(self, first, last):
        """Whether an edge in first + 1 .. last is in reset."""
        return self.inactive_prefix[last + 1] - self.inactive_prefix[first + 1] > 0

    def _next_inactive(self, k):
        index = bisect_right(self.inactive_edges, k)
        return self.inactive_edges[index] if index < len(self.inactive_edges) else self.n

    def _receiver_active(self):
        """Ring edges at which the receiver takes inputs: ring reset and the ring copy of rst_n released."""
        time = self.time
        self.receiver_active = np.zeros(self.n_ring, dtype=bool)
        for i in range(self.n_ring):
            if self.ring_active[i]:
                self.receiver_active[i] = time.rst_n_high(time.ring_time(i - 2), time.ring_time(i))
        low = np.nonzero(self.inputs["ring_rst_n"] == 0)[0].tolist()
        self.ring_reset_lows = low

    def _ring_reset_after(self, i):
        """Time at which ring_rst_n is next asserted after ring edge i, or None."""
        index = bisect_right(self.ring_reset_lows, i)
        if index == len(self.ring_reset_lows):
            return None
        return self.time.ring_time(self.ring_reset_lows[index]) - self.time.ring_period // 2

    # Clk domain state

    def _reset_clk(self):
        self.shadow = {"run": 0, "set": 0, "view": 0, "slot_base": 0, "position": 0,
                       "nco": [0] * CHANNELS, "shift": [0] * CHANNELS}
        self.setting = {"run": 0, "set": 0, "view": 0, "slot_base": 0, "position": 0,
                        "nco": [0] * CHANNELS, "shift": [0] * CHANNELS}
        self.previous_set = None
        self.decimation = [32] * CHANNELS
        self.lanes.table = [0] * TABLE_ENTRIES
        self.running = False
        self.stop_edge = None
        self.open_footprint = None
        self.calibrations = {}
        self.calibrator_busy = None
        self.arrivals = {}
        self.waiting = None
        self.crossing = None
        self.live = False

    def warn(self, text):
        self.result.warnings.append(text)

    def event(self, edge, bits, early=INTERNAL_SLACK, late=INTERNAL_SLACK):
        self.events.append((edge, bits, edge - early, edge + late))

    def ring_event(self, ring_edge, bits):
        first = self.time.clk_after(self.time.ring_time(ring_edge))
        edge = first + 2
        if edge < self.n and self.active[edge]:
            self.events.append((edge, bits, first - CROSSING_EARLY, first + CROSSING_LATE))

    # Main loop

    def execute(self):
        time = self.time
        ring_next = 0
        for k in range(self.n):
            clk_time = time.clk_time(k)
            while ring_next < self.n_ring and time.ring_time(ring_next) < clk_time:
                self.ring_edge(ring_next)
                ring_next += 1
            if not self.active[k]:
                if self.live:
                    self.reset(k)
                self.arrivals.pop(k, None)
                continue
            self.live = True
            if self.running and self.stop_edge is not None and k >= self.stop_edge:
                self.stop(k)
            if k in self.accepted_set:
                self.strobe(k)
            elif k in self.ignored_set:
                self.event(k, STROBE_IGNORED)
            if k in self.calibrations:
                self.calibrate(k, self.calibrations.pop(k))
            word = self.arrivals.pop(k, None)
            if word is not None:
                self.arrive(k, word)
            if self.waiting is not None and self.waiting.target == TARGET_CALIBRATION:
                if k >= self.calibrator_busy:
                    self.write_terms(k, self.waiting)
            if self.running and k >= self.lanes.first_entry:
                self.sequencer(k)
        while ring_next < self.n_ring:
            self.ring_edge(ring_next)
            ring_next += 1
        self.check_waits()
        return self.finish()

    def reset(self, k):
        self._reset_clk()

    # Footprints and settings

    def strobe(self, k):
        closing = self.open_footprint
        shadow = self.shadow
        setting = self.setting
        was_running = setting["run"]
        if shadow["set"] != setting["set"]:
            self.previous_set = setting["set"]
        for name in ("run", "set", "view", "slot_base", "position"):
            setting[name] = shadow[name]
        setting["nco"] = list(shadow["nco"])
        setting["shift"] = list(shadow["shift"])

        if closing is not None:
            closing.closed = k
            closing.samples = int(self.adc_prefix[k] - self.adc_prefix[closing.opened])
            if closing.run:
                closing.slot_base = setting["slot_base"]
                closing.position = setting["position"]
                closing.fp_id = len(self.reported)
                self.reported.append(closing)
                self.calibrations[k + CALIBRATION_START] = closing

        if setting["run"] and not was_running:
            self.running = True
            self.stop_edge = None
            self.lanes.start(k)
            for converter in self.converters:
                converter.start()
        elif was_running and not setting["run"]:
            first = self.lanes.first_entry
            rounds = -(-(k + STOP_MARGIN - first) // TABLE_ENTRIES)
            self.stop_edge = first + TABLE_ENTRIES * rounds

        footprint = Footprint(len(self.footprints), k, setting["view"], setting["run"])
        self.footprints.append(footprint)
        self.open_footprint = footprint
        if footprint.run:
            end = min(self._next_accepted(k), self._next_inactive(k), self.n)
            for channel, converter in enumerate(self.converters):
                cycles, samples_i, samples_q = converter.run(
                    k, end, setting["nco"][channel], setting["shift"][channel], self.decimation[channel],
                    self.adc_valid, self.adc_sample)
                self.lanes.add_outputs(channel, cycles, samples_i, samples_q, setting["set"], footprint)

    def _next_accepted(self, k):
        index = bisect_right(self.accepted, k)
        return self.accepted[index] if index < len(self.accepted) else self.n

    def stop(self, k):
        self.running = False
        self.lanes.previous = None
        if self.waiting is not None and self.waiting.target == TARGET_COEFFICIENT:
            self.write_coefficient(k, self.waiting)

    # Sequencer and integration

    def sequencer(self, p):
        idle, overrun, finished = self.lanes.entry(p, self.read_coefficient)
        if overrun is not None:
            self.event(p, 1 << (OVERRUN_SHIFT + overrun))
        if finished is not None:
            power, y_i, y_q = self.lanes.detection(finished)
            store = self.lanes.channels[finished.channel]
            footprint = store.footprints[finished.n]
            footprint.add(finished.channel, power)
            self.result.detections.append((finished.channel, finished.n, p, y_i, y_q, power))
            if footprint.calibrated:
                self.warn(f"detection of channel {finished.channel} output {finished.n} at cycle {p} "
                          f"comes after the calibration of its footprint")
        word = self.waiting
        if word is not None and word.target == TARGET_COEFFICIENT:
            if idle:
                self.write_coefficient(p, word)
            else:
                word.entries += 1
                if word.entries == COEFFICIENT_WAIT:
                    self.event(p, COEF_REFUSED, INTERNAL_SLACK + 2, INTERNAL_SLACK + 6)
                    word.refused_at = p
                    self.complete(p, word)
        if idle:
            self.idle_entries.append(p)

    def read_coefficient(self, address):
        word = self.coefficients.get(address)
        if word is None:
            if address not in self.unwritten:
                self.unwritten.add(address)
                self.warn(f"a pass reads coefficient word {address}, which was never written (taken as 0)")
            return 0
        return word

    def calibrate(self, k, footprint):
        view = footprint.view
        flags = 0
        for channel in range(CHANNELS):
            terms = self.terms.get((view << 2) | channel)
            if terms is None:
                self.warn(f"calibration at cycle {k} reads terms {(view << 2) | channel}, "
                          f"which were never written (taken as 0)")
                terms = 0
            gain = (terms >> 32) & 0xFFFFFFFF
            offset = signed(terms, 32)
            value, saturated = calibrate(footprint.sums[channel], gain, offset)
            footprint.values[channel] = value
            if footprint.detections[channel] == 0:
                flags |= 1 << channel
            if footprint.sum_saturated[channel]:
                flags |= 1 << (4 + channel)
            if saturated:
                flags |= 1 << (8 + channel)
        footprint.flags = flags
        footprint.calibrated = True
        # Waiting term writes go in at the latest end of the reads, 520 cycles after the strobe
        self.calibrator_busy = k + (CALIBRATION_END - CALIBRATION_START)
        self.calibrator_start = k

    # Ring domain

    def ring_edge(self, i):
        """Ring edge i, processed before the first clk edge after it."""
        if not self.receiver_active[i]:
            self.receiver.state = RingReceiver.WAIT_LOW
            if self.crossing is not None and not self.ring_active[i] and self.crossing.state == "clk":
                self.warn(f"ring reset at ring edge {i} while word of ring edge {self.crossing.ring_edge} "
                          f"waits in the clk domain")
            self.crossing = None
            return
        frame = int(self.inputs["ring_in_frame"][i])
        data = int(self.inputs["ring_in_data"][i])
        outcome = self.receiver.edge(frame, data)
        if outcome is None:
            return
        if outcome[0] == "truncated":
            self.ring_event(i, FRAME_TRUNCATED)
            return
        _, target, address, value = outcome
        word = RingWord(i, target, address, value)
        self.result.ring_words.append(word)
        previous = self.crossing
        if previous is not None:
            self.check_ready(i, previous)
            if previous.state != "done" or i < previous.ready:
                word.state = "dropped"
                self.ring_event(i, RING_DROPPED)
                return
        # The word is taken at the third clk edge after its last bit, once through the two-flop synchronizer
        time = self.time
        first = time.clk_after(time.ring_time(i))
        word.arrival = first + 2
        reset_time = self._ring_reset_after(i)
        if reset_time is not None and reset_time <= time.clk_time(first + 3):
            if reset_time <= time.clk_time(first):
                word.state = "cancelled"
                self.warn(f"word of ring edge {i} is dropped by the ring reset during its crossing")
                return
            self.warn(f"word of ring edge {i} is written although the ring reset comes during its crossing")
        if word.arrival < self.n:
            reset_edge = self._next_inactive(first - 1)
            if reset_edge <= first + 4:
                self.warn(f"word of ring edge {i} crosses next to an rst_n assertion at cycle {reset_edge}")
        self.crossing = word
        self.arrivals[word.arrival] = word

    def check_ready(self, i, previous):
        window = previous.done_window
        if window is None:
            return
        time = self.time
        low = time.ring_after(time.clk_time(window[0])) + 2
        high = time.ring_after(time.clk_time(window[1])) + 6
        if low <= i <= high:
            self.warn(f"word of ring edge {i} completes while the word of ring edge {previous.ring_edge} "
                      f"may still wait for memory (dropped or not depends on the memory wait)")

    def complete(self, k, word):
        """The clk side has finished with the word at edge k; the ring side is free a few ring cycles later."""
        # Acknowledge back, request low across and acknowledge low back again take four ring edges
        word.state = "done"
        word.done = k
        word.ready = self.time.ring_after(self.time.clk_time(k)) + 4
        if self.waiting is word:
            self.waiting = None

    # Clk side of ring words

    def arrive(self, k, word):
        word.state = "clk"
        target = word.target
        address = word.address
        value = word.value
        self.check_window(k, word)
        if target == TARGET_CONTROL:
            if address == CONTROL_RUN:
                self.shadow["run"] = value & 1
            elif address == CONTROL_SET:
                self.shadow["set"] = value & 7
            elif address == CONTROL_VIEW:
                if value & 3 == 3:
                    self.event(k, WRITE_REFUSED, INTERNAL_SLACK + 2, INTERNAL_SLACK + 6)
                else:
                    self.shadow["view"] = value & 3
            elif address == CONTROL_SLOT_BASE:
                self.shadow["slot_base"] = value & 63
            elif address == CONTROL_POSITION:
                self.shadow["position"] = value & 3
        elif target == TARGET_NCO and address < CHANNELS:
            self.shadow["nco"][address] = value & PHASE_MASK
        elif target == TARGET_SHIFT and address < CHANNELS:
            self.shadow["shift"][address] = value & 31
        # Addresses outside a target are ignored before any refusal
        elif target == TARGET_DECIMATION and address < CHANNELS:
            ratio = value & 0xFF
            if ratio < 31 or self.running:
                self.event(k, WRITE_REFUSED, INTERNAL_SLACK + 2, INTERNAL_SLACK + 6)
            else:
                self.decimation[address] = ratio + 1
        elif target == TARGET_SCHEDULE and address < TABLE_ENTRIES:
            if self.running:
                self.event(k, WRITE_REFUSED, INTERNAL_SLACK + 2, INTERNAL_SLACK + 6)
            else:
                self.lanes.table[address] = value & 0x3F
        elif target == TARGET_COEFFICIENT:
            coef_set = address >> 5
            if not self.running:
                self.write_coefficient(k, word)
                return
            # Refusal is decided once, on arrival
            if coef_set == self.setting["set"] or coef_set == self.previous_set:
                self.event(k, COEF_REFUSED, INTERNAL_SLACK + 2, INTERNAL_SLACK + 6)
                word.refused_at = k
                self.complete(k, word)
                return
            word.waited = k
            word.set_at_arrival = (self.setting["set"], self.previous_set)
            self.waiting = word
            return
        elif target == TARGET_CALIBRATION:
            if self.calibrator_busy is not None and self.calibrator_start <= k < self.calibrator_busy:
                word.waited = k
                earliest = max(k, self.calibrator_start + CHANNELS)
                word.done_window = (earliest, self.calibrator_busy + 2)
                self.waiting = word
                return
            self.write_terms(k, word)
            return
        self.complete(k, word)

    def write_coefficient(self, k, word):
        if word.waited is not None:
            current = (self.setting["set"], self.previous_set)
            if current != word.set_at_arrival and (word.address >> 5) in current:
                self.warn(f"coefficient word of ring edge {word.ring_edge} waited across a strobe and is "
                          f"written to set {word.address >> 5}, now in use")
            if k - word.waited > COEFFICIENT_WAIT - 10:
                self.warn(f"coefficient word of ring edge {word.ring_edge} found an idle entry near the "
                          f"end of its {COEFFICIENT_WAIT}-entry wait")
            word.done_window = (k - 4, k + 4)
        self.coefficients[word.address] = word.value & ((1 << 48) - 1)
        word.written_at = k
        self.complete(k, word)

    def write_terms(self, k, word):
        self.terms[word.address & 15] = word.value & ((1 << 64) - 1)
        word.written_at = k
        self.complete(k, word)

    def check_window(self, k, word):
        """Warns where the clock phase decides the outcome of a word."""
        time = self.time
        last_bit = time.ring_time(word.ring_edge)
        first = time.clk_after(last_bit)
        target = word.target
        shadowed = (target == TARGET_CONTROL and word.address <= CONTROL_POSITION) or \
            (target in (TARGET_NCO, TARGET_SHIFT) and word.address < CHANNELS)
        if shadowed:
            low = bisect_left(self.accepted, time.clk_after(last_bit - 1))
            for s in self.accepted[low:]:
                strobe_time = time.clk_time(s)
                if strobe_time - last_bit >= SETTING_WINDOW_PS:
                    break
                if strobe_time >= last_bit:
                    self.warn(f"setting word of ring edge {word.ring_edge} (target {target}, address "
                              f"{word.address}) falls inside the 1 us window of the strobe at cycle {s}")
            return
        near = first - CROSSING_EARLY, first + CROSSING_LATE
        if target in (TARGET_DECIMATION, TARGET_SCHEDULE, TARGET_COEFFICIENT):
            index = bisect_left(self.accepted, near[0])
            if index < len(self.accepted) and self.accepted[index] <= near[1]:
                self.warn(f"word of ring edge {word.ring_edge} (target {target}) arrives next to the strobe "
                          f"at cycle {self.accepted[index]}, where the running state may change")
            if self.stop_edge is not None and near[0] <= self.stop_edge <= near[1]:
                self.warn(f"word of ring edge {word.ring_edge} (target {target}) arrives next to the stop "
                          f"at cycle {self.stop_edge}")
        if target == TARGET_CALIBRATION:
            for start in list(self.calibrations) + ([self.calibrator_start] if self.calibrator_busy else []):
                if near[0] <= start <= near[1]:
                    self.warn(f"calibration word of ring edge {word.ring_edge} arrives next to the "
                              f"calibrator start at cycle {start}")

    def check_waits(self):
        """Refusals after 64 entries that an idle entry right after the bound could have avoided."""
        for word in self.result.ring_words:
            refused = getattr(word, "refused_at", None)
            if refused is None or word.waited is None:
                continue
            index = bisect_right(self.idle_entries, refused)
            if index < len(self.idle_entries) and self.idle_entries[index] <= refused + CROSSING_LATE:
                self.warn(f"coefficient word of ring edge {word.ring_edge} is refused just before an "
                          f"idle entry at cycle {self.idle_entries[index]}")

    # Readout and outputs

    def finish(self):
        result = self.result
        n = self.n
        active = self.active
        rst_n = self.inputs["rst_n"] != 0
        valid_in = (self.inputs["ro_in_valid"] != 0) & active
        data_in = np.where(active, self.inputs["ro_in_data"], 0)

        # Merge register before the own words
        merge_valid = np.zeros(n, dtype=bool)
        merge_data = np.zeros(n, dtype=np.int64)
        merge_valid[1:] = valid_in[:-1]
        merge_data[1:] = data_in[:-1]
        merge_valid &= active
        merge_data = np.where(active, merge_data, 0)
        merge_id = np.full(n, NO_FOOTPRINT, dtype=np.int64)

        # Own words and collisions
        statuses = []
        for footprint in self.reported:
            if not footprint.calibrated:
                continue
            base = footprint.closed + READOUT_DELAY + 1 + footprint.slot_base
            for slot in range(5):
                m = base + slot
                if m >= n or self._reset_between(footprint.closed, m):
                    break
                collided = m >= 1 and valid_in[m - 1]
                if collided:
                    self.events.append((m, SLOT_COLLISION, m, m))
                if slot < CHANNELS:
                    if not collided:
                        value = footprint.values[slot]
                        merge_valid[m] = True
                        merge_data[m] = readout_word(footprint.position, slot, footprint.view, value)
                        merge_id[m] = footprint.fp_id
                else:
                    statuses.append((m, footprint, not collided))
        merged = sorted(m for m, _, kept in statuses if kept)

        # Sticky flags, with the alternative placement of events next to a status word
        # A status word carries the events set before its merge cycle. An event whose slack window
        # straddles that cycle gives the word an alternative value, as does the word that follows.
        nominal = {}
        alternative = {}
        for edge, bits, early, late in self.events:
            target = self._status_for(edge, merged)
            choice = self._status_for(early, merged)
            if choice == target:
                choice = self._status_for(late, merged)
            if target is not None:
                nominal[target] = nominal.get(target, 0) | bits
            if choice is not None:
                alternative[choice] = alternative.get(choice, 0) | bits
        alt_ok = np.zeros(n, dtype=bool)
        alt_merge = merge_data.copy()
        for m, footprint, kept in statuses:
            if not kept:
                continue
            value = footprint.flags | nominal.get(m, 0)
            other = footprint.flags | alternative.get(m, 0)
            merge_valid[m] = True
            merge_data[m] = readout_word(footprint.position, 0, KIND_STATUS, value)
            alt_merge[m] = readout_word(footprint.position, 0, KIND_STATUS, other)
            merge_id[m] = footprint.fp_id
            alt_ok[m] = value != other
            footprint.status = value
            footprint.status_alternative = other

        # North port register and the sampled output
        def delayed(values, fill):
            shifted = np.full(n, fill, dtype=values.dtype)
            shifted[1:] = values[:-1]
            return shifted

        north_valid = delayed(merge_valid, False) & active
        north_data = np.where(active, delayed(merge_data, 0), 0)
        north_alt = np.where(active, delayed(alt_merge, 0), 0)
        north_alt_ok = delayed(alt_ok, False) & active
        north_id = np.where(north_valid, delayed(merge_id, NO_FOOTPRINT), NO_FOOTPRINT)
        result.ro_out_valid = (delayed(north_valid, False) & rst_n).astype(np.int64)
        result.ro_out_data = np.where(rst_n, delayed(north_data, 0), 0)
        result.alt_data = np.where(rst_n, delayed(north_alt, 0), 0)
        result.alt_ok = (delayed(north_alt_ok, False) & rst_n).astype(np.int64)
        result.fp_id = np.where(result.ro_out_valid != 0, delayed(north_id, NO_FOOTPRINT), NO_FOOTPRINT)

        strobe = (self.inputs["fp_in"] != 0) & active
        for _ in range(2):
            strobe = delayed(strobe, False) & active
        result.fp_out = (delayed(strobe, False) & rst_n).astype(np.int64)

        # Ring output
        frame, data, check = forward_ring(self.inputs["ring_in_frame"], self.inputs["ring_in_data"],
                                          self.ring_active, self.n_ring)
        result.ring_out_frame = frame
        result.ring_out_data = data
        result.ring_check = check

        # Footprints
        for footprint in self.reported:
            last = footprint.closed + READOUT_DELAY + 1 + footprint.slot_base + 4 + 2
            complete = footprint.calibrated and last < n and not self._reset_between(footprint.closed, last)
            detail = {"fp_id": footprint.fp_id, "samples": footprint.samples, "opened": footprint.opened,
                      "closed": footprint.closed, "view": footprint.view, "slot_base": footprint.slot_base,
                      "position": footprint.position, "sums": list(footprint.sums),
                      "detections": list(footprint.detections), "values": list(footprint.values),
                      "flags": footprint.flags, "status": getattr(footprint, "status", None),
                      "status_alternative": getattr(footprint, "status_alternative", None),
                      "first_slot_edge": footprint.closed + READOUT_DELAY + 3 + footprint.slot_base,
                      "complete": complete}
            result.footprint_details.append(detail)
            if complete:
                result.footprints.append((footprint.fp_id, footprint.samples))
        result.n_cycles = n
        result.n_ring_cycles = self.n_ring
        result.accepted_strobes = list(self.accepted)
        result.ignored_strobes = list(self.ignored)
        return result

    def _status_for(self, edge, merged):
        """The merged status word that carries an event set at edge, or None if a reset clears it first."""
        index = bisect_right(merged, edge)
        if index == len(merged):
            return None
        m = merged[index]
        if self._reset_between(edge, m):
            return None
        return m
