#!/usr/bin/env python3
"""Build the testbench cases of dbe, run the model on them and write tests/cases/."""

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

PERIOD_PS = 7142
RING_PERIOD_PS = 40000
SETTLE_PS = 1_150_000

# Shortest reset: 160 ns, four ring cycles
RESET_RING_CYCLES = 4
WORD_WIDTH = {0: 8, 1: 24, 2: 8, 3: 8, 4: 8, 5: 48, 6: 64}

# Control register addresses
RUN = 0
COEF_SET = 1
VIEW = 2
SLOT_BASE = 3
POSITION = 4

# Readout timing seen from fp_in
FIRST_SLOT = 3 + 576


class Case:
    """Port stimulus of one run: per-cycle clk inputs and per-ring-cycle ring inputs."""

    def __init__(self, name, cycles, ring_offset_ps, seed, perturb=None):
        self.name = name
        self.perturb = perturb or {}
        self.trials = {}
        self.cycles = cycles
        self.ring_offset_ps = ring_offset_ps
        self.rng = np.random.default_rng(seed)
        self.ring_cycles = (cycles * PERIOD_PS - ring_offset_ps) // RING_PERIOD_PS
        self.adc_valid = np.ones(cycles, dtype=np.int64)
        self.adc_data = np.zeros(cycles, dtype=np.int64)
        self.rst_n = np.ones(cycles, dtype=np.int64)
        self.fp_in = np.zeros(cycles, dtype=np.int64)
        self.ro_in_valid = np.zeros(cycles, dtype=np.int64)
        self.ro_in_data = np.zeros(cycles, dtype=np.int64)
        self.ring_rst_n = np.ones(self.ring_cycles, dtype=np.int64)
        self.ring_holds_rst_n = np.zeros(self.ring_cycles, dtype=np.int64)
        self.ring_frame = np.zeros(self.ring_cycles, dtype=np.int64)
        self.ring_data = np.zeros(self.ring_cycles, dtype=np.int64)
        self.ring_cursor = 0
        self.history_clk = 0
        self.history_ring = 0
        self.strobes = []
        self.span = (0, 0)
        self.checks = []

    def expect(self, check):
        """A check of the model's result that the case shows the effect it was built for."""
        self.checks.append(check)

    def trial(self, key, edge, first_cycle, last_cycle, free=False):
        """A ring word whose outcome the clock phase decides; its effect shows between the two cycles.
        A free trial has two outcomes even where the model gives one, because the specification leaves
        a duration open that the model fixes."""
        self.trials[key] = {"edge": edge, "window": (first_cycle, last_cycle), "free": free}
        return self.perturb.get(key)

    # Time base
    def clk_ps(self, k):
        return (k + 1) * PERIOD_PS

    def ring_ps(self, i):
        return self.ring_offset_ps + (i + 1) * RING_PERIOD_PS

    def clk_after_ps(self, ps):
        """First clk edge strictly after the time ps."""
        return ps // PERIOD_PS

    def ring_at_or_after_ps(self, ps):
        return max(0, -(-(ps - self.ring_offset_ps) // RING_PERIOD_PS) - 1)

    def ring_at_clk(self, k):
        return self.ring_at_or_after_ps(self.clk_ps(k))

    def settled_clk(self, ring_index, margin_ps=SETTLE_PS):
        """First clk edge at which a word ending at ring_index surely applies."""
        return self.clk_after_ps(self.ring_ps(ring_index) + margin_ps)

    # Resets
    def clk_reset(self, start, length):
        self.rst_n[start:start + length] = 0

    def ring_reset(self, start, length):
        self.ring_rst_n[start:start + length] = 0

    def ring_timed(self, i):
        """Whether rst_n may change at the input time of ring cycle i. The bench judges the outputs of
        clk edge k three quarters into the period before it, so a change must come after the edge
        before and before that point, with some room on both sides."""
        fraction = (self.ring_ps(i) - RING_PERIOD_PS // 2) % PERIOD_PS / PERIOD_PS
        return 0.05 <= fraction <= 0.70

    def exact_slot(self, i, length=RESET_RING_CYCLES):
        """First ring cycle at or after i from which rst_n can be held low for exactly length ring cycles."""
        while not (self.ring_timed(i) and self.ring_timed(i + length)):
            i += 1
        return i

    def clk_reset_exact(self, start, length=RESET_RING_CYCLES):
        """rst_n held low on the ring timeline, from the input time of ring cycle start for exactly
        length ring periods (160 ns at the shortest)."""
        assert self.ring_timed(start) and self.ring_timed(start + length), (self.name, start)
        self.ring_holds_rst_n[start:start + length] = 1

    def both_resets_exact(self, start, length=RESET_RING_CYCLES):
        self.clk_reset_exact(start, length)
        self.ring_reset(start, length)

    def release_edge(self, ring_index):
        """First clk edge that samples rst_n high after a reset on the ring timeline ends at ring_index."""
        return self.clk_after_ps(self.ring_ps(ring_index) - RING_PERIOD_PS // 2)

    # Footprint strobes and the chain from below
    def strobe(self, k, width=1):
        assert k >= 1 and self.fp_in[k - 1] == 0, (self.name, k)
        self.fp_in[k:k + width] = 1
        self.strobes.append(k)
        return k

    def word_from_below(self, k, data):
        self.ro_in_valid[k] = 1
        self.ro_in_data[k] = data

    def idle_data(self, start, stop, step=1):
        """Random ro_in_data without ro_in_valid, which must pass unchanged."""
        for k in range(start, stop, step):
            if not self.ro_in_valid[k]:
                self.ro_in_data[k] = int(self.rng.integers(0, 1 << 36))

    # Ring frames
    def header(self, target, address, count, hop=0, broadcast=0):
        return (broadcast << 23) | (hop << 20) | (target << 16) | ((address & 0xFF) << 8) | (count & 0xFF)

    def send(self, target, address, words, hop=0, broadcast=0, cut=None, extra=0, gap=2):
        """Put one frame on ring_in at the cursor, cut after `cut` bits or with `extra` bits after its
        words. Returns the ring cycle of the last bit of each whole word."""
        width = WORD_WIDTH.get(target, 8)
        bits = [(self.header(target, address, len(words) - 1, hop, broadcast) >> b) & 1 for b in range(24)]
        for word in words:
            bits += [(word >> b) & 1 for b in range(width)]
        if cut is not None:
            bits = bits[:cut]
        bits += [int(b) for b in self.rng.integers(0, 2, extra)]
        start = self.ring_cursor
        assert start >= 1 and self.ring_frame[start - 1] == 0, (self.name, start)
        end = start + len(bits)
        assert end < self.ring_cycles, (self.name, end, self.ring_cycles)
        self.ring_frame[start:end] = 1
        self.ring_data[start:end] = bits
        self.ring_cursor = end + gap
        self.last_word_end = end - 1
        return [start + 24 + (n + 1) * width - 1 for n in range(len(words))
                if 24 + (n + 1) * width <= len(bits)]

    def ring_idle_until(self, i):
        self.ring_cursor = max(self.ring_cursor, i)

    def ring_idle_until_clk(self, k):
        self.ring_idle_until(self.ring_at_clk(k))

    # Settings
    def control(self, **settings):
        names = {"run": RUN, "coef_set": COEF_SET, "view": VIEW, "slot_base": SLOT_BASE, "position": POSITION}
        values = {names[key]: value for key, value in settings.items()}
        first = min(values)
        last = max(values)
        current = getattr(self, "control_shadow", None) or {RUN: 0, COEF_SET: 0, VIEW: 0, SLOT_BASE: 0, POSITION: 0}
        words = []
        for address in range(first, last + 1):
            current[address] = values.get(address, current[address])
            words.append(current[address])
        self.control_shadow = current
        return self.send(0, first, words)

    def decimations(self, ratios):
        return self.send(2, 0, [ratio - 1 for ratio in ratios])

    def shifts(self, values):
        return self.send(3, 0, list(values))

    def nco_words(self, words):
        return self.send(1, 0, list(words))

    def schedule(self, passes):
        """passes: {first entry: channel}; each pass takes groups 0 to 7 on consecutive entries."""
        table = [0] * 64
        for entry, channel in passes.items():
            for group in range(8):
                table[(entry + group) % 64] = 0x20 | (channel << 3) | group
        return self.send(4, 0, table)

    def coefficients(self, coef_set, taps_by_channel):
        ends = []
        channels = sorted(taps_by_channel)
        runs = []
        for channel in channels:
            if runs and runs[-1][-1] == channel - 1:
                runs[-1].append(channel)
            else:
                runs.append([channel])
        for run in runs:
            words = []
            for channel in run:
                taps = taps_by_channel[channel]
                for group in range(8):
                    words.append(coefficient_word(taps, group))
            ends += self.send(5, (coef_set << 5) | (run[0] << 3), words)
        return ends

    def calibration(self, terms):
        """terms: {(view, channel): (gain, offset)}, written in runs of consecutive addresses."""
        ends = []
        addresses = sorted((view << 2) | channel for view, channel in terms)
        runs = []
        for address in addresses:
            if runs and runs[-1][-1] == address - 1:
                runs[-1].append(address)
            else:
                runs.append([address])
        for run in runs:
            words = [calibration_word(*terms[(address >> 2, address & 3)]) for address in run]
            ends += self.send(6, run[0], words)
        return ends

    # ADC
    def tones(self, start, stop, components, noise=0.0, valid=None):
        t = np.arange(start, stop)
        x = np.zeros(len(t))
        for amplitude, frequency, phase in components:
            x += amplitude * np.cos(2 * np.pi * frequency * t + phase)
        if noise:
            x += self.rng.normal(0.0, noise, len(t))
        self.adc_data[start:stop] = np.clip(np.rint(x), -128, 127).astype(np.int64)
        if valid is not None:
            self.adc_valid[start:stop] = valid


def rst_n_at_edges(case):
    """rst_n as each clk edge samples it, from the clk events and the ring timeline together."""
    times = (np.arange(case.cycles, dtype=np.int64) + 1) * PERIOD_PS
    ring = (times - case.ring_offset_ps - RING_PERIOD_PS // 2) // RING_PERIOD_PS
    inside = (ring >= 0) & (ring < case.ring_cycles)
    held = np.zeros(case.cycles, dtype=bool)
    held[inside] = case.ring_holds_rst_n[ring[inside]] != 0
    return np.where(held, 0, case.rst_n)


def model_stimulus(case):
    """The ports that the model sees. A random history before the first reset is replaced by quiet
    inputs, because after the reset the block must behave the same whatever came before."""
    quiet_clk = np.arange(case.cycles) < case.history_clk
    quiet_ring = np.arange(case.ring_cycles) < case.history_ring
    return {"rst_n": rst_n_at_edges(case), "adc_valid": np.where(quiet_clk, 0, case.adc_valid),
            "adc_data": np.where(quiet_clk, 0, case.adc_data), "fp_in": np.where(quiet_clk, 0, case.fp_in),
            "ro_in_valid": np.where(quiet_clk, 0, case.ro_in_valid),
            "ro_in_data": np.where(quiet_clk, 0, case.ro_in_data), "ring_rst_n": case.ring_rst_n,
            "ring_in_frame": np.where(quiet_ring, 0, case.ring_frame),
            "ring_in_data": np.where(quiet_ring, 0, case.ring_data), "ring_offset_ps": case.ring_offset_ps}


def coefficient_word(taps, group):
    word = 0
    for i in range(4):
        word |= (int(taps[4 * group + i]) & 0xFFF) << (12 * i)
    return word


def calibration_word(gain, offset):
    return ((gain & 0xFFFFFFFF) << 32) | (offset & 0xFFFFFFFF)


def lowpass_taps(cutoff, gain=2048, count=32, window_shift=0.0):
    """Windowed-sinc taps in 12 bits whose sum is exactly gain."""
    n = np.arange(count) - (count - 1) / 2 + window_shift
    h = np.sinc(2 * cutoff * n) * np.hamming(count)
    h = h / h.sum() * gain
    taps = np.clip(np.rint(h), -2048, 2047).astype(np.int64)
    taps[count // 2] += gain - taps.sum()
    assert -2048 <= taps[count // 2] <= 2047
    return [int(v) for v in taps]


def nco_word(frequency):
    return int(round(frequency * (1 << 24))) % (1 << 24)


REFERENCE_PASSES = {0: 0, 8: 1, 16: 2, 24: 3, 32: 0, 40: 1, 48: 2}
REFERENCE_DECIMATIONS = [32, 32, 32, 64]
REFERENCE_SHIFTS = [16, 16, 16, 19]
REFERENCE_FREQUENCIES = [0.1093, 0.1772, 0.2318, 0.3141]


def reference_taps():
    return {0: lowpass_taps(0.30), 1: lowpass_taps(0.25, window_shift=0.5), 2: lowpass_taps(0.35),
            3: lowpass_taps(0.20)}


def scene_terms(case, views=(0,), channels=range(4)):
    terms = {}
    for view in views:
        for channel in channels:
            gain = int(case.rng.integers(1 << 31, 1 << 32))
            offset = int(case.rng.integers(-4096, 4096))
            terms[(view, channel)] = (gain, offset)
    return terms


def reference_signal(case, start, stop, amplitude=30.0, noise=6.0, valid=None, frequencies=None,
                     decimations=None, spread=0.2):
    """One tone inside the passband of each channel, plus noise."""
    components = []
    for frequency, ratio in zip(frequencies or REFERENCE_FREQUENCIES, decimations or REFERENCE_DECIMATIONS):
        offset = float(case.rng.uniform(-spread, spread)) / ratio
        components.append((amplitude, frequency + offset, float(case.rng.uniform(0, 2 * np.pi))))
    case.tones(start, stop, components, noise=noise, valid=valid)


def start_of_case(case, clk_cycles=30, ring_cycles=6, ring_start=2):
    """Both resets high until every synchronizer holds ones, then asserted once, then frame low.
    In a simulation from a random state, a synchronizer that starts at 0 gives no falling reset edge,
    and a register behind a closed clock gate keeps its random value. rst_n also has a synchronizer
    on the ring clock, so it stays high past the second ring edge."""
    clk_start = max(4, case.clk_after_ps(case.ring_ps(ring_start - 1)) + 1)
    case.clk_reset(clk_start, clk_cycles)
    case.ring_reset(ring_start, ring_cycles)
    case.ring_cursor = max(ring_start + ring_cycles, case.ring_at_clk(clk_start + clk_cycles)) + 4


def reference_setup(case, taps=None, terms=None, slot_base=5, position=1, passes=None,
                    decimations=None, shifts=None, frequencies=None, coef_set=0, view=0, run=1):
    case.decimations(decimations or REFERENCE_DECIMATIONS)
    case.shifts(shifts or REFERENCE_SHIFTS)
    case.nco_words([nco_word(f) for f in (frequencies or REFERENCE_FREQUENCIES)])
    case.schedule(REFERENCE_PASSES if passes is None else passes)
    case.coefficients(coef_set, taps or reference_taps())
    case.calibration(terms if terms is not None else scene_terms(case))
    return case.control(run=run, coef_set=coef_set, view=view, slot_base=slot_base, position=position)


def words_from_below(case, strobe, slots, position):
    """Words of a lower instance in the given slots of the footprint closed at strobe."""
    for slot in slots:
        k = strobe + 576 + slot
        data = (position << 34) | (int(case.rng.integers(0, 4)) << 32) | int(case.rng.integers(0, 1 << 32))
        case.word_from_below(k, data)


# Cases

def case_workload(perturb=None):
    case = Case("workload", 36800, 17313, seed=101, perturb=perturb)
    start_of_case(case)
    reference_signal(case, 0, case.cycles)
    last = reference_setup(case, slot_base=5, position=1)
    start = case.strobe(case.settled_clk(last[-1]), width=2)
    strobe = start
    for length in [2100, 1900, 2300, 1750, 2200, 2050, 1980, 2400, 1850, 2120]:
        words_from_below(case, strobe, range(0, 5), 0)
        strobe = case.strobe(strobe + length, width=1 + length % 3)
    words_from_below(case, strobe, range(0, 5), 0)
    case.span = (start, strobe)
    check_room(case, strobe, 5)
    return case


def case_strobe_phases(perturb=None):
    case = Case("strobe_phases", 57400, 29711, seed=202, perturb=perturb)
    start_of_case(case)
    reference_signal(case, 0, case.cycles, amplitude=40.0)
    terms = {(0, channel): ((1 << 32) - 1 - 4099 * channel, int(case.rng.integers(-1000, 1000)))
             for channel in range(4)}
    last = reference_setup(case, terms=terms, slot_base=20, position=2)
    start = case.strobe(case.settled_clk(last[-1]))
    strobe = start
    phases = set()
    for _ in range(64):
        strobe = case.strobe(strobe + 645)
        phases.add((strobe - start - 16) % 64)
    assert len(phases) == 64
    check_room(case, strobe, 20)
    return case


def case_startup(perturb=None):
    case = Case("startup", 22800, 5503, seed=303, perturb=perturb)
    start_of_case(case)
    taps = reference_taps()
    del taps[3]
    decimations = [32, 256, 100, 32]
    case.decimations(decimations)
    case.shifts([16, 25, 20, 16])
    case.nco_words([nco_word(f) for f in REFERENCE_FREQUENCIES])
    case.schedule({0: 0, 32: 0, 8: 1, 16: 2})
    case.coefficients(0, taps)
    case.calibration(scene_terms(case))
    reference_signal(case, 0, case.cycles, amplitude=40.0, noise=2.0, decimations=decimations, spread=0.02)

    # A footprint opened with run = 0 is never reported
    first = case.strobe(case.ring_at_clk(0) + 400)
    last = case.control(run=1, slot_base=33, position=3)
    start = case.strobe(max(first + 700, case.settled_clk(last[-1])))

    # Channel 1 at R = 256 sees one sample in four, so some footprints hold no output of it
    sparse = np.zeros(3600, dtype=np.int64)
    sparse[::4] = 1
    case.adc_valid[start:start + 3600] = sparse
    strobe = start
    for length in [700, 650, 900, 640, 1200]:
        strobe = case.strobe(strobe + length)
    case.ring_idle_until_clk(strobe + 50)
    last = case.control(run=0)
    stop = case.strobe(max(strobe + 800, case.settled_clk(last[-1])))

    # Restart with other data: the first passes must not see the first run's samples
    idle = case.strobe(stop + 700)
    case.ring_idle_until_clk(idle + 30)
    case.decimations([48])
    case.shifts([17])
    case.nco_words([nco_word(0.05)])
    last = case.control(run=1)
    restart = case.strobe(max(idle + 700, case.settled_clk(last[-1])))
    case.tones(restart - 200, case.cycles, [(90.0, 0.0512, 0.3), (30.0, REFERENCE_FREQUENCIES[2], 1.0)], noise=3.0)
    strobe = restart
    for length in [641, 700, 800]:
        strobe = case.strobe(strobe + length)
    check_room(case, strobe, 33)
    return case


def case_settings(perturb=None):
    case = Case("settings", 26900, 11071, seed=404, perturb=perturb)
    start_of_case(case)
    taps0 = {0: lowpass_taps(0.30), 1: lowpass_taps(0.22)}
    taps1 = {0: lowpass_taps(0.12, gain=1900), 1: lowpass_taps(0.40, gain=2047)}
    case.decimations([32, 64, 32, 32])
    case.shifts([16, 19, 16, 16])
    case.nco_words([nco_word(f) for f in REFERENCE_FREQUENCIES])
    case.schedule({0: 0, 32: 0, 16: 1})
    case.coefficients(0, taps0)
    case.calibration(scene_terms(case, views=(0, 1, 2)))
    last = case.control(run=1, coef_set=0, view=0, slot_base=12, position=3)
    reference_signal(case, 0, case.cycles, amplitude=35.0, decimations=[32, 64, 32, 32])
    start = case.strobe(case.settled_clk(last[-1]))

    # Second set loaded while running, in idle entries
    case.ring_idle_until_clk(start + 40)
    last = case.coefficients(1, taps1)
    strobe = case.strobe(case.settled_clk(last[-1]))

    steps = [
        (5, [("nco", 0, nco_word(0.1101)), ("shift", 0, 15)]),
        (23, [("control", {"view": 1}), ("nco", 1, nco_word(0.1785))]),
        (61, [("control", {"view": 2, "slot_base": 40, "position": 0})]),
        (2, [("control", {"coef_set": 1, "view": 0})]),
        (3, [("coef", 1, 0, 3), ("coef", 0, 1, 5)]),
        (14, [("control", {"coef_set": 0}), ("coef", 2, 0, 0)]),
        (48, [("control", {"position": 1}), ("control", {"position": 2, "slot_base": 0})]),
    ]
    for offset, writes in steps:
        case.ring_idle_until_clk(strobe + 3)
        case.ring_idle_until(case.ring_cursor + offset)
        for write in writes:
            if write[0] == "nco":
                last = case.send(1, write[1], [write[2]])
            elif write[0] == "shift":
                last = case.send(3, write[1], [write[2]])
            elif write[0] == "control":
                last = case.control(**write[1])
            else:
                _, coef_set, channel, group = write
                word = coefficient_word([int(v) for v in case.rng.integers(-2048, 2048, 32)], group)
                last = case.send(5, (coef_set << 5) | (channel << 3) | group, [word])
        strobe = case.strobe(max(strobe + 760, case.settled_clk(last[-1])), width=1 + offset % 4)

    # A word 0.5 us before the strobe may apply at either strobe
    advance = {"early": 1_300_000, "late": -300_000}.get(case.perturb.get("window"), 500_000)
    target = strobe + 800
    end = case.ring_at_or_after_ps(case.clk_ps(target) - advance) - 1
    case.ring_idle_until(end - 31)
    last = case.control(position=3)
    assert last[-1] == end
    strobe = case.strobe(target)
    case.trial("window", end, strobe, strobe + 700)

    # Stop with passes pending, then a footprint that is not reported
    case.ring_idle_until_clk(strobe + 20)
    last = case.control(run=0, view=1)
    stop = case.strobe(max(strobe + 700, case.settled_clk(last[-1])))
    strobe = case.strobe(stop + 900)
    check_room(case, stop, 0)
    return case


def case_strobes(perturb=None):
    case = Case("strobes", 14600, 23957, seed=505, perturb=perturb)
    start_of_case(case)
    case.decimations([32])
    case.shifts([16])
    case.nco_words([nco_word(0.1093)])
    case.schedule({0: 0, 32: 0})
    case.coefficients(0, {0: lowpass_taps(0.3)})
    case.calibration(scene_terms(case))
    reference_signal(case, 0, case.cycles, amplitude=50.0)

    # While stopped: the first strobe is accepted, the next one ignored
    first = case.strobe(case.ring_at_clk(0) + 200)
    case.strobe(first + 300)
    last = case.control(run=1, slot_base=2, position=1)
    start = case.strobe(max(first + 640, case.settled_clk(last[-1])))

    s1 = case.strobe(start + 640)
    case.strobe(s1 + 639)
    s2 = case.strobe(s1 + 641)
    s3 = case.strobe(s2 + 700, width=2)
    case.strobe(s3 + 3)
    s4 = case.strobe(s3 + 660, width=900)
    s5 = case.strobe(s4 + 1000)
    s6 = case.strobe(s5 + 640, width=5)
    for delay in (100, 200, 639):
        case.strobe(s6 + delay)
    s7 = case.strobe(s6 + 645)
    s8 = case.strobe(s7 + 641, width=3)
    check_room(case, s8, 2)
    return case


def restore_channel0(case, run=1, slot_base=0, position=0, view=0):
    """Settings of a one-channel plan again after rst_n."""
    case.control_shadow = None
    case.shifts([16])
    case.nco_words([nco_word(0.1093)])
    case.send(4, 0, [0x20 | group for group in range(8)])
    case.send(4, 32, [0x20 | group for group in range(8)])
    return case.control(run=run, coef_set=0, view=view, slot_base=slot_base, position=position)


# Resets of exactly the shortest length

def random_history(case, rng, broadcast=0):
    """A random setup and run from the start of the case, with random samples, strobes and chain
    words, ending in random ring bits. Returns the ring cycle from which a reset of exactly 160 ns
    ends it, while the calibrator reads or the words of the closed footprint leave. The model sees
    quiet inputs before that reset."""
    case.ring_cursor = 2
    case.send(2, 0, [int(v) - 1 for v in rng.integers(32, 97, 4)], broadcast=broadcast)
    case.send(3, 0, [int(v) for v in rng.integers(10, 22, 4)], broadcast=broadcast)
    case.send(1, 0, [int(v) for v in rng.integers(0, 1 << 24, 4)], broadcast=broadcast)
    channels = [int(v) for v in rng.integers(0, 4, 2)]
    table = [0x20 | (channels[entry // 8] << 3) | (entry % 8) for entry in range(16)]
    case.send(4, 0, table, broadcast=broadcast)
    taps = [int(v) for v in rng.integers(-2048, 2048, 32)]
    case.send(5, channels[0] << 3, [coefficient_word(taps, group) for group in range(8)], broadcast=broadcast)
    last = case.send(0, RUN, [1, 0, int(rng.integers(0, 3)), int(rng.integers(0, 60)), int(rng.integers(0, 4))],
                     broadcast=broadcast)
    strobe = case.strobe(case.settled_clk(last[-1]))
    for _ in range(2):
        case.fp_in[strobe + int(rng.integers(50, 600))] = 1
        strobe = case.strobe(strobe + int(rng.integers(641, 900)))
    start = case.exact_slot(case.ring_at_clk(strobe + int(rng.integers(300, 650))))
    case.history_ring = start
    case.history_clk = case.release_edge(start)
    end = case.history_clk

    # Samples, chain words and ring bits at random
    case.adc_data[:end] = rng.integers(-128, 128, end)
    case.adc_valid[:end] = rng.random(end) < 0.85
    for k in np.nonzero(rng.random(end) < 0.02)[0]:
        if k > 0:
            case.word_from_below(int(k), int(rng.integers(0, 1 << 36)))
    case.idle_data(1, end, 7)
    first = max(case.ring_cursor, start - 40)
    runs = np.repeat(rng.integers(0, 2, (start + 2 - first + 4) // 5), 5)
    case.ring_frame[first:start + 2] = runs[:start + 2 - first]
    case.ring_frame[start + 2:start + RESET_RING_CYCLES + 2] = 0
    case.ring_data[first:start + 2] = rng.integers(0, 2, start + 2 - first)
    case.control_shadow = None
    return start


def first_cycle_accesses(case, release, data=0x2_0000_0000):
    """Chain words from the last edge that samples rst_n low to the first edge that takes inputs,
    and a strobe at that edge."""
    for k in range(release - 1, release + 3):
        case.word_from_below(k, data | k)
    return case.strobe(release + 2)


def crossing_sweep(case, kind, gains, offsets=range(8), broadcast=0):
    """One calibration word per offset, each to its own {view, channel}, and a reset of exactly the
    shortest length asserted that many ring cycles after the word's last bit, so that the resets meet
    every ring cycle of the word's four-phase handshake. kind is "clk" (rst_n), "ring" (ring_rst_n)
    or "both". Returns (offset, view, last bit) per word."""
    points = []
    for n, offset in enumerate(offsets):
        view, channel = divmod(n, 4)
        value = int(case.rng.integers(-(1 << 24), 1 << 24))
        choice = case.perturb.get(("sweep", kind, offset))
        bits = 24 + 64
        cursor = case.ring_cursor
        if kind != "ring":
            cursor = case.exact_slot(cursor + bits - 1 + offset) - bits + 1 - offset
        case.ring_idle_until(cursor)
        word = calibration_word(gains[(view, channel)], value)
        last = case.send(6, (view << 2) | channel, [word], broadcast=broadcast)[-1]

        # Variants move the reset before the last bit or past the end of the handshake, and leave
        # every frame where it was
        if choice == "early":
            start = last - 3
            while kind != "ring" and not (case.ring_timed(start) and case.ring_timed(start + RESET_RING_CYCLES)):
                start -= 1
        elif choice == "late":
            start = case.exact_slot(last + 9) if kind != "ring" else last + 9
        else:
            start = last + offset
        if kind == "clk":
            case.clk_reset_exact(start)
        elif kind == "ring":
            case.ring_reset(start, RESET_RING_CYCLES)
        else:
            case.both_resets_exact(start)
        case.ring_idle_until(last + 24)
        points.append((offset, view, last))

    # A word written just before rst_n must not be written again after it: a position word with
    # the reset in the third ring cycle after its last bit, while its request is still high (in
    # the pair, the second for the north block). The readout leaves the position at its reset value.
    if kind != "ring":
        cursor = case.exact_slot(case.ring_cursor + 31 + 3) - 31 - 3
        case.ring_idle_until(cursor)
        last = case.send(0, POSITION, [3], broadcast=broadcast)[-1]
        if kind == "clk":
            case.clk_reset_exact(last + 3)
        else:
            case.both_resets_exact(last + 3)
        case.ring_idle_until(last + 24)
    case.expect(lambda result: check_sweep(case.name, kind, points, result))
    return points


def check_sweep(name, kind, points, result, delay=0):
    """A reset at the word's last bit drops it, one from the second ring cycle on leaves it written.
    delay is the ring cycles by which the block sees the word after the case's input."""
    written = {word.ring_edge for word in result.ring_words if getattr(word, "written_at", None) is not None}
    for offset, _, last in points:
        if offset != 1 + delay:
            assert (last + delay in written) == (offset > 1 + delay), (name, kind, offset, delay)


def taken_between(result, first, last):
    """Ring words that the model took with their last bit between these ring edges."""
    return [word for word in result.ring_words if first <= word.ring_edge <= last]


def reported_from(result, first, last):
    """Reported footprints opened between these cycles."""
    return [d for d in result.footprint_details if d["complete"] and first <= d["opened"] <= last]


def not_taken(case, label, last, idle, strobe):
    """A check that the frame ending at ring edge last is not taken, that the strobe at idle is
    accepted and that no footprint opened up to strobe is reported."""
    def check(result):
        assert not taken_between(result, last - 70, last), (case.name, label, "frame taken")
        assert idle in result.accepted_strobes, (case.name, label, "strobe not accepted")
        assert not reported_from(result, idle - 100, strobe), (case.name, label, "footprint reported")
    return check


def sweep_readout(case, kind, points, slot_base, position=None):
    """Footprints in views 0 and 1, whose values show which sweep words were written. After rst_n
    the position is not written again, so it must read 0."""
    if kind == "ring":
        last = case.control(run=1, view=0, slot_base=slot_base, position=position)
    else:
        case.control_shadow = None
        last = case.control(run=1, view=0, slot_base=slot_base)
    first = case.strobe(case.settled_clk(last[-1]))
    case.ring_idle_until_clk(first + 10)
    last = case.control(view=1)
    second = case.strobe(max(first + 640, case.settled_clk(last[-1])))
    third = case.strobe(second + 640)
    for offset, view, edge in points:
        case.trial(("sweep", kind, offset), edge, first, third + 700)
    if kind != "ring":
        case.expect(lambda result: check_position(case.name, result, first, third))
    return third


def check_position(name, result, first, last):
    """The footprints closed from first to last are reported with position 0."""
    closed = [d for d in result.footprint_details if first < d["closed"] <= last]
    assert len(closed) == 2 and all(d["complete"] and d["position"] == 0 for d in closed), (name, "position")


def case_ring_reset(perturb=None):
    case = Case("ring_reset", 30500, 31337, seed=606, perturb=perturb)
    start_of_case(case)
    terms = scene_terms(case, views=(0, 1, 2))
    case.calibration(terms)
    last = case.control(run=1, slot_base=7, position=0)
    strobe = case.strobe(case.settled_clk(last[-1]))

    # Ring reset in each ring cycle around a word's crossing
    for shift in range(-2, 10):
        case.ring_idle_until_clk(strobe + 30)
        case.control(position=0)
        position = 1 + (shift + 2) % 3
        last = case.control(position=position)
        reset = last[-1] + {"early": -4, "late": 14}.get(case.perturb.get(("ring", shift)), shift)
        case.ring_reset(reset, 5)
        case.ring_idle_until(last[-1] + 24)
        strobe = case.strobe(max(strobe + 700, case.settled_clk(last[-1] + 24)))
        case.trial(("ring", shift), last[-1], strobe, strobe + 700)

    # Ring reset in mid-frame while the frame goes on
    case.ring_idle_until_clk(strobe + 30)
    offsets = [int(v) for v in case.rng.integers(-(1 << 20), 1 << 20, 4)]
    ends = case.calibration({(0, channel): (terms[(0, channel)][0], offsets[channel]) for channel in range(3)})
    case.ring_reset(ends[1] + 30, 4)
    case.ring_idle_until(ends[-1] + 3)
    last = case.calibration({(0, 3): (terms[(0, 3)][0], offsets[3])})
    strobe = case.strobe(max(strobe + 700, case.settled_clk(last[-1])))

    # Truncated frames: in the header, in a word, and a frame with bits past its last word
    case.ring_idle_until_clk(strobe + 30)
    case.send(0, POSITION, [1], cut=10)
    strobe = case.strobe(max(strobe + 700, case.settled_clk(case.last_word_end)))
    case.ring_idle_until_clk(strobe + 30)
    case.send(0, VIEW, [1, 5, 2], cut=24 + 8 + 3)
    strobe = case.strobe(max(strobe + 700, case.settled_clk(case.last_word_end)))
    case.ring_idle_until_clk(strobe + 30)
    case.send(0, VIEW, [2], extra=13)
    case.send(0, POSITION, [1, 2], hop=2, cut=24 + 8 + 3)
    strobe = case.strobe(max(strobe + 700, case.settled_clk(case.last_word_end)))

    # Hop, broadcast, ignored targets and addresses, high bits and address wrap
    case.ring_idle_until_clk(strobe + 10)
    case.send(0, POSITION, [3], hop=1)
    case.send(0, VIEW, [0], hop=0)
    case.send(0, POSITION, [0xFD], hop=5, broadcast=1)
    case.send(9, 0, [0x55, 0xAA])
    case.send(0, 5, [1, 1, 1])
    case.send(1, 4, [0x123456])
    strobe = case.strobe(max(strobe + 700, case.settled_clk(case.last_word_end)))
    case.ring_idle_until_clk(strobe + 10)
    case.send(6, 0x15, [calibration_word(terms[(1, 1)][0], 777)])
    case.send(6, 0xFF, [calibration_word(5, 6), calibration_word(terms[(0, 0)][0], -4242)])
    case.send(0, VIEW, [0xFD], hop=7)
    case.send(0, VIEW, [0x11, 0xC1], broadcast=1, hop=2)
    strobe = case.strobe(max(strobe + 700, case.settled_clk(case.last_word_end)))
    strobe = case.strobe(strobe + 700)

    # ring_rst_n of exactly four ring cycles in each ring cycle of a word's crossing, while running
    case.ring_idle_until_clk(strobe + 700)
    points = crossing_sweep(case, "ring", {key: gain for key, (gain, _) in terms.items()})
    strobe = sweep_readout(case, "ring", points, slot_base=7, position=0)
    check_room(case, strobe, 7)
    return case


def case_clk_reset(perturb=None):
    case = Case("clk_reset", 53500, 7919, seed=707, perturb=perturb)
    start_of_case(case)
    terms = scene_terms(case, views=(0, 1))
    case.calibration(terms)
    last = case.control(run=1, slot_base=3, position=2)
    strobe = case.strobe(case.settled_clk(last[-1]))
    strobe = case.strobe(strobe + 800)

    # rst_n in mid-traffic and mid-frame, with accesses right after it
    case.ring_idle_until_clk(strobe + 20)
    offsets = [int(v) for v in case.rng.integers(-(1 << 20), 1 << 20, 4)]
    ends = case.calibration({(0, channel): (terms[(0, channel)][0], offsets[channel]) for channel in range(3)})
    reset = case.clk_after_ps(case.ring_ps(ends[1] - 20))
    for k in range(reset - 6, reset + 50, 7):
        case.word_from_below(k, int(case.rng.integers(0, 1 << 36)))
    case.idle_data(reset - 10, reset + 60)
    case.clk_reset(reset, 40)
    release = reset + 40
    case.word_from_below(release + 1, 0x9_1234_5678)
    case.word_from_below(release + 2, 0xA_8765_4321)
    first = case.strobe(release + 2)
    case.ring_idle_until(ends[-1] + 3)
    case.calibration({(0, 3): (terms[(0, 3)][0], offsets[3])})
    case.control_shadow = None
    last = case.control(run=1, slot_base=3, position=2)
    strobe = case.strobe(max(first + 700, case.settled_clk(last[-1])))
    strobe = case.strobe(strobe + 700)

    # rst_n in each cycle of a word's crossing, eight words to a batch
    shifts = list(range(-3, 37))
    for batch in range(0, len(shifts), 8):
        case.ring_idle_until_clk(strobe + 700)
        edges = []
        for n, shift in enumerate(shifts[batch:batch + 8]):
            view, channel = divmod(n, 4)
            offset = int(case.rng.integers(-(1 << 24), 1 << 24))
            last = case.calibration({(view, channel): (terms[(view, channel)][0], offset)})
            edge = case.clk_after_ps(case.ring_ps(last[-1]))
            reset = edge + {"early": -30, "late": 60}.get(case.perturb.get(("crossing", shift)), shift)
            case.clk_reset(reset, 24)
            case.ring_idle_until(case.ring_at_clk(edge + 60 + 24) + 6)
            edges.append((shift, view, last[-1]))
        case.control_shadow = None
        last = case.control(run=1, view=0, slot_base=3, position=2)
        first = case.strobe(case.settled_clk(last[-1]))
        case.ring_idle_until_clk(first + 10)
        last = case.control(view=1)
        second = case.strobe(max(first + 640, case.settled_clk(last[-1])))
        strobe = case.strobe(second + 640)
        for shift, view, edge in edges:
            closing = second if view == 0 else strobe
            case.trial(("crossing", shift), edge, closing, closing + 700)

    # rst_n of exactly 160 ns in each ring cycle of a word's crossing
    case.ring_idle_until_clk(strobe + 700)
    points = crossing_sweep(case, "clk", {key: gain for key, (gain, _) in terms.items()})
    strobe = sweep_readout(case, "clk", points, slot_base=3)
    check_room(case, strobe, 3)
    return case


def case_both_resets(perturb=None):
    case = Case("both_resets", 46000, 2713, seed=808, perturb=perturb)

    # A random run, ended by both resets together for exactly 160 ns, with accesses right after
    # them. A frame in the first ring cycle that takes inputs is not taken, so no run starts.
    start = random_history(case, np.random.default_rng(8081))
    case.both_resets_exact(start)
    idle = first_cycle_accesses(case, case.release_edge(start + RESET_RING_CYCLES))
    case.ring_cursor = start + RESET_RING_CYCLES + 2
    last = case.control(run=1, slot_base=9, position=2)
    strobe = case.strobe(max(idle + 640, case.settled_clk(last[-1])))
    strobe = case.strobe(strobe + 640)
    case.expect(not_taken(case, "history", last[-1], idle, strobe))

    # Both resets at the shortest length on the clk grid: 23 clk cycles and 4 ring cycles
    start_of_case(case, clk_cycles=23, ring_cycles=4, ring_start=case.ring_at_clk(strobe + 700))
    case.coefficients(0, {0: lowpass_taps(0.28)})
    case.calibration(scene_terms(case))
    last = restore_channel0(case, slot_base=30, position=3)
    reference_signal(case, case.history_clk, case.cycles, amplitude=60.0)
    strobe = case.strobe(case.settled_clk(last[-1]))
    strobe = case.strobe(strobe + 700)

    # rst_n alone, with a word and a strobe in the first cycle after it
    reset = strobe + 300
    case.clk_reset(reset, 23)
    case.word_from_below(reset + 22, 0x3_0000_0001)
    case.word_from_below(reset + 24, 0x3_0000_0002)
    case.word_from_below(reset + 25, 0x3_0000_0003)
    first = case.strobe(reset + 25)
    case.ring_idle_until_clk(reset + 60)
    last = restore_channel0(case, slot_base=30, position=3)
    strobe = case.strobe(max(first + 640, case.settled_clk(last[-1])))
    strobe = case.strobe(strobe + 700)

    # ring_rst_n alone in mid-frame; a frame in the first ring cycle after it is not taken
    case.ring_idle_until_clk(strobe + 10)
    start_bit = case.ring_cursor
    case.send(0, POSITION, [1, 0, 0], cut=31)
    case.ring_reset(start_bit + 30, 4)
    case.ring_cursor = start_bit + 30 + 4 + 2
    case.send(0, POSITION, [2])
    case.ring_reset(case.ring_cursor + 10, 4)
    case.ring_cursor += 10 + 4 + 3
    last = case.send(0, SLOT_BASE, [40])
    strobe = case.strobe(max(strobe + 700, case.settled_clk(last[-1])))
    strobe = case.strobe(strobe + 700)

    # Both together in mid-traffic, after the last report
    case.ring_idle_until_clk(strobe + 650)
    start_bit = case.ring_cursor
    case.send(6, 0, [calibration_word(1 << 31, 99)])
    reset = case.clk_after_ps(case.ring_ps(start_bit + 40))
    case.clk_reset(reset, 23)
    case.ring_reset(case.ring_at_clk(reset), 4)
    case.word_from_below(reset + 10, 0x1_2345_6789)
    case.ring_idle_until(case.ring_at_clk(reset + 23) + 8)
    last = restore_channel0(case, slot_base=30, position=3)
    strobe = case.strobe(max(reset + 700, case.settled_clk(last[-1])))
    strobe = case.strobe(strobe + 700)

    # Overlapping: ring_rst_n first, rst_n two ring cycles later, ring released first
    ring_start = case.ring_at_clk(strobe + 650)
    case.ring_reset(ring_start, 4)
    reset = case.clk_after_ps(case.ring_ps(ring_start + 2))
    case.clk_reset(reset, 23)
    case.ring_idle_until(case.ring_at_clk(reset + 23) + 8)
    last = restore_channel0(case, slot_base=12, position=1)
    strobe = case.strobe(max(reset + 700, case.settled_clk(last[-1])))
    strobe = case.strobe(strobe + 700)

    # rst_n alone for exactly 160 ns while running and in a frame, with accesses right after it.
    # A frame in the first ring cycle in which the receiver takes inputs is not taken.
    start = case.exact_slot(max(case.ring_cursor, case.ring_at_clk(strobe + 650)) + 16)
    case.ring_idle_until(start - 15)
    case.send(0, POSITION, [2, 0], cut=17)
    case.clk_reset_exact(start)
    idle = first_cycle_accesses(case, case.release_edge(start + RESET_RING_CYCLES), 0x2_1000_0000)
    case.ring_cursor = start + RESET_RING_CYCLES + 2
    case.control_shadow = None
    last = case.control(run=1, slot_base=20, position=0)
    strobe = case.strobe(max(idle + 640, case.settled_clk(last[-1])))
    strobe = case.strobe(strobe + 640)
    case.expect(not_taken(case, "rst_n", last[-1], idle, strobe))

    # Again, with a frame in the second ring cycle, which is taken
    start = case.exact_slot(case.ring_at_clk(strobe + 700))
    case.clk_reset_exact(start)
    idle = first_cycle_accesses(case, case.release_edge(start + RESET_RING_CYCLES), 0x2_2000_0000)
    case.ring_cursor = start + RESET_RING_CYCLES + 3
    last = restore_channel0(case, slot_base=20, position=0)
    begin = case.strobe(max(idle + 640, case.settled_clk(last[-1])))
    strobe = case.strobe(begin + 700)

    def taken(result, first=start + RESET_RING_CYCLES + 3, begin=begin):
        assert any(word.ring_edge == first + 31 for word in result.ring_words), (case.name, "second cycle")
        assert [d["slot_base"] for d in reported_from(result, begin, begin)] == [20], (case.name, "second cycle")
    case.expect(taken)

    # ring_rst_n alone for four ring cycles at the end of a footprint, with a strobe, samples and
    # chain words in the first clk cycle after it
    start = case.ring_at_clk(strobe + 650)
    case.ring_reset(start, RESET_RING_CYCLES)
    release = case.release_edge(start + RESET_RING_CYCLES)
    for k in range(release - 1, release + 3):
        case.word_from_below(k, 0x2_3000_0000 | k)
    closing = case.strobe(release)
    strobe = case.strobe(closing + 700)

    def across(result, closing=closing):
        footprints = [d for d in result.footprint_details if closing in (d["opened"], d["closed"])]
        assert len(footprints) == 2 and all(d["complete"] and d["detections"][0] for d in footprints), \
            (case.name, "ring_rst_n alone")
    case.expect(across)

    # Both resets of exactly 160 ns in each ring cycle of a word's crossing
    case.ring_idle_until_clk(strobe + 700)
    terms = scene_terms(case, views=(0, 1))
    case.calibration({key: value for key, value in terms.items() if key[0] == 1})
    points = crossing_sweep(case, "both", {key: gain for key, (gain, _) in terms.items()})
    strobe = sweep_readout(case, "both", points, slot_base=30)
    check_room(case, strobe, 30)
    return case


def case_overrun(perturb=None):
    case = Case("overrun", 28500, 13001, seed=909, perturb=perturb)
    start_of_case(case)
    reference_signal(case, 0, case.cycles, amplitude=30.0, decimations=[32, 32, 32, 32])
    full = {0: 0, 8: 1, 16: 2, 24: 3, 32: 0, 40: 1, 48: 2, 56: 3}
    last = reference_setup(case, passes=full, decimations=[32, 32, 32, 32], shifts=[16, 16, 16, 16],
                           slot_base=50, position=1)
    start = case.strobe(case.settled_clk(last[-1]))

    # Full table: a write to another set finds no idle entry and times out
    case.ring_idle_until_clk(start + 300)
    case.send(5, (3 << 5) | 9, [0x123456789AB])
    strobe = case.strobe(start + 1000)

    # A write to the running set is refused at once, and the ring goes on
    case.ring_idle_until_clk(strobe + 700)
    case.send(5, (0 << 5) | 2, [0xBA987654321])
    last = case.control(run=0)
    stop = case.strobe(max(strobe + 1000, case.settled_clk(last[-1])))

    # A decimation write while the stop is still pending is refused
    case.ring_idle_until(case.ring_at_clk(stop + 60) - 32)
    case.send(2, 1, [63])

    # Stopped: a decimation below 32 is refused, then a plan whose channel 1 passes come too far apart
    case.ring_idle_until_clk(stop + 700)
    case.send(2, 0, [30])
    case.send(2, 2, [63])
    case.schedule({0: 1, 16: 0, 48: 0, 32: 2})
    case.send(5, (0 << 5) | 3, [coefficient_word([int(v) for v in case.rng.integers(-2048, 2048, 32)], 3)])
    last = case.control(run=1)
    idle = case.strobe(stop + 1000)
    restart = case.strobe(max(idle + 700, case.settled_clk(last[-1])))

    # Running again: a table write, a decimation write and a view of 3 are refused, one per status word
    strobe = restart
    for target, address, word in [(4, 8, 0x28), (2, 3, 40), (0, VIEW, 3)]:
        strobe = case.strobe(strobe + 1000)
        case.ring_idle_until_clk(strobe + 650)
        case.send(target, address, [word])
    strobe = case.strobe(strobe + 1000)

    # Writes to addresses that do not exist are ignored before any test and set no flag
    case.ring_idle_until_clk(strobe + 650)
    case.send(2, 9, [5])
    case.send(4, 70, [0x21])
    strobe = case.strobe(strobe + 1000)
    check_room(case, strobe, 50)
    return case


def case_calibration(perturb=None):
    case = Case("calibration", 42000, 37501, seed=1010, perturb=perturb)
    start_of_case(case)
    frequency = 0.1250
    case.decimations([32, 32, 32, 32])

    # Channel 3 is tuned 0.0005 off the tone with a shift of 14, so that its I and Q
    # outputs sweep through both saturation limits during the full-scale footprints
    case.shifts([16, 15, 16, 14])
    case.nco_words([nco_word(frequency), nco_word(frequency), 0, nco_word(frequency + 0.0005)])
    case.schedule({0: 0, 32: 0, 8: 1, 40: 1, 16: 3, 48: 3})
    case.coefficients(0, {0: lowpass_taps(0.25), 1: lowpass_taps(0.15), 3: lowpass_taps(0.20)})
    top = (1 << 29) - 1
    terms = {
        (0, 0): ((1 << 32) - 1, 0), (0, 1): (0xDEADBEEF, -12345), (0, 2): (77, top), (0, 3): (1, top + 1),
        (1, 0): (1 << 25, 0), (1, 1): (1 << 25, 0), (1, 2): (1 << 25, -top - 1), (1, 3): (1 << 25, -top - 2),
        (2, 0): (1 << 25, 3), (2, 1): ((1 << 25) + 1, 5), (2, 2): (0, (1 << 31) - 1), (2, 3): (0, -(1 << 31)),
    }
    case.calibration(terms)
    last = case.control(run=1, view=0, slot_base=44, position=0)
    case.tones(0, case.cycles, [(127.0, frequency, 0.0)])
    start = case.strobe(case.settled_clk(last[-1]))

    # Long full-scale footprints in each view
    case.ring_idle_until_clk(start + 100)
    last = case.control(view=1)
    strobe = case.strobe(start + 5000)
    case.ring_idle_until_clk(strobe + 100)
    last = case.control(view=2)
    strobe = case.strobe(strobe + 5000)
    case.ring_idle_until_clk(strobe + 100)
    last = case.control(view=0)
    strobe = case.strobe(strobe + 5000)
    case.tones(strobe, case.cycles, [(50.0, frequency + 0.002, 0.0)], noise=4.0)

    # Term writes that reach the calibrator before, during and after its reads
    arrivals = [150, 300, 316, 320, 324, 330, 400, 500, 515, 530, 600]
    for arrival in arrivals:
        offset = int(case.rng.integers(-(1 << 28), 1 << 28))
        bits = 24 + 64
        end = case.ring_at_or_after_ps(case.clk_ps(strobe + arrival) - 10_000)
        end += {"early": -5, "late": 5}.get(case.perturb.get(("arrival", arrival)), 0)
        case.ring_idle_until(end - bits + 1)
        assert case.ring_cursor == end - bits + 1, (arrival, case.ring_cursor, end)
        case.calibration({(0, 2): (77, offset)})
        case.trial(("arrival", arrival), end, strobe, strobe + 700)
        strobe = case.strobe(strobe + 700)

    # A short word behind a term write that waits is dropped if the reads last long enough
    strobe = case.strobe(strobe + 700)
    end = case.ring_at_or_after_ps(case.clk_ps(strobe + 325))
    case.ring_idle_until(end - 88 + 1)
    assert case.ring_cursor == end - 88 + 1
    case.calibration({(0, 3): (1, 1000)})
    gap = {"early": 1, "late": 60}.get(case.perturb.get("dropped"), 1)
    case.ring_idle_until(case.ring_cursor - 2 + gap)
    last = case.send(0, 7, [0x5A])
    case.trial("dropped", last[-1], strobe, strobe + 1400, free=True)
    strobe = case.strobe(strobe + 700)
    strobe = case.strobe(strobe + 700)
    check_room(case, strobe, 44)
    return case


def case_chain(perturb=None):
    case = Case("chain", 26800, 19009, seed=1111, perturb=perturb)
    start_of_case(case)
    case.decimations([32])
    case.shifts([16])
    case.nco_words([nco_word(REFERENCE_FREQUENCIES[0])])
    case.schedule({0: 0, 32: 0})
    case.coefficients(0, {0: lowpass_taps(0.33)})
    case.calibration(scene_terms(case))
    reference_signal(case, 0, case.cycles, amplitude=40.0)
    first = case.strobe(case.ring_at_clk(0) + 300)
    last = case.control(run=1, slot_base=10, position=2)
    start = case.strobe(max(first + 640, case.settled_clk(last[-1])))

    # Words from below beside the own slots, with changing data between them
    strobe = case.strobe(start + 700)
    words_from_below(case, strobe, [5, 6, 7, 8, 9, 15, 16, 17, 18, 19], 1)
    case.idle_data(strobe + 560, strobe + 620, 3)

    # A word in an own slot drops the own word
    case.ring_idle_until_clk(strobe + 20)
    last = case.control(slot_base=0)
    strobe = case.strobe(max(strobe + 700, case.settled_clk(last[-1])))
    words_from_below(case, strobe, [2], 3)

    # A word in the status slot drops the status word, whose flags stay
    case.ring_idle_until_clk(strobe + 20)
    last = case.control(slot_base=63)
    strobe = case.strobe(max(strobe + 700, case.settled_clk(last[-1])))
    words_from_below(case, strobe, [62, 67, 68], 0)
    case.ring_idle_until_clk(strobe + 20)
    last = case.control(slot_base=20, position=0)
    strobe = case.strobe(max(strobe + 700, case.settled_clk(last[-1])))

    # An ignored strobe around the cycle of a status word, then a footprint without one
    for delta in [-9, -6, -5, -4, -1, 0, 1, 4, 5, 6, 9]:
        status = strobe + 576 + 20 + 4
        if delta == 0:
            case.ring_idle_until_clk(strobe + 50)
            case.control(position=3)
        case.strobe(status + delta)
        words_from_below(case, strobe, [19, 25], 1)
        strobe = case.strobe(strobe + 700)
        strobe = case.strobe(strobe + 660)
    check_room(case, strobe, 20)
    return case


def case_gaps(perturb=None):
    case = Case("gaps", 25200, 3331, seed=1212, perturb=perturb)
    start_of_case(case)
    taps = reference_taps()
    last = reference_setup(case, taps=taps, decimations=[32, 64, 77, 256], shifts=[16, 19, 20, 25],
                           passes={0: 0, 32: 0, 16: 1, 48: 2, 24: 3}, slot_base=9, position=2)
    reference_signal(case, 0, case.cycles, amplitude=30.0, decimations=[32, 64, 77, 256])
    valid = (case.rng.random(case.cycles) < 0.8).astype(np.int64)
    for begin in range(0, case.cycles, 300):
        length = int(case.rng.integers(5, 50))
        valid[begin + 100:begin + 100 + length] = 0
    case.adc_valid[:] = valid
    start = case.strobe(case.settled_clk(last[-1]))
    case.adc_valid[start] = 0
    strobe = start
    for length in [900, 1100, 1300, 950, 1500, 1000, 1200]:
        strobe = case.strobe(strobe + length)
        case.adc_valid[strobe] = strobe & 1

    # Stop with passes pending
    case.ring_idle_until_clk(strobe + 30)
    last = case.control(run=0)
    stop = case.strobe(max(strobe + 900, case.settled_clk(last[-1])))
    case.adc_valid[stop] = 0
    strobe = case.strobe(stop + 800)
    check_room(case, stop, 9)
    return case


def check_room(case, strobe, slot_base):
    """The words of the footprint closed at strobe must come out before the case ends."""
    assert strobe + FIRST_SLOT + slot_base + 5 + 100 < case.cycles, (case.name, strobe, case.cycles)
    assert case.ring_cursor < case.ring_cycles


CASES = {
    "workload": case_workload,
    "strobe_phases": case_strobe_phases,
    "startup": case_startup,
    "settings": case_settings,
    "strobes": case_strobes,
    "ring_reset": case_ring_reset,
    "clk_reset": case_clk_reset,
    "both_resets": case_both_resets,
    "overrun": case_overrun,
    "calibration": case_calibration,
    "chain": case_chain,
    "gaps": case_gaps,
}


# Output files

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def control_events(case):
    events = []
    previous = None
    for k in range(case.cycles):
        state = (int(case.rst_n[k]), int(case.fp_in[k]), int(case.ro_in_valid[k]), int(case.ro_in_data[k]))
        if state != previous:
            rst_n, fp_in, valid, data = state
            events.append((k << 40) | (rst_n << 38) | (fp_in << 37) | (valid << 36) | data)
            previous = state
    events.append((1 << 72) - 1)
    return events


def write_case(case, expected, folder):
    """expected: dict with 'lines' [(cycle, fp_id, alt_ok, valid, fp, data, alt)],
    'ring' [(check, frame, data)] per ring cycle, 'footprints' [(fp_id, samples)]."""
    base = os.path.join(folder, case.name)
    span_start, span_end = case.span
    lines = sorted(expected["lines"])
    footprints = expected["footprints"]
    parameters = [case.cycles, case.ring_offset_ps, case.ring_cycles, span_start, span_end,
                  len(footprints), len(lines), 0]
    with open(base + ".par.hex", "w") as f:
        f.write(hex_lines(parameters, 8))
    with open(base + ".adc.hex", "w") as f:
        f.write(hex_lines(((int(v) << 8) | (int(d) & 0xFF) for v, d in zip(case.adc_valid, case.adc_data)), 3))
    with open(base + ".ctl.hex", "w") as f:
        f.write(hex_lines(control_events(case), 18))
    with open(base + ".ring.hex", "w") as f:
        f.write(hex_lines(((int(h) << 3) | (int(r) << 2) | (int(fr) << 1) | int(d)
                           for h, r, fr, d in zip(case.ring_holds_rst_n, case.ring_rst_n, case.ring_frame,
                                                  case.ring_data)), 1))
    with open(base + ".exp.hex", "w") as f:
        packed = []
        for cycle, fp_id, alt_ok, valid, strobe, data, alt in lines:
            packed.append((cycle << 92) | (fp_id << 76) | (alt_ok << 74) | (valid << 73) | (strobe << 72)
                          | (data << 36) | alt)
        packed.append((1 << 124) - 1)
        f.write(hex_lines(packed, 31))
    with open(base + ".rexp.hex", "w") as f:
        assert len(expected["ring"]) == case.ring_cycles
        f.write(hex_lines(((c << 2) | (fr << 1) | d for c, fr, d in expected["ring"]), 1))
    with open(base + ".fps.hex", "w") as f:
        f.write(hex_lines([(fp_id << 32) | samples for fp_id, samples in footprints] + [(1 << 48) - 1], 12))


def merge_alternative(name, key, expected, other, window):
    """Let the lines that the variant changes take either value, inside the trial's window only."""
    lines = {line[0]: list(line) for line in expected["lines"]}
    for cycle, fp_id, alt_ok, valid, strobe, data, alt in other["lines"]:
        line = lines.get(cycle)
        assert line is not None and line[3:5] == [valid, strobe], (name, key, cycle, "variant moves a word")
        if data == line[5] or (line[2] and data == line[6]):
            continue
        assert window[0] <= cycle <= window[1], (name, key, cycle, window, "variant changes a word elsewhere")
        assert not line[2], (name, key, cycle, "more than two outcomes")
        line[2] = 1
        line[6] = data
    assert len(lines) == len(other["lines"]), (name, key, "variant adds a word")
    expected["lines"] = [tuple(line) for _, line in sorted(lines.items())]


def build(name, model):
    """Run the model on a case, and again on each variant of a trial that the model warns about."""
    builder = CASES[name]
    case = builder()
    result = model(lanes=4).run(model_stimulus(case))
    expected = result.expected()
    by_edge = {trial["edge"]: key for key, trial in case.trials.items()}
    open_warnings = []
    warned = []
    for warning in result.warnings:
        match = re.search(r"ring edge (\d+)", warning)
        key = by_edge.get(int(match.group(1))) if match else None
        if key is None:
            open_warnings.append(warning)
        elif key not in warned:
            warned.append(key)
    for check in case.checks:
        check(result)
    warned += [key for key, trial in case.trials.items() if trial["free"] and key not in warned]
    for key in warned:
        for variant in ("early", "late"):
            other = model(lanes=4).run(model_stimulus(builder({key: variant})))
            merge_alternative(name, key, expected, other.expected(), case.trials[key]["window"])
    return case, expected, warned, open_warnings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    from dbe_model import Dbe
    os.makedirs(args.out, exist_ok=True)
    failed = False
    for name in args.names or CASES:
        case, expected, warned, open_warnings = build(name, Dbe)
        write_case(case, expected, args.out)
        free = sum(line[2] for line in expected["lines"])
        print(f"{name}: {case.cycles} cycles, {len(expected['lines'])} expected lines, {free} with two outcomes "
              f"from {len(warned)} trials")
        for warning in open_warnings:
            print(f"{name}: model warning outside any trial: {warning}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
