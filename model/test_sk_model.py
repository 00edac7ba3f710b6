"""Self-checks of the sk_flagger reference model."""

import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from sk_model import (  # noqa: E402
    FRAME_SLOTS,
    SCALE_LOG2_M,
    SkFlagger,
    parse_command,
    rescale,
    rescale_array,
    sample_power,
    sk_flags,
)

# Two reset cycles and two synchronizer cycles put the first frame's slot 0 in cycle 4.
FIRST_CYCLE = 4
READ = 0x8000
WRITE = 0xC000


def header(timestamp=0, packets=()):
    words = [timestamp >> (16 * i) & 0xFFFF for i in range(4)]
    for command, data in packets:
        words += [command, data]
    return words + [0] * (16 - len(words))


def frames(count, sample=0, packets=None):
    packets = packets or {}
    cycles = []
    for frame in range(count):
        value = sample(frame) if callable(sample) else sample
        words = [value] * 512 + header(frame, packets.get(frame, ()))
        cycles += [(1, int(slot == 0), word) for slot, word in enumerate(words)]
    return cycles


def stream(count, sample=0, packets=None):
    # the last output frame ends 8 cycles after the last input frame
    return [(0, 0, 0)] * 2 + [(1, 0, 0)] * 2 + frames(count, sample, packets) + [(1, 0, 0)] * 8


def status_words(outputs, frame):
    start = FIRST_CYCLE + frame * FRAME_SLOTS + 8
    assert outputs[start][1] == 1
    return [outputs[start + slot][3] for slot in range(512, 528)]


def integrals(outputs, frame):
    start = FIRST_CYCLE + frame * FRAME_SLOTS + 8
    return outputs[start:start + 512]


# SK test

