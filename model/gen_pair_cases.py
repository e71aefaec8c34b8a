#!/usr/bin/env python3
"""Build the testbench cases of dbe_pair, run two chained model instances and write tests/cases/pair_*."""

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dbe_model import (CHAIN_DELAY, COEF_REFUSED, GROUPS, NO_FOOTPRINT, READOUT_DELAY, STROBE_IGNORED, TAPS,
                       WRITE_DELAY, Dbe, calibrate)
from gen_cases import CASES as BLOCK_CASES
from gen_cases import (REFERENCE_DECIMATIONS, REFERENCE_FREQUENCIES, REFERENCE_PASSES, REFERENCE_SHIFTS,
                       RESET_RING_CYCLES, Case, calibration_word, check_position, check_sweep, coefficient_word,
                       control_events, crossing_sweep, first_cycle_accesses, hex_lines, lowpass_taps,
                       model_stimulus, nco_word, random_history, reference_taps, reported_from, rst_n_at_edges,
                       start_of_case, taken_between)

# Control register addresses
ADDRESSES = {"run": 0, "coef_set": 1, "view": 2, "slot_base": 3, "position": 4}
RUN = 0
VIEW = 2
SLOT_BASE = 3
POSITION = 4

# Frame routing by instance: hop 0 reaches the south block, hop 1 the north block
ROUTES = {(0,): (0, 0), (1,): (1, 0), (0, 1): (0, 1)}

# Line sources in the expected file
SOUTH = 0
NORTH = 1
BELOW = 2
NO_WORD = 15
NO_SLOT = 0xFF

# Position of the words that enter the pair from below
BELOW_POSITION = 3

HOT_GAIN = 1 << 25


class PairCase(Case):
    """Port stimulus of one run of the pair, with a second ADC and the slots of the words from below."""

    def __init__(self, name, cycles, ring_offset_ps, seed, perturb=None):
        super().__init__("pair_" + name, cycles, ring_offset_ps, seed, perturb)
        self.north_valid = np.ones(cycles, dtype=np.int64)
        self.north_data = np.zeros(cycles, dtype=np.int64)
        self.below = {}
        self.terms = None
        self.reset_registers()

    def reset_registers(self):
        self.registers = [dict.fromkeys(range(5), 0), dict.fromkeys(range(5), 0)]


def adc_signal(case, instance, start, stop, amplitude=30.0, noise=6.0, spread=0.2):
    """One tone inside the passband of each reference channel, plus noise, on one ADC."""
    t = np.arange(start, stop)
    x = case.rng.normal(0.0, noise, len(t))
    for frequency, ratio in zip(REFERENCE_FREQUENCIES, REFERENCE_DECIMATIONS):
        offset = float(case.rng.uniform(-spread, spread)) / ratio
        x += amplitude * np.cos(2 * np.pi * (frequency + offset) * t + float(case.rng.uniform(0, 2 * np.pi)))
    data = np.clip(np.rint(x), -128, 127).astype(np.int64)
    if instance == 0:
        case.adc_data[start:stop] = data
    else:
        case.north_data[start:stop] = data


def control(case, instances, **settings):
    """Control registers of one block or both, in one frame over consecutive addresses."""
    hop, broadcast = ROUTES[tuple(instances)]
    values = {ADDRESSES[name]: value for name, value in settings.items()}
    words = []
    for address in range(min(values), max(values) + 1):
        if address in values:
            words.append(values[address])
            continue
        known = {case.registers[i][address] for i in instances}
        assert len(known) == 1, (case.name, address, "blocks differ in a register that the frame crosses")
        words.append(known.pop())
    for instance in instances:
        for offset, word in enumerate(words):
            case.registers[instance][min(values) + offset] = word
    return case.send(0, min(values), words, hop=hop, broadcast=broadcast)


def schedule_words(passes):
    table = [0] * 64
    for entry, channel in passes.items():
        for group in range(8):
            table[(entry + group) % 64] = 0x20 | (channel << 3) | group
    return table


def block_terms(case):
    """Scene terms of one block: a large gain and a small offset per channel."""
    return [calibration_word(int(case.rng.integers(1 << 31, 1 << 32)), int(case.rng.integers(-4096, 4096)))
            for _ in range(4)]


def plan(case, hot_load=False):
    """The reference channel plan in both blocks, by broadcast."""
    case.send(2, 0, [ratio - 1 for ratio in REFERENCE_DECIMATIONS], broadcast=1)
    case.send(3, 0, list(REFERENCE_SHIFTS), broadcast=1)
    case.send(1, 0, [nco_word(f) for f in REFERENCE_FREQUENCIES], broadcast=1)
    case.send(4, 0, schedule_words(REFERENCE_PASSES), broadcast=1)
    if hot_load:
        case.send(6, 4, [calibration_word(HOT_GAIN, 16 * channel) for channel in range(4)], broadcast=1, hop=5)


def reference_setup(case, slot_bases, positions, hot_load=False, taps=None):
    """Plan, coefficients, own scene terms and own control registers of both blocks."""
    plan(case, hot_load)
    taps = taps or reference_taps()
    case.send(5, 0, [coefficient_word(taps[channel], group) for channel in range(4) for group in range(8)],
              broadcast=1)
    case.terms = [block_terms(case), block_terms(case)]
    for instance in (0, 1):
        case.send(6, 0, case.terms[instance], hop=instance)
    control(case, (0,), run=1, coef_set=0, view=0, slot_base=slot_bases[0], position=positions[0])
    return control(case, (1,), run=1, coef_set=0, view=0, slot_base=slot_bases[1], position=positions[1])


def settled(case, ends):
    """First strobe cycle at which words ending at these ring edges apply in both blocks.
    The north block takes every word one ring cycle after the south block."""
    return case.settled_clk(ends[-1] + 1)


