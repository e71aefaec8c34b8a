"""Hand-computed checks of the reference model (pytest, or python3 test_model.py)."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dbe_model import (CLK_PERIOD_PS, RING_PERIOD_PS, Dbe, DownConverter, LaneArray, QUARTER_SINE, calibrate,
                       cos10, fir_output, fir_sum, frame_bits, sin10, taps_from_words)

RING_OFFSET_PS = 12345


class Bench:
    """Port stimulus built cycle by cycle, with ring frames placed one after another."""

    def __init__(self, cycles):
        self.cycles = cycles
        self.ring_cycles = (cycles * CLK_PERIOD_PS - RING_OFFSET_PS) // RING_PERIOD_PS
        self.stimulus = {
            "rst_n": np.ones(cycles, dtype=np.int64),
            "adc_valid": np.ones(cycles, dtype=np.int64),
            "adc_data": np.zeros(cycles, dtype=np.int64),
            "fp_in": np.zeros(cycles, dtype=np.int64),
            "ro_in_valid": np.zeros(cycles, dtype=np.int64),
            "ro_in_data": np.zeros(cycles, dtype=np.int64),
            "ring_rst_n": np.ones(self.ring_cycles, dtype=np.int64),
            "ring_in_frame": np.zeros(self.ring_cycles, dtype=np.int64),
            "ring_in_data": np.zeros(self.ring_cycles, dtype=np.int64),
            "ring_offset_ps": RING_OFFSET_PS,
        }
        self.stimulus["rst_n"][:30] = 0
        self.stimulus["ring_rst_n"][:6] = 0
        self.cursor = 10

    def send(self, target, address, words, **fields):
        bits = frame_bits(target, address, words, **fields)
        for offset, (frame, data) in enumerate(bits):
            self.stimulus["ring_in_frame"][self.cursor + offset] = frame
            self.stimulus["ring_in_data"][self.cursor + offset] = data
        last = self.cursor + len(bits) - 1
        self.cursor = last + 3
        return last

    def clk_after_ring(self, ring_edge, margin_ps=1_100_000):
        return (RING_OFFSET_PS + (ring_edge + 1) * RING_PERIOD_PS + margin_ps) // CLK_PERIOD_PS

    def ring_after_clk(self, k):
        return ((k + 1) * CLK_PERIOD_PS - RING_OFFSET_PS) // RING_PERIOD_PS + 1

    def strobe(self, k):
        self.stimulus["fp_in"][k] = 1

    def run(self):
        return Dbe(lanes=4).run(self.stimulus)


def words_at(result, fp_id):
    return [(int(k), int(result.ro_out_data[k]), int(result.alt_ok[k]), int(result.alt_data[k]))
            for k in np.nonzero(result.fp_id == fp_id)[0]]


# Arithmetic units

def test_sine_table():
    assert QUARTER_SINE[0] == 0 and QUARTER_SINE[256] == 511
    assert QUARTER_SINE[128] == 361
    assert sin10(768) == -511 and sin10(512) == 0 and cos10(0) == 511 and cos10(512) == -511
    assert sin10(257) == QUARTER_SINE[255] and sin10(1023) == -QUARTER_SINE[1]
    fractions = [abs(511 * np.sin(np.pi * k / 512) % 1 - 0.5) for k in range(257)]
    assert min(fractions) > 1e-6


def test_cic_constant_input():
    # Word 0 keeps the phase at 0, so I = 10 x 511 = 5110 and Q = 0.
    # The integrators update from their old values, so after j samples i3 = 5110 C(j, 3).
    # With R = 32: u = 4960, 41664, 142880 (x 5110), so d3 = 4960, 26784, 32768 (x 5110).
    # With h = 14: 25345600 -> 1547, 136866240 -> 8354, 167444480 -> 10220.
    converter = DownConverter()
    valid = np.ones(200, dtype=bool)
    sample = np.full(200, 10, dtype=np.int64)
    cycles, outputs_i, outputs_q = converter.run(0, 200, 0, 14, 32, valid, sample)
    assert cycles == [31, 63, 95, 127, 159, 191]
    assert outputs_i == [1547, 8354, 10220, 10220, 10220, 10220]
    assert outputs_q == [0] * 6

    # Split into two runs with a gap in adc_valid: same outputs, later cycles
    converter = DownConverter()
    valid[40:50] = False
    first = converter.run(0, 77, 0, 14, 32, valid, sample)
    second = converter.run(77, 200, 0, 14, 32, valid, sample)
    assert first[0] + second[0] == [31, 73, 105, 137, 169]
    assert first[1] + second[1] == [1547, 8354, 10220, 10220, 10220]

    # h = 0 saturates: 167444480 > 32767
    converter = DownConverter()
    assert converter.run(0, 100, 0, 0, 32, np.ones(100, dtype=bool), np.full(100, 10))[1][2] == 32767


def test_down_converter_matches_formulas():
    # Footprints with their own NCO word and shift, gaps in adc_valid, R = 37
    rng = np.random.default_rng(7)
    cycles = 3000
    sample = rng.integers(-128, 128, cycles)
    valid = rng.random(cycles) < 0.8
    bounds = [0, 640, 1500, 2222, cycles]
    words = [int(w) for w in rng.integers(0, 1 << 24, 4)]
    shifts = [16, 12, 20, 0]
    converter = DownConverter()
    got = []
    for first, end, word, shift in zip(bounds, bounds[1:], words, shifts):
        got += list(zip(*converter.run(first, end, word, shift, 37, valid, sample)))

    expected = []
    phase = 0
    state = [[0, 0, 0], [0, 0, 0]]
    combs = [[0, 0, 0], [0, 0, 0]]
    count = 0
    for t in range(cycles):
        footprint = sum(t >= b for b in bounds[1:])
        p = ((phase + (1 << 13)) >> 14) % 1024
        if valid[t]:
            mixed = (int(sample[t]) * cos10(p), -(int(sample[t]) * sin10(p)))
            for path in (0, 1):
                i1, i2, i3 = state[path]
                state[path] = [(i1 + mixed[path]) % (1 << 42), (i2 + i1) % (1 << 42), (i3 + i2) % (1 << 42)]
            count += 1
            if count == 37:
                count = 0
                row = [t]
                for path in (0, 1):
                    u = state[path][2]
                    d1 = (u - combs[path][0]) % (1 << 42)
                    d2 = (d1 - combs[path][1]) % (1 << 42)
                    d3 = (d2 - combs[path][2]) % (1 << 42)
                    combs[path] = [u, d1, d2]
                    d3 = d3 - (1 << 42) if d3 >= 1 << 41 else d3
                    h = shifts[footprint]
                    row.append(max(-32768, min(32767, (d3 + (1 << (h - 1))) >> h if h else d3)))
                expected.append(tuple(row))
        phase = (phase + words[footprint]) % (1 << 24)
    assert len(expected) > 60
    assert got == expected


def test_write_cycle_and_pass_start():
    # Start at cycle 0: entry e of round r at 16 + 64 r + e, output n written at the first w >= t + 12
    # with w mod 4 = channel
    lanes = LaneArray()
    lanes.start(0)
    lanes.add_outputs(2, [31], [1], [0], 0, None)
    assert lanes.channels[2].written == [46]

    # Passes of channel 0 at entries 0 and 32. Output 0 (t = 36) is written at 48, the cycle of
    # entry 32, so that entry starts nothing and the pass waits for entry 0 of round 1 (cycle 80).
    lanes.table = [0] * 64
    for group in range(8):
        lanes.table[group] = lanes.table[32 + group] = 0x20 | group
    lanes.add_outputs(0, [36, 68], [5, 6], [0, 0], 0, None)
    assert lanes.channels[0].written == [48, 80]
    finished = []
    for p in range(16, 200):
        idle, overrun, result = lanes.entry(p, lambda address: 0)
        assert overrun is None
        if result is not None:
            finished.append((result.n, result.start, p))
    assert finished == [(0, 80, 87), (1, 112, 119)]

    # One pass a round for R = 32 skips every second output and flags overrun
    lanes = LaneArray()
    lanes.start(0)
    for group in range(8):
        lanes.table[group] = 0x20 | group
    lanes.add_outputs(0, [36, 68, 100], [1, 2, 3], [0, 0, 0], 0, None)
    starts = []
    for p in range(16, 160):
        idle, overrun, result = lanes.entry(p, lambda address: 0)
        if result is not None:
            starts.append((result.n, result.start, overrun))
        elif overrun is not None:
            starts.append(("overrun", p, overrun))
    assert starts == [(0, 80, None), ("overrun", 144, 0), (2, 144, None)]


def test_fir_sum():
    words = [(0xFFF & -200) << 12 | 100] + [0] * 6 + [7 << 36]
    taps = taps_from_words(words)
    assert taps[0] == 100 and taps[1] == -200 and taps[31] == 7 and sum(taps) == -93
    samples = [0] * 32
    samples[0], samples[1], samples[31] = -50, 300, 1000
    # n = 1: 100 x 300 - 200 x -50 = 40000, (40000 + 1024) >> 11 = 20
    assert fir_sum(taps, samples, 1) == 40000
    assert fir_output(40000) == 20
    # n = 31: 100 x 1000 + 7 x -50 = 99650 -> 49
    assert fir_sum(taps, samples, 31) == 99650
    assert fir_output(99650) == 49
    # -1.5 rounds up to -1, and 2^27 saturates
    assert fir_output(-3072) == -1
    assert fir_output(1 << 27) == 32767 and fir_output(-(1 << 27)) == -32768


def test_calibration_rounding_and_saturation():
    # 3 x 2^43 + 2^43 = 2^45 -> 2, and 0.5 rounds up to 1
    assert calibrate(3, 1 << 43, 0) == (2, False)
    assert calibrate(1, 1 << 43, -7) == (-6, False)
    # Full 48-bit sum at the reference gain 2^25 rounds to 2^29, one above the range
    assert calibrate((1 << 48) - 1, 1 << 25, 0) == ((1 << 29) - 1, True)
    assert calibrate((1 << 48) - 1, 1 << 25, -1) == ((1 << 29) - 1, False)
    assert calibrate(0, 12345, -(1 << 31)) == (-(1 << 29), True)


def test_header_encoding():
    bits = frame_bits(1, 2, [0x123456], hop=3, broadcast=1)
    assert len(bits) == 48 and all(frame == 1 for frame, _ in bits)
    header = sum(data << i for i, (_, data) in enumerate(bits[:24]))
    assert header == 0xB10200
    assert sum(data << i for i, (_, data) in enumerate(bits[24:])) == 0x123456
    assert [data for _, data in bits[:4]] == [0, 0, 0, 0] and bits[9][1] == 1


# Whole model

def calibrated_bench(cycles, slot_base=0, position=2, run_stop=None):
    """Empty table and offsets O = 100 + channel, so every word is known without a detection."""
    bench = Bench(cycles)
    bench.send(6, 0, [(0 << 32) | (100 + channel) for channel in range(4)])
    last = bench.send(0, 0, [1, 0, 0, slot_base, position])
    return bench, bench.clk_after_ring(last)


def test_header_forwarding():
    bench = Bench(3000)
    last = bench.send(7, 0x55, [0xA5], hop=0)
    result = bench.run()
    first = last - 31
    assert result.ring_check[first + 1] == 1
    out = [int(result.ring_out_data[i + 1]) for i in range(first, last + 1)]
    frame = [int(result.ring_out_frame[i + 1]) for i in range(first, last + 1)]
    assert frame == [1] * 32
    assert sum(bit << i for i, bit in enumerate(out[:24])) == 0x775500
    assert sum(bit << i for i, bit in enumerate(out[24:])) == 0xA5
    # A ring reset forces frame low until the input frame has been low
    assert list(result.ring_out_frame[:9]) == [0] * 9


def test_strobe_at_639_and_640_cycles():
    for spacing, accepted in ((639, False), (640, True)):
        bench, s0 = calibrated_bench(4600)
        bench.strobe(s0)
        bench.strobe(s0 + spacing)
        bench.strobe(s0 + 1400)
        result = bench.run()
        assert result.fp_out[s0 + 3] == 1 and result.fp_out[s0 + spacing + 3] == 1
        if accepted:
            assert result.accepted_strobes == [s0, s0 + 640, s0 + 1400]
            assert [fp for fp, _ in result.footprints] == [0, 1]
            assert result.footprints[0][1] == 640
        else:
            assert result.accepted_strobes == [s0, s0 + 1400]
            assert result.ignored_strobes == [s0 + 639]
            assert result.footprints == [(0, 1400)]
        status = words_at(result, 0)[4][1]
        assert status & 0xF == 0xF
        assert bool(status & (1 << 16)) != accepted


def test_readout_words_and_slots():
    bench, s0 = calibrated_bench(4000, slot_base=7, position=2)
    bench.strobe(s0)
    bench.strobe(s0 + 700)
    result = bench.run()
    words = words_at(result, 0)
    # Slot k is driven 576 + k cycles after fp_out, and sampled one cycle later
    first = s0 + 700 + 3 + 576 + 7
    assert [k for k, *_ in words] == list(range(first, first + 5))
    assert [data for _, data, *_ in words[:4]] == [(2 << 34) | (c << 32) | (100 + c) for c in range(4)]
    assert words[4][1] == (2 << 34) | (3 << 30) | 0xF
    assert result.ro_out_valid.sum() == 5 and result.fp_out.sum() == 2


def test_sticky_clear_on_merge():
    bench, s0 = calibrated_bench(8000)
    strobes = [s0 + 1000 * i for i in range(6)]
    merges = [s + 577 + 4 for s in strobes]
    for s in strobes:
        bench.strobe(s)
    bench.strobe(s0 + 100)
    bench.strobe(merges[1])
    bench.strobe(strobes[3] + 620)
    bench.stimulus["ro_in_valid"][merges[4] - 1] = 1
    bench.stimulus["ro_in_data"][merges[4] - 1] = 0x123456789
    result = bench.run()
    assert result.ignored_strobes == [s0 + 100, merges[1], strobes[3] + 620]
    status = [words_at(result, fp)[4:] for fp in range(5)]
    ignored = 1 << 16
    # The first word carries the strobe ignored at s0 + 100
    word = (2 << 34) | (3 << 30) | 0xF | ignored
    assert status[0] == [(merges[1] + 2, word, 0, word)]
    # A strobe ignored in the cycle of that word is kept for the next one (free in the pipeline's slack)
    k, data, alt_ok, alt = status[1][0]
    assert data & 0x3FFFFFFF == 0xF | ignored and alt_ok == 1 and alt & 0x3FFFFFFF == 0xF
    # Carried flags were cleared
    assert status[2][0][1] & 0x3FFFFFFF == 0xF
    # A dropped status word keeps its flags, and the collision is added for the next word
    assert status[3] == []
    assert result.ro_out_data[merges[4] + 2] == 0x123456789 and result.fp_id[merges[4] + 2] == 0xFFFF
    assert status[4][0][1] & 0x3FFFFFFF == 0xF | ignored | (1 << 21)


def test_detection_and_calibration():
    # Channel 0: x = 10, word 0, R = 32, h = 14 gives CIC outputs 1547, 8354, 10220, ...
    # h[0] = 1024 halves them, rounding half up: 774, 4177, 5110, ... and P = y^2.
    bench = Bench(8000)
    bench.send(3, 0, [14])
    bench.send(4, 0, [0x20 | g for g in range(8)])
    bench.send(4, 32, [0x20 | g for g in range(8)])
    bench.send(5, 0, [1024] + [0] * 7)
    bench.send(6, 0, [(1 << 25) << 32] + [0] * 3)
    last = bench.send(0, 0, [1])
    s0 = bench.clk_after_ring(last)
    bench.stimulus["adc_data"][:] = 10
    bench.strobe(s0)
    bench.cursor = bench.ring_after_clk(s0 + 20)
    last = bench.send(0, 0, [0])
    s1 = s0 + 640
    assert bench.clk_after_ring(last) < s1
    bench.strobe(s1)
    result = bench.run()
    assert result.warnings == []
    detail = result.footprint_details[0]
    # 640 samples give outputs 0 to 19, one pass each
    assert detail["detections"] == [20, 0, 0, 0]
    total = 774 ** 2 + 4177 ** 2 + 18 * 5110 ** 2
    assert total == 488064205 and detail["sums"][0] == total
    # (488064205 x 2^25 + 2^43) >> 44 = (488064205 + 2^18) >> 19 = 931
    words = words_at(result, 0)
    assert words[0][1] == 931
    assert words[4][1] == (3 << 30) | 0xE
    assert len(result.footprints) == 1 and len(result.footprint_details) == 1


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception as error:
            failures += 1
            print(f"FAIL {test.__name__}: {error!r}")
    print(f"model: {len(tests) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)