@pytest.mark.parametrize("scale", range(5))
def test_sk_matches_exact_ratio(scale):
    rng = np.random.default_rng(scale)
    m = 1 << SCALE_LOG2_M[scale]
    t_lo = int(rng.integers(0, 4096))
    t_hi = int(rng.integers(0, 4096))

    # S1 below 4096 needs no normalization, and exact multiples lose nothing to it
    s1 = [int(x) for x in rng.integers(1, 4096, size=300)]
    s2 = [int(rng.integers(-(-x * x // m), x * x + 1)) for x in s1]
    for exponent in (3, 7):
        for mantissa in rng.integers(2048, 4096, size=100):
            mantissa = int(mantissa)
            square = int(rng.integers(-(-mantissa * mantissa // m), mantissa * mantissa + 1))
            s1.append(mantissa << exponent)
            s2.append(square << 2 * exponent)

    flagged = sk_flags(s1, s2, SCALE_LOG2_M[scale], t_lo, t_hi)
    for x, y, got in zip(s1, s2, flagged):
        ratio = Fraction(m * y, x * x)
        want = ratio > Fraction(t_hi, 256) or ratio < Fraction(t_lo, 256)
        assert bool(got) == want, (x, y)


def test_sk_zero_power_never_flags():
    assert not sk_flags([0], [0], 4, 4095, 0)[0]


def test_power_of_signed_samples():
    words = [0x0000, 0x7F80, 0x80FF, 0x0301]
    assert sample_power(words).tolist() == [0, 127 * 127 + 128 * 128, 128 * 128 + 1, 10]


# last clean mean

def test_rescale_and_saturation():
    assert rescale(40000, 0, 2) == 10000
    assert rescale(7, 0, 1) == 3
    assert rescale(10000, 2, 0) == 40000
    assert rescale(40000, 2, 0) == 65535
    assert rescale(20000, 1, 0) == 40000
    assert rescale(65535, 1, 1) == 65535

    rng = np.random.default_rng(7)
    values = rng.integers(0, 65536, size=200)
    shifts = rng.integers(0, 3, size=200)
    for new_shift in range(3):
        got = rescale_array(values, shifts, new_shift)
        want = [rescale(int(v), int(s), new_shift) for v, s in zip(values, shifts)]
        assert got.tolist() == want


# header packets

def test_command_fields():
    assert parse_command(0xC011) == (True, True, 0x11)
    assert parse_command(0x8F02) == (True, False, 0x02)
    assert parse_command(0x4001) == (False, True, 0x01)


def test_header_packets_and_readback():
    packets = {
        0: [(READ | 0x01, 0), (WRITE | 0x01, 0x0305), (0x4001, 0), (READ | 0x01, 0)],
        4: [(READ | 0x12, 0), (WRITE | 0x12, 0xFABC)],
        8: [(READ | 0x12, 0)],
        12: [(WRITE | 0x18, 0x0123), (READ | 0x18, 0)],
        16: [(READ | 0x00, 0), (READ | 0x03, 0)],
    }
    outputs = SkFlagger.run(stream(20, packets=packets), num_scales=4)

    # a shift of 3 stores 2, the empty packet is ignored, the first read is dropped
    status = status_words(outputs, 3)
    assert status[11:15] == [0, 1, 0x8001, 0x0205]
    assert status[15] == 0x48

    # a read before a write returns the old value, one after it the new value
    assert status_words(outputs, 7)[12:15] == [1, 0x8012, 0x00C0]
    assert status_words(outputs, 11)[12:15] == [1, 0x8012, 0x0ABC]

    # a threshold of a scale that is not built reads 0
    assert status_words(outputs, 15)[12:15] == [1, 0x8018, 0]

    # DROPPED_READS returns its count before the read's own drop
    status = status_words(outputs, 19)
    assert status[12:15] == [2, 0x8003, 1]
    assert status[0:6] == [0] * 6


# settings cutoff

def test_settings_of_frames_0_to_2_versus_3():
    # P = 10000 in every slot makes each integral 40000.
    packets = {
        2: [(WRITE | 0x01, 0x0100)],
        3: [(WRITE | 0x01, 0x0200)],
    }
    outputs = SkFlagger.run(stream(132, sample=0x6400, packets=packets))

    # integral 0 of span 0 uses the write of frame 2
    start = FIRST_CYCLE + 67 * FRAME_SLOTS + 8
    assert start - (FIRST_CYCLE + 3 * FRAME_SLOTS) == 33800
    assert outputs[start] == (1, 1, 0, 20000)
    assert outputs[start + 511] == (1, 0, 0, 20000)
    assert status_words(outputs, 67)[15] == 0x4B

    # integral 16 of span 1 uses the write of frame 3
    start = FIRST_CYCLE + 131 * FRAME_SLOTS + 8
    assert outputs[start + 300] == (1, 0, 0, 10000)
    assert status_words(outputs, 131)[4:6] == [16, 0]
    assert status_words(outputs, 131)[15] == 0x4D


# framing

def test_missing_sof_then_sof_in_slot_1():
    stimulus = stream(5)[:-8] + [(1, 0, 0)] + frames(4) + [(1, 0, 0)] * 8
    outputs = SkFlagger.run(stimulus)

    # the free timer sends its frame 7, then output frames follow the new stream from its frame 3
    restart = FIRST_CYCLE + 5 * FRAME_SLOTS + 1
    assert outputs[FIRST_CYCLE + 7 * FRAME_SLOTS + 8] == (0, 1, 0, 0)
    start = restart + 3 * FRAME_SLOTS + 8
    assert outputs[start] == (0, 1, 0, 0)
    status = [outputs[start + slot][3] for slot in range(512, 528)]
    assert status[11] == 1
    assert status[15] == 0x48


def test_status_frames_go_on_under_long_frames():
    long_frame = [(1, 1, 0)] + [(1, 0, 0)] * FRAME_SLOTS
    stimulus = stream(1) + long_frame * 24
    outputs = SkFlagger.run(stimulus)

    # every 529-slot frame restarts the stream, yet the free timer keeps sending status
    starts = [cycle for cycle, out in enumerate(outputs) if out and out[1]]
    assert len(starts) == 6
    assert all(later - earlier == 4 * FRAME_SLOTS for earlier, later in zip(starts, starts[1:]))
    assert status_words(outputs, 23)[5 + 6] >= 20


# replace_off

def test_replace_off_readback_and_status_only_frames():
    packets = {
        0: [(WRITE | 0x01, 0xFFFF)],
        4: [(READ | 0x01, 0)],
        8: [(WRITE | 0x01, 0x0B0F), (READ | 0x01, 0)],
    }
    outputs = SkFlagger.run(stream(12, packets=packets), num_scales=4)

    # bits 15:11 and 7:5 are not stored, and a shift of 3 stores 2
    assert status_words(outputs, 7)[13:15] == [0x8001, 0x060F]
    assert status_words(outputs, 11)[13:15] == [0x8001, 0x020F]

    # replace_off is in force from the end of frame 3, but status-only frames show 0
    assert status_words(outputs, 3)[15] == 0x48
    assert status_words(outputs, 7)[15] == 0x48


def replace_off_stream(first_write, replace_off):
    # Block 0 has constant power (R = 1) and is clean. Later blocks have power in their
    # first frame only (R = 16), so scale 0 alone flags them.
    def sample(frame):
        return 0x6400 if frame < 16 or frame % 16 == 0 else 0

    packets = {first_write: [(WRITE | 0x01, replace_off << 10 | 0x0001)], 3: [(WRITE | 0x01, 0x0001)]}
    return stream(132, sample=sample, packets=packets)


@pytest.mark.parametrize("first_write", [0, 1, 2])
def test_replace_off_sends_computed_integrals_and_keeps_means(first_write):
    outputs = SkFlagger.run(replace_off_stream(first_write, 1))
    replaced = SkFlagger.run(replace_off_stream(first_write, 0))

    # span 0: clean integrals update the mean, flagged ones leave as computed
    assert set(integrals(outputs, 67)) == {(1, 1, 0, 40000), (1, 0, 0, 40000)}
    assert set(integrals(outputs, 83)) == {(1, 1, 1, 10000), (1, 0, 1, 10000)}
    assert set(integrals(outputs, 87)) == {(1, 1, 1, 0), (1, 0, 1, 0)}
    assert status_words(outputs, 67)[15] == 0xC9
    assert status_words(outputs, 83)[15] == 0xC9

    # span 1 takes the write of frame 3 and replaces with the mean of integral 3
    assert set(integrals(outputs, 131)) == {(1, 1, 1, 40000), (1, 0, 1, 40000)}
    assert status_words(outputs, 131)[15] == 0x49

    # With replace_off clear, the same flagged integrals are replaced, and flags and
    # counters stay the same.
    assert set(integrals(replaced, 83)) == {(1, 1, 1, 40000), (1, 0, 1, 40000)}
    assert status_words(replaced, 83)[15] == 0x49
    for frame in range(67, 132, 4):
        assert [port[2] for port in integrals(outputs, frame)] == [port[2] for port in integrals(replaced, frame)]
        assert status_words(outputs, frame)[6:11] == status_words(replaced, frame)[6:11]
    assert status_words(outputs, 131)[6] == 7 * 512