def from_below(case, strobe, slots, position=BELOW_POSITION):
    """Words of a lower block in the given slots of the footprint closed at strobe."""
    for slot in slots:
        k = strobe + READOUT_DELAY + slot
        data = (position << 34) | (int(case.rng.integers(0, 4)) << 32) | int(case.rng.integers(0, 1 << 32))
        case.word_from_below(k, data)
        case.below[k] = slot


def check_room(case, strobe, slot_base):
    assert strobe + 2 * CHAIN_DELAY + READOUT_DELAY + slot_base + 5 + 100 < case.cycles, \
        (case.name, strobe, case.cycles)
    assert case.ring_cursor < case.ring_cycles, (case.name, case.ring_cursor, case.ring_cycles)


def detail(result, fp_id):
    return result.footprint_details[fp_id]


def closed_at(result, strobe):
    """The reported footprint of one block that its strobe at this cycle closed."""
    matches = [d for d in result.footprint_details if d["closed"] == strobe]
    assert len(matches) == 1, (strobe, len(matches))
    return matches[0]


def wide_taps(case):
    """Taps of alternating sign between 1537 and 2047 in magnitude, so that the top Booth digit of
    every tap is 2 or -2."""
    magnitudes = case.rng.integers(1537, 2048, TAPS)
    return [int(m) if k % 2 == 0 else -int(m) for k, m in enumerate(magnitudes)]


def adc_gaps(case, instance, start, stop, fraction=0.8, every=300):
    """About one sample in five invalid, plus a burst of 5 to 49 invalid samples every 300 cycles."""
    valid = (case.rng.random(stop - start) < fraction).astype(np.int64)
    for begin in range(0, stop - start, every):
        length = int(case.rng.integers(5, 50))
        valid[begin + 100:begin + 100 + length] = 0
    (case.adc_valid if instance == 0 else case.north_valid)[start:stop] = valid


def adc_pulses(case, instance, start, stop, rate):
    """Isolated samples of +1 or -1 on a silent ADC."""
    hits = case.rng.random(stop - start) < rate
    signs = case.rng.choice([-1, 1], stop - start)
    (case.adc_data if instance == 0 else case.north_data)[start:stop] = np.where(hits, signs, 0)


def reported(result):
    return [d for d in result.footprint_details if d["complete"]]


# Cases

def case_workload():
    case = PairCase("workload", 39500, 17313, seed=2101)
    start_of_case(case)
    adc_signal(case, 0, 0, case.cycles)
    adc_signal(case, 1, 0, case.cycles, amplitude=24.0, noise=8.0)
    last = reference_setup(case, slot_bases=(5, 10), positions=(0, 1))
    start = case.strobe(settled(case, last), width=2)
    strobe = start
    for length in [2100, 1900, 2300, 1750, 2200, 2050, 1980, 2400, 1850, 2120]:
        from_below(case, strobe, range(0, 5))
        strobe = case.strobe(strobe + length, width=1 + length % 3)
    from_below(case, strobe, range(0, 5))
    case.span = (start, strobe)
    check_room(case, strobe, 10)

    def expect(south, north):
        for result in (south, north):
            reported = [d for d in result.footprint_details if d["complete"]]
            assert len(reported) == 10, len(reported)
            for d in reported:
                assert d["flags"] == 0 and d["status"] == 0, (d["fp_id"], d["flags"], d["status"])
                assert all(count > 0 for count in d["detections"])
    return case, expect


def case_chain():
    case = PairCase("chain", 26500, 23011, seed=2202)
    start_of_case(case)
    adc_signal(case, 0, 0, case.cycles, amplitude=40.0)
    adc_signal(case, 1, 0, case.cycles, amplitude=20.0)
    last = reference_setup(case, slot_bases=(0, 5), positions=(0, 1))
    start = case.strobe(settled(case, last))
    strobes = {}

    # Adjacent own slots, with words from below after them and changing idle data
    strobe = case.strobe(start + 800)
    strobes["adjacent"] = strobe
    from_below(case, strobe, [10, 11, 12, 13, 14, 40])
    case.idle_data(strobe + 560, strobe + 640, 3)

    # North block below the south block in slot order, words from below on both sides
    case.ring_idle_until_clk(strobe + 20)
    control(case, (0,), slot_base=30)
    last = control(case, (1,), slot_base=22)
    strobe = case.strobe(max(strobe + 800, settled(case, last)))
    strobes["swapped"] = strobe
    from_below(case, strobe, [20, 21, 27, 28, 29, 35, 63])

    # South words in north slots 14 to 16: the north block drops channels 0 to 2 and flags it
    case.ring_idle_until_clk(strobe + 20)
    control(case, (0,), slot_base=12)
    last = control(case, (1,), slot_base=14)
    strobe = case.strobe(max(strobe + 800, settled(case, last)))
    strobes["overlap"] = strobe

    # North status slot on south channel 0, and a word from below in south channel 2
    case.ring_idle_until_clk(strobe + 20)
    control(case, (0,), slot_base=8)
    last = control(case, (1,), slot_base=4)
    strobe = case.strobe(max(strobe + 800, settled(case, last)))
    strobes["status"] = strobe
    from_below(case, strobe, [10])

    # Apart again: the north status word now carries the flag that its dropped one kept
    case.ring_idle_until_clk(strobe + 20)
    control(case, (0,), slot_base=0)
    last = control(case, (1,), slot_base=5)
    strobe = case.strobe(max(strobe + 800, settled(case, last)))
    strobes["apart"] = strobe
    from_below(case, strobe, [12])
    strobe = case.strobe(strobe + 700)
    strobes["last"] = strobe
    check_room(case, strobe, 30)

    def expect(south, north):
        collision = 1 << 21
        d0 = closed_at(south, strobes["adjacent"])
        d1 = closed_at(north, strobes["adjacent"] + CHAIN_DELAY)
        assert (d0["slot_base"], d0["position"], d1["slot_base"], d1["position"]) == (0, 0, 5, 1)
        assert d0["status"] & collision == 0 and d1["status"] & collision == 0
        d0 = closed_at(south, strobes["swapped"])
        d1 = closed_at(north, strobes["swapped"] + CHAIN_DELAY)
        assert (d0["slot_base"], d1["slot_base"]) == (30, 22)
        d1 = closed_at(north, strobes["overlap"] + CHAIN_DELAY)
        assert d1["slot_base"] == 14 and d1["status"] & collision
        d0 = closed_at(south, strobes["status"])
        d1 = closed_at(north, strobes["status"] + CHAIN_DELAY)
        assert d0["status"] & collision and d1["status"] is None
        d1 = closed_at(north, strobes["apart"] + CHAIN_DELAY)
        assert d1["status"] & collision
        d0 = closed_at(south, strobes["apart"])
        assert d0["status"] & collision == 0
    return case, expect


def case_hops():
    case = PairCase("hops", 29000, 8839, seed=2303)
    start_of_case(case)
    adc_signal(case, 0, 0, case.cycles, amplitude=30.0)
    adc_signal(case, 1, 0, case.cycles, amplitude=45.0, noise=3.0)
    last = reference_setup(case, slot_bases=(0, 5), positions=(0, 1), hot_load=True)
    start = case.strobe(settled(case, last))
    strobe = case.strobe(start + 800)
    steps = {"baseline": strobe}

    def step(name, frames):
        nonlocal strobe
        case.ring_idle_until_clk(strobe + 20)
        for target, address, words, hop, broadcast in frames:
            last = case.send(target, address, words, hop=hop, broadcast=broadcast)
        strobe = case.strobe(max(strobe + 800, settled(case, last)))
        steps[name] = strobe

    # Hop 0 reaches the south block alone, hop 1 the north block alone
    step("hop0", [(0, POSITION, [2], 0, 0)])
    step("hop1", [(0, POSITION, [3], 1, 0)])

    # Broadcast reaches both at any hop; hop 2 reaches neither and leaves the pair at hop 0
    step("broadcast", [(0, VIEW, [1], 3, 1), (0, POSITION, [0], 2, 0)])
    step("hop2", [(0, SLOT_BASE, [40], 2, 0), (0, VIEW, [0], 0, 1), (0, POSITION, [1], 7, 1)])

    # A term write to the north block alone, and a hop of 7 that neither takes
    gain = int(case.rng.integers(1 << 31, 1 << 32))
    offset = 77777
    step("terms", [(0, POSITION, [2], 7, 0), (6, 1, [calibration_word(gain, offset)], 1, 0)])
    strobe = case.strobe(strobe + 700)
    check_room(case, strobe, 5)

    def expect(south, north):
        # Position and slot base apply to the footprint that a strobe closes, the view to the one it opens
        seen = {}
        for name, s in steps.items():
            d0 = closed_at(south, s)
            d1 = closed_at(north, s + CHAIN_DELAY)
            seen[name] = (d0["position"], d0["view"], d0["slot_base"], d1["position"], d1["view"], d1["slot_base"])
        assert seen == {
            "baseline": (0, 0, 0, 1, 0, 5),
            "hop0": (2, 0, 0, 1, 0, 5),
            "hop1": (2, 0, 0, 3, 0, 5),
            "broadcast": (2, 0, 0, 3, 0, 5),
            "hop2": (1, 1, 0, 1, 1, 5),
            "terms": (1, 0, 0, 1, 0, 5),
        }, seen
        d1 = closed_at(north, steps["terms"] + CHAIN_DELAY)
        assert d1["values"][1] == calibrate(d1["sums"][1], gain, offset)[0]
        d0 = closed_at(south, steps["terms"])
        assert d0["values"][1] != calibrate(d0["sums"][1], gain, offset)[0]
    return case, expect


def case_ring_reset():
    case = PairCase("ring_reset", 27000, 31337, seed=2404)
    start_of_case(case)
    adc_signal(case, 0, 0, case.cycles, amplitude=35.0)
    adc_signal(case, 1, 0, case.cycles, amplitude=28.0)
    last = reference_setup(case, slot_bases=(0, 5), positions=(0, 1), hot_load=True)
    start = case.strobe(settled(case, last))
    strobe = case.strobe(start + 800)
    steps = {"baseline": strobe}
    resets = []

    # Broadcast of all five registers cut in its fourth word: run, set and view are taken, and the
    # frame goes on at the input, so that a false header would set slot base 40 in both blocks
    case.ring_idle_until_clk(strobe + 20)
    ends = case.send(0, RUN, [1, 0, 1, 40, 3], broadcast=1)
    resets.append((ends[2] + 4, 4))
    case.ring_reset(*resets[-1])
    case.registers[0][VIEW] = case.registers[1][VIEW] = 1
    strobe = case.strobe(max(strobe + 800, settled(case, ends[:3])))
    steps["cut_word"] = strobe

    # A frame for the north block cut in its header while the south block forwards it,
    # then one that starts in the first ring cycle after the release, which neither takes
    case.ring_idle_until_clk(strobe + 20)
    begin = case.ring_cursor
    case.send(0, SLOT_BASE, [40, 2], hop=1)
    resets.append((begin + 13, 5))
    case.ring_reset(*resets[-1])
    case.ring_cursor = case.last_word_end + 3
    release = case.ring_cursor + 20
    case.ring_reset(release - 4, 4)
    resets.append((release - 4, 4))
    case.ring_cursor = release
    case.send(0, POSITION, [2], broadcast=1)

    # Frames after the resets are taken again
    control(case, (0,), view=0, slot_base=10)
    last = control(case, (1,), view=0, slot_base=20, position=3)
    strobe = case.strobe(max(strobe + 800, settled(case, last)))
    steps["after"] = strobe
    strobe = case.strobe(strobe + 700)
    steps["last"] = strobe
    check_room(case, strobe, 20)

    def expect(south, north):
        seen = {}
        for name, s in steps.items():
            d0 = closed_at(south, s)
            d1 = closed_at(north, s + CHAIN_DELAY)
            seen[name] = (d0["view"], d0["slot_base"], d0["position"], d1["view"], d1["slot_base"], d1["position"])
        assert seen == {
            "baseline": (0, 0, 0, 0, 5, 1),
            "cut_word": (0, 0, 0, 0, 5, 1),
            "after": (1, 10, 0, 1, 20, 3),
            "last": (0, 10, 0, 0, 20, 3),
        }, seen
        # Every reset touches a frame at the pair's input
        for begin, length in resets:
            assert case.ring_frame[begin - 1] == 1 or case.ring_frame[begin + length] == 1, (begin, length)
    return case, expect


def case_clk_reset():
    case = PairCase("clk_reset", 34000, 5003, seed=2505)
    start_of_case(case)
    adc_signal(case, 0, 0, case.cycles, amplitude=30.0)
    adc_signal(case, 1, 0, case.cycles, amplitude=36.0)
    last = reference_setup(case, slot_bases=(3, 9), positions=(0, 1))
    start = case.strobe(settled(case, last))
    first = case.strobe(start + 800)
    strobe = case.strobe(first + 800)
    from_below(case, first, [0, 1, 2])
    from_below(case, strobe, [0, 1, 2, 20, 21])

    # rst_n while south words are between the blocks and words from below are in both, and in the
    # middle of a term word for the north block, which must be dropped
    reset = strobe + READOUT_DELAY + CHAIN_DELAY + 3 + 2
    begin = case.ring_at_clk(reset) - 24 - 30
    case.ring_idle_until(begin)
    assert case.ring_cursor == begin
    case.send(6, 2, [calibration_word(1 << 31, 1 << 20)], hop=1)
    case.idle_data(reset - 12, reset + 40)
    case.clk_reset(reset, 30)
    release = reset + 30
    case.reset_registers()

    # Accesses in the last reset cycle, in the first two after it and in the first that is taken
    for k in (release - 1, release, release + 1, release + 2):
        case.word_from_below(k, int(case.rng.integers(0, 1 << 36)))
    idle = case.strobe(release + 2)

    # Plan and registers again, then reported footprints
    case.ring_idle_until_clk(release + 40)
    plan(case)
    control(case, (0,), run=1, slot_base=6, position=0)
    last = control(case, (1,), run=1, slot_base=11, position=1)
    restart = case.strobe(max(idle + 700, settled(case, last)))
    strobe = case.strobe(restart + 800)
    from_below(case, strobe, [0, 1, 17])
    after = case.strobe(strobe + 700)
    strobe = case.strobe(after + 700)
    check_room(case, strobe, 11)

    def expect(south, north):
        for result, instance in ((south, 0), (north, 1)):
            closed = sorted(d["closed"] for d in result.footprint_details if d["complete"])
            delay = instance * CHAIN_DELAY
            assert first + delay in closed and strobe + delay in closed
            assert all(s < reset or s > release for s in closed)
            d = closed_at(result, after + delay)
            assert d["slot_base"] == (6, 11)[instance] and all(count > 0 for count in d["detections"])
        terms = case.terms[1][2]
        d = closed_at(north, after + CHAIN_DELAY)
        assert d["values"][2] == calibrate(d["sums"][2], terms >> 32, ((terms & 0xFFFFFFFF) ^ (1 << 31)) - (1 << 31))[0]
        assert d["values"][2] != calibrate(d["sums"][2], 1 << 31, 1 << 20)[0]
    return case, expect


def case_gaps():
    case = PairCase("gaps", 31000, 14159, seed=2606)
    start_of_case(case)
    adc_signal(case, 0, 0, case.cycles, amplitude=32.0)
    adc_signal(case, 1, 0, case.cycles, amplitude=26.0, noise=7.0)
    taps = reference_taps()
    taps[0] = wide_taps(case)
    last = reference_setup(case, slot_bases=(2, 9), positions=(1, 2), taps=taps)
    start = case.strobe(settled(case, last))
    adc_gaps(case, 0, start - 200, case.cycles)
    adc_gaps(case, 1, start - 200, case.cycles)
    strobe = case.strobe(start + 900)
    steps = {"first": strobe}

    # A south write to set 2 while set 0 runs, taken in an idle entry without a flag
    case.ring_idle_until_clk(strobe + 100)
    ends = case.send(5, (2 << 5) | 4, [coefficient_word(wide_taps(case), 4)], hop=0)
    strobe = case.strobe(max(strobe + 1100, settled(case, ends)))
    steps["set_2"] = strobe
    strobe = case.strobe(strobe + 1000)
    steps["gaps"] = strobe

    # North channel 3 with a shift of 5 on isolated one-LSB samples, so that its CIC outputs stay
    # below saturation and the rounding bit of each output counts, with the largest gain
    case.ring_idle_until_clk(strobe + 20)
    ends = case.send(3, 3, [5], hop=1)
    ends += case.send(6, 3, [calibration_word((1 << 32) - 1, 0)], hop=1)
    adc_pulses(case, 1, strobe + 100, case.cycles, rate=0.003)
    strobe = case.strobe(max(strobe + 1000, settled(case, ends)))
    steps["pulses"] = strobe
    for length in (1800, 1900, 1700):
        strobe = case.strobe(strobe + length)
    steps["last"] = strobe
    check_room(case, strobe, 9)

    def expect(south, north):
        for result, instance in ((south, 0), (north, 1)):
            delay = instance * CHAIN_DELAY
            done = reported(result)
            assert len(done) == 7, len(done)
            for d in done:
                assert d["status"] & COEF_REFUSED == 0 and all(count > 0 for count in d["detections"]), d
                assert d["samples"] < 0.85 * (d["closed"] - d["opened"]), d
            assert closed_at(result, steps["last"] + delay)["complete"]
        # The shift of 5 applies from the pulses on, and keeps most channel 3 outputs unsaturated
        d1 = closed_at(north, steps["last"] + CHAIN_DELAY)
        assert d1["detections"][3] > 15 and d1["flags"] & (1 << 11) == 0, d1
    return case, expect


FULL_PASSES = {0: 0, 8: 1, 16: 2, 24: 3, 32: 0, 40: 1, 48: 2, 56: 3}


def case_restart():
    case = PairCase("restart", 34000, 26573, seed=2707)
    start_of_case(case)
    adc_signal(case, 0, 0, case.cycles, amplitude=34.0)
    adc_signal(case, 1, 0, case.cycles, amplitude=30.0)
    last = reference_setup(case, slot_bases=(7, 0), positions=(2, 3))
    start = case.strobe(settled(case, last))
    strobe = case.strobe(start + 900)
    steps = {"first": strobe}

    # Both stop at one strobe with passes pending
    case.ring_idle_until_clk(strobe + 20)
    last = control(case, (0, 1), run=0)
    stop = case.strobe(max(strobe + 900, settled(case, last)))
    steps["stop"] = stop

    # Stopped: the north block gets a full table with channel 3 at R = 32, then both start again
    # without a reset, so the combs must count as empty and not keep the first run's values
    case.ring_idle_until_clk(stop + 300)
    case.send(2, 3, [31], hop=1)
    case.send(3, 3, [16], hop=1)
    case.send(4, 0, schedule_words(FULL_PASSES), hop=1)
    last = control(case, (0, 1), run=1)
    restart = case.strobe(max(stop + 700, settled(case, last)))
    steps["restart"] = restart

    # Twenty invalid north samples move the outputs so that each channel 2 pass starts after the
    # next output is ready and before it is written, and uses the one before. At every strobe that
    # one belongs to the closing footprint and the next to the new one.
    case.north_valid[restart + 150:restart + 170] = 0
    strobe = case.strobe(restart + 900)
    steps["restarted"] = strobe

    # North: a write to set 3 finds no idle entry and is refused after 64 entries.
    # South: a write to set 2 is taken in an idle entry.
    case.ring_idle_until_clk(strobe + 60)
    case.send(5, (3 << 5) | 9, [coefficient_word(wide_taps(case), 1)], hop=1)
    ends = case.send(5, (2 << 5) | 17, [coefficient_word(wide_taps(case), 1)], hop=0)
    strobe = case.strobe(max(strobe + 1000, settled(case, ends)))
    steps["writes"] = strobe
    strobe = case.strobe(strobe + 900)
    steps["after_writes"] = strobe

    # rst_n after the last words, with fp_in high at the second edge after the release, which is
    # not taken, and a strobe one edge later
    reset = strobe + 700
    case.clk_reset(reset, 30)
    release = reset + 30
    case.reset_registers()
    case.fp_in[release + 1] = 1
    woken = case.strobe(release + 3)

    # Plan and registers again, then reported footprints
    case.ring_idle_until_clk(release + 40)
    plan(case)
    control(case, (0,), run=1, slot_base=7, position=2)
    last = control(case, (1,), run=1, slot_base=0, position=3)
    again = case.strobe(max(woken + 700, settled(case, last)))
    strobe = case.strobe(again + 900)
    steps["again"] = strobe
    check_room(case, strobe, 7)

    def expect(south, north):
        for result, instance in ((south, 0), (north, 1)):
            delay = instance * CHAIN_DELAY
            closed = [d["closed"] - delay for d in reported(result)]
            assert closed == [steps[name] for name in ("first", "stop", "restarted", "writes", "after_writes",
                                                       "again")], closed
            assert release + 1 + delay not in result.accepted_strobes
            assert woken + delay in result.accepted_strobes
            for name in ("restarted", "writes", "again"):
                d = closed_at(result, steps[name] + delay)
                assert all(count > 0 for count in d["detections"]), (instance, name, d)
        # The refusal comes 64 entries after the north write, before the next status word
        refused = [d["closed"] - CHAIN_DELAY for d in reported(north) if d["status"] & COEF_REFUSED]
        assert refused == [steps["restarted"]], refused
        assert all(d["status"] & (COEF_REFUSED | STROBE_IGNORED) == 0 for d in reported(south))

        # After the gap every north channel 2 pass starts between the completion and the write of
        # the next output, and at each later strobe that next output is the first of the new footprint
        start = restart + CHAIN_DELAY
        taken = np.nonzero(case.north_valid[start:] != 0)[0] + start
        completed = taken[31::32]
        straddled = 0
        for channel, n, last_group, *_ in north.detections:
            p = last_group - (GROUPS - 1)
            if channel != 2 or p < restart + 300 or p > reset:
                continue
            t = int(completed[n + 1])
            written = t + WRITE_DELAY + (2 - (t + WRITE_DELAY - start)) % 4
            assert t + WRITE_DELAY < p < written, (n, p, t)
            straddled += any(completed[n] < s + CHAIN_DELAY <= t for s in steps.values())
        assert straddled >= 3, straddled
    return case, expect


def one_channel_plan(case, taps=None, terms=True):
    """Channel 0 at R = 32 in both blocks, at entries 0 and 32, by broadcast."""
    case.send(3, 0, [16], broadcast=1)
    case.send(1, 0, [nco_word(REFERENCE_FREQUENCIES[0])], broadcast=1)
    case.send(4, 0, [0x20 | group for group in range(8)], broadcast=1)
    case.send(4, 32, [0x20 | group for group in range(8)], broadcast=1)
    if taps is not None:
        case.send(5, 0, [coefficient_word(taps, group) for group in range(8)], broadcast=1)
    if terms:
        case.terms = [block_terms(case)] * 2
        case.send(6, 0, case.terms[0], broadcast=1)


def case_resets(perturb=None):
    case = PairCase("resets", 31000, 21701, seed=2808, perturb=perturb)

    # A random run of both blocks, ended by both resets together for exactly 160 ns, with accesses
    # right after them. A frame in the first ring cycle that takes inputs reaches neither block.
    history = np.random.default_rng(28081)
    start = random_history(case, history, broadcast=1)
    end = case.history_clk
    case.north_data[:end] = history.integers(-128, 128, end)
    case.north_valid[:end] = history.random(end) < 0.85
    case.both_resets_exact(start)
    case.reset_registers()
    idle = first_cycle_accesses(case, case.release_edge(start + RESET_RING_CYCLES))
    case.ring_cursor = start + RESET_RING_CYCLES + 2
    unseen = control(case, (0, 1), run=1, slot_base=9, position=2)
    case.reset_registers()
    strobe = case.strobe(max(idle + 640, settled(case, unseen)))
    quiet = case.strobe(strobe + 640)

    # One channel in both blocks, reported
    adc_signal(case, 0, end, case.cycles, amplitude=40.0)
    adc_signal(case, 1, end, case.cycles, amplitude=30.0)
    case.ring_idle_until_clk(quiet + 10)
    one_channel_plan(case, taps=lowpass_taps(0.3))
    control(case, (0,), run=1, slot_base=2, position=1)
    last = control(case, (1,), run=1, slot_base=8, position=2)
    strobe = case.strobe(max(quiet + 700, settled(case, last)))
    running = case.strobe(strobe + 700)

    # rst_n alone for exactly 160 ns while running and in the header of a frame, with accesses right
    # after it. A frame in the first ring cycle in which the receivers take inputs is not taken by
    # the south block, whose forwarding goes on, and reaches the north block one ring cycle later,
    # which takes it.
    start = case.exact_slot(max(case.ring_cursor, case.ring_at_clk(running + 650)) + 16)
    case.ring_idle_until(start - 15)
    case.send(0, POSITION, [1], broadcast=1, cut=17)
    case.clk_reset_exact(start)
    case.reset_registers()
    released = first_cycle_accesses(case, case.release_edge(start + RESET_RING_CYCLES), 0x2_1000_0000)
    case.ring_cursor = start + RESET_RING_CYCLES + 2
    north_only = case.send(0, SLOT_BASE, [40, 3], broadcast=1)
    case.registers[1][SLOT_BASE] = 40
    case.registers[1][POSITION] = 3

    # Both run again, with the north block's slot base and position from that frame
    case.ring_idle_until(north_only[-1] + 4)
    one_channel_plan(case, terms=False)
    last = control(case, (0, 1), run=1)
    strobe = case.strobe(max(released + 640, settled(case, last)))
    after = case.strobe(strobe + 700)

    # ring_rst_n alone for four ring cycles at the end of a footprint, with a strobe, samples and
    # chain words in the first clk cycle after it
    ring_start = case.ring_at_clk(after + 650)
    case.ring_reset(ring_start, RESET_RING_CYCLES)
    release = case.release_edge(ring_start + RESET_RING_CYCLES)
    for k in range(release - 1, release + 3):
        case.word_from_below(k, 0x2_3000_0000 | k)
    closing = case.strobe(release)
    strobe = case.strobe(closing + 700)
    check_room(case, strobe, 8)

    def expect(south, north):
        for result, instance in ((south, 0), (north, 1)):
            delay = instance * CHAIN_DELAY
            assert not taken_between(result, unseen[-1] - 70, unseen[-1] + instance), (instance, "first cycle")
            assert idle + delay in result.accepted_strobes and released + delay in result.accepted_strobes
            assert not reported_from(result, idle, quiet + delay)
            d = closed_at(result, running + delay)
            assert d["complete"] and d["detections"][0] > 0
            assert not any(d["complete"] for d in result.footprint_details if d["closed"] == start)
            for s in (closing, strobe):
                d = closed_at(result, s + delay)
                assert d["complete"] and d["detections"][0] > 0, (instance, s)
        assert not taken_between(south, north_only[-1] - 60, north_only[-1])
        assert len(taken_between(north, north_only[-1] - 60, north_only[-1] + 1)) == 2
        assert (closed_at(south, after)["slot_base"], closed_at(north, after + CHAIN_DELAY)["slot_base"]) == (0, 40)
    return case, expect


def pair_sweep_readout(case, kind, points, slot_bases=(0, 5), positions=(0, 1)):
    """Footprints of both blocks in the sweep's two views, whose values show which words were written."""
    if kind == "ring":
        control(case, (0,), run=1, view=0, slot_base=slot_bases[0], position=positions[0])
        last = control(case, (1,), run=1, view=0, slot_base=slot_bases[1], position=positions[1])
    else:
        case.reset_registers()
        control(case, (0,), run=1, view=0, slot_base=slot_bases[0])
        last = control(case, (1,), run=1, view=0, slot_base=slot_bases[1])
    first = case.strobe(settled(case, last))
    case.ring_idle_until_clk(first + 10)
    last = control(case, (0, 1), view=1)
    second = case.strobe(max(first + 640, settled(case, last)))
    third = case.strobe(second + 640)
    for offset, view, edge in points:
        case.trial(("sweep", kind, offset), edge, first, third + 700)
    case.readouts.append((kind, first, third))
    return third


def case_crossing(perturb=None):
    case = PairCase("crossing", 30000, 9241, seed=2909, perturb=perturb)
    start_of_case(case)
    adc_signal(case, 0, 0, case.cycles)
    adc_signal(case, 1, 0, case.cycles)
    gains = {(view, channel): int(case.rng.integers(1 << 24, 1 << 26)) for view in (0, 1) for channel in range(4)}
    case.send(6, 0, [calibration_word(gains[(address >> 2, address & 3)], 1000 * address) for address in range(8)],
              broadcast=1)

    # Broadcast words that cross into both blocks, the north block one ring cycle after the south
    # block, with rst_n, ring_rst_n and both of exactly the shortest length in each ring cycle
    sweeps = []
    case.readouts = []
    strobe = None
    for kind in ("clk", "ring", "both"):
        if strobe is not None:
            # Terms that the last sweep may or may not have written are set again
            case.ring_idle_until_clk(strobe + 700)
            case.send(6, 1, [calibration_word(gains[(0, channel)], 1000 * channel) for channel in (1, 2)],
                      broadcast=1)
        points = crossing_sweep(case, kind, gains, broadcast=1)
        strobe = pair_sweep_readout(case, kind, points)
        sweeps.append((kind, points))
    check_room(case, strobe, 5)

    def expect(south, north):
        for kind, points in sweeps:
            check_sweep(case.name, kind, points, south)
            check_sweep(case.name, kind, points, north, delay=1)
        for kind, first, third in case.readouts:
            if kind != "ring":
                check_position(case.name, south, first, third)
                check_position(case.name, north, first + CHAIN_DELAY, third + CHAIN_DELAY)
    return case, expect


CASES = {
    "workload": case_workload,
    "chain": case_chain,
    "hops": case_hops,
    "ring_reset": case_ring_reset,
    "clk_reset": case_clk_reset,
    "gaps": case_gaps,
    "restart": case_restart,
    "resets": case_resets,
    "crossing": case_crossing,
}


# Chained model

def run_pair(case):
    """The south block on the pair's inputs, the north block on what the south block drives.
    A random history before the first reset is quiet for the model, as for the single block."""
    stimulus = model_stimulus(case)
    south = Dbe(lanes=4).run(stimulus)
    quiet = np.arange(case.cycles) < case.history_clk
    north = Dbe(lanes=4).run({
        "rst_n": stimulus["rst_n"], "adc_valid": np.where(quiet, 0, case.north_valid),
        "adc_data": np.where(quiet, 0, case.north_data), "fp_in": south.fp_out,
        "ro_in_valid": south.ro_out_valid, "ro_in_data": south.ro_out_data, "ring_rst_n": case.ring_rst_n,
        "ring_in_frame": south.ring_out_frame, "ring_in_data": south.ring_out_data,
        "ring_offset_ps": case.ring_offset_ps})
    return south, north


def slot_of(result, fp_id, edge):
    d = detail(result, fp_id)
    return d["slot_base"] + edge - d["first_slot_edge"]


def pair_lines(case, south, north):
    """Expected lines at the pair's outputs, each with its source, footprint and slot."""
    lines = []
    for k, fp_id, alt_ok, valid, strobe, data, alt in north.chain_lines():
        source, footprint, slot = NO_WORD, NO_FOOTPRINT, NO_SLOT
        if valid and fp_id != NO_FOOTPRINT:
            source, footprint, slot = NORTH, fp_id, slot_of(north, fp_id, k)
        elif valid:
            m = k - CHAIN_DELAY
            assert south.ro_out_valid[m] and south.ro_out_data[m] == data, (case.name, k)
            if south.fp_id[m] != NO_FOOTPRINT:
                source, footprint, slot = SOUTH, int(south.fp_id[m]), slot_of(south, int(south.fp_id[m]), m)
                # A status word that may carry an event either way passes the north block unchanged
                if south.alt_ok[m]:
                    assert not alt_ok
                    alt_ok, alt = 1, int(south.alt_data[m])
            else:
                source, slot = BELOW, case.below.get(k - 2 * CHAIN_DELAY, NO_SLOT)
        lines.append((k, source, footprint, slot, alt_ok, valid, strobe, data, alt))
    return lines


def ring_expected(south, north):
    """ring_out of the pair; a data bit that the south block leaves free is free one cycle later too."""
    check = north.ring_check.copy()
    check[1:] &= south.ring_check[:-1]
    return [(int(c), int(f), int(d)) for c, f, d in zip(check, north.ring_out_frame, north.ring_out_data)]


# Checks of the expectations against the rules that the testbench applies on its own

def reset_edges(case):
    """Per clk edge: in reset for the chain outputs, and whether the input six edges back was taken."""
    n = case.cycles
    rst_n = rst_n_at_edges(case)
    in_reset = np.zeros(n, dtype=bool)
    taken_back = np.zeros(n, dtype=bool)
    asserted = released = -1
    previous = 1
    started = False
    for k in range(n):
        level = int(rst_n[k])
        if not level:
            started = True
        if not level and previous:
            asserted = k
        if level and not previous:
            released = k
        previous = level
        if not started:
            continue
        in_reset[k] = released < asserted or k <= released + 2
        taken_back[k] = not in_reset[k] and k - 2 * CHAIN_DELAY >= released + 2
    return in_reset, taken_back


def check_rules(case, south, north, lines):
    by_edge = {line[0]: line for line in lines}
    in_reset, taken_back = reset_edges(case)
    rises = []
    for k in range(case.cycles):
        strobe = int(north.fp_out[k])
        if strobe and (k == 0 or not north.fp_out[k - 1]):
            rises.append(k)
        if in_reset[k]:
            assert k not in by_edge or not by_edge[k][5], (case.name, k, "word in reset")
        if taken_back[k]:
            back = k - 2 * CHAIN_DELAY
            assert strobe == case.fp_in[back], (case.name, k, "fp_out is not fp_in six cycles back")
            if k not in by_edge:
                assert north.ro_out_data[k] == case.ro_in_data[back], (case.name, k, "idle data")
    for k, source, footprint, slot, *_ in lines:
        if slot == NO_SLOT:
            continue
        strobe = max(s for s in rises if s <= k - READOUT_DELAY)
        assert k - READOUT_DELAY - strobe == slot, (case.name, k, source, slot, strobe)
    below = {k + 2 * CHAIN_DELAY for k in case.below if taken_back[k + 2 * CHAIN_DELAY]}
    assert below <= {line[0] for line in lines if line[1] == BELOW}, (case.name, "a word from below is lost")


def frames_of(frame, data):
    found = []
    start = None
    for i, level in enumerate(frame):
        if level and start is None:
            start = i
        if not level and start is not None:
            found.append((start, [int(bit) for bit in data[start:i]]))
            start = None
    if start is not None:
        found.append((start, [int(bit) for bit in data[start:]]))
    return found


def check_forwarding(case, ring):
    """Every frame that leaves the pair is a prefix of one that entered it two ring cycles before,
    with hop lowered by 2, so no reset makes a header of its own."""
    entered = dict(frames_of(case.ring_frame, case.ring_data))
    frame = [line[1] for line in ring]
    data = [line[2] for line in ring]
    left = frames_of(frame, data)
    for start, bits in left:
        source = entered.get(start - 2)
        assert source is not None, (case.name, start, "frame without a frame at the input")
        expected = list(source)
        if len(expected) >= 23:
            hop = sum(expected[20 + b] << b for b in range(3))
            for b in range(3):
                expected[20 + b] = ((hop - 2) % 8 >> b) & 1
        assert bits == expected[:len(bits)], (case.name, start, "forwarded frame differs")
        assert all(line[0] for line in ring[start:start + len(bits)]), (case.name, start, "frame bit unchecked")
    return len(entered), len(left)


# Output files

GENERATED = "// Generated by model/gen_pair_cases.py (make cases), not to be edited\n"


def write_case(case, lines, ring, footprints, folder):
    base = os.path.join(folder, case.name)
    span_start, span_end = case.span
    parameters = [case.cycles, case.ring_offset_ps, case.ring_cycles, span_start, span_end,
                  len(footprints), len(lines), 0]
    with open(base + ".par.hex", "w") as f:
        f.write(GENERATED)
        f.write(hex_lines(parameters, 8))
    with open(base + ".adc.hex", "w") as f:
        f.write(GENERATED)
        f.write(hex_lines(((int(v1) << 20) | ((int(d1) & 0xFF) << 12) | (int(v0) << 8) | (int(d0) & 0xFF)
                           for v0, d0, v1, d1 in zip(case.adc_valid, case.adc_data, case.north_valid,
                                                     case.north_data)), 6))
    with open(base + ".ctl.hex", "w") as f:
        f.write(GENERATED)
        f.write(hex_lines(control_events(case), 18))
    with open(base + ".ring.hex", "w") as f:
        f.write(GENERATED)
        f.write(hex_lines(((int(h) << 3) | (int(r) << 2) | (int(fr) << 1) | int(d)
                           for h, r, fr, d in zip(case.ring_holds_rst_n, case.ring_rst_n, case.ring_frame,
                                                  case.ring_data)), 1))
    with open(base + ".exp.hex", "w") as f:
        f.write(GENERATED)
        packed = []
        for cycle, source, footprint, slot, alt_ok, valid, strobe, data, alt in lines:
            packed.append((cycle << 104) | (source << 100) | (footprint << 84) | (slot << 76) | (alt_ok << 74)
                          | (valid << 73) | (strobe << 72) | (data << 36) | alt)
        packed.append((1 << 136) - 1)
        f.write(hex_lines(packed, 34))
    with open(base + ".rexp.hex", "w") as f:
        f.write(GENERATED)
        assert len(ring) == case.ring_cycles
        f.write(hex_lines(((c << 2) | (fr << 1) | d for c, fr, d in ring), 1))
    with open(base + ".fps.hex", "w") as f:
        f.write(GENERATED)
        f.write(hex_lines([(instance << 48) | (fp_id << 32) | samples for instance, fp_id, samples in footprints]
                          + [(1 << 52) - 1], 13))


def merge_alternative(case, key, lines, other):
    """Let the lines that a variant of a trial changes take either value, inside the trial's window."""
    window = case.trials[key]["window"]
    by_cycle = {line[0]: list(line) for line in lines}
    for k, source, footprint, slot, alt_ok, valid, strobe, data, alt in other:
        line = by_cycle.get(k)
        assert line is not None and line[5:7] == [valid, strobe], (case.name, key, k, "variant moves a word")
        if data == line[7] or (line[4] and data == line[8]):
            continue
        assert window[0] <= k <= window[1], (case.name, key, k, window, "variant changes a word elsewhere")
        assert not line[4], (case.name, key, k, "more than two outcomes")
        line[4] = 1
        line[8] = data
    assert len(by_cycle) == len(other), (case.name, key, "variant adds a word")
    return [tuple(line) for _, line in sorted(by_cycle.items())]


def build(name):
    case, expect = CASES[name]()
    south, north = run_pair(case)
    lines = pair_lines(case, south, north)
    ring = ring_expected(south, north)

    # A warning on a trial's word, at the south block or one ring cycle later at the north block,
    # gives the lines that the trial's variants change two outcomes
    keys = {}
    for key, trial in case.trials.items():
        keys[trial["edge"]] = keys[trial["edge"] + 1] = key
    warnings = []
    warned = []
    for side, result in (("south", south), ("north", north)):
        for warning in result.warnings:
            match = re.search(r"ring edge (\d+)", warning)
            key = keys.get(int(match.group(1))) if match else None
            if key is None:
                warnings.append(f"{side}: {warning}")
            elif key not in warned:
                warned.append(key)
    for key in warned:
        for variant in ("early", "late"):
            other, _ = CASES[name]({key: variant})
            lines = merge_alternative(case, key, lines, pair_lines(other, *run_pair(other)))
    footprints = [(0, fp_id, samples) for fp_id, samples in south.footprints]
    footprints += [(1, fp_id, samples) for fp_id, samples in north.footprints]
    check_rules(case, south, north, lines)
    frames = check_forwarding(case, ring)
    expect(south, north)
    return case, lines, ring, footprints, warnings, frames


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    clash = {"pair_" + name for name in CASES} & set(BLOCK_CASES)
    assert not clash, ("the single-block generator writes the same files", clash)
    os.makedirs(args.out, exist_ok=True)
    failed = False
    for name in args.names or CASES:
        case, lines, ring, footprints, warnings, frames = build(name)
        write_case(case, lines, ring, footprints, args.out)
        counts = [sum(1 for line in lines if line[1] == source) for source in (SOUTH, NORTH, BELOW)]
        print(f"{case.name}: {case.cycles} cycles, {len(lines)} expected lines ({counts[0]} south, {counts[1]} north, "
              f"{counts[2]} from below, {sum(line[4] for line in lines)} with two outcomes), "
              f"{frames[0]} frames in, {frames[1]} out")
        # Outcomes that the clock phase decides are declared as trials, so any other warning is a slip
        for warning in warnings:
            print(f"{case.name}: model warning: {warning}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
