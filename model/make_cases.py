#!/usr/bin/env python3
"""Writes the sk_flagger testbench cases into tests/cases, with outputs from the reference model."""

import argparse
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from sk_model import SkFlagger  # noqa: E402

SLOTS = 528
CHANNELS = 512
SPAN = 64
FIRST_OUTPUT = 67
PACKETS_PER_HEADER = 6
ALL_SCALES = range(5)

# registers
ID = 0x00
CONTROL = 0x01
FRAMING_ERRORS = 0x02
DROPPED_READS = 0x03


def t_lo(scale):
    return 0x10 + 2 * scale


def t_hi(scale):
    return 0x11 + 2 * scale


def write(address, value):
    return (0xC000 | address, value & 0xFFFF)


def read(address, junk=0x0000):
    return (0x8000 | address, junk & 0xFFFF)


def control(enables, shift, replace_off=0):
    return (replace_off << 10) | (shift << 8) | enables


def output_frame(k):
    """Stream frame whose output frame carries integral k."""
    return 4 * k + FIRST_OUTPUT


def frames_through(k):
    """Frames of a stream up to the end of the output frame of integral k."""
    return output_frame(k) + 2


# Thresholds (8 fractional bits) that let Gaussian noise through at every scale, with
# a few groups in a thousand flagged, while tones and bursts are caught.
WORKLOAD_THRESHOLDS = {
    0: (0x140, 0x380),
    1: (0x180, 0x2C0),
    2: (0x180, 0x2C0),
    3: (0x1B8, 0x25A),
    4: (0x1DA, 0x22B),
}


def threshold_writes(thresholds):
    packets = []
    for scale, (low, high) in sorted(thresholds.items()):
        packets += [write(t_lo(scale), low), write(t_hi(scale), high)]
    return packets


# sky: noise and interference ahead of the channelizer

class Tone:
    """Constant-power carrier with a random phase in every sample."""

    def __init__(self, channels, amplitude, first=0, last=None):
        self.channels = np.atleast_1d(channels)
        self.amplitude = amplitude
        self.first = first
        self.last = last

    def apply(self, frame, field, rng):
        if frame < self.first or (self.last is not None and frame > self.last):
            return
        phase = rng.uniform(0.0, 2.0 * np.pi, self.channels.size)
        field[self.channels] += self.amplitude * np.exp(1j * phase)


class DriftingTone:
    """Carrier that steps to the next channel every block."""

    def __init__(self, base, width, amplitude):
        self.base = base
        self.width = width
        self.amplitude = amplitude

    def apply(self, frame, field, rng):
        channel = self.base + (frame // 16) % self.width
        field[channel] += self.amplitude * np.exp(1j * rng.uniform(0.0, 2.0 * np.pi))


class Burst:
    """Noise pulses lasting `length` frames, once every `period` frames."""

    def __init__(self, channels, sigma, period, length=1, offset=0, first=0, last=None):
        self.channels = np.atleast_1d(channels)
        self.sigma = sigma
        self.period = period
        self.length = length
        self.offset = offset
        self.first = first
        self.last = last

    def apply(self, frame, field, rng):
        if frame < self.first or (self.last is not None and frame > self.last):
            return
        if (frame - self.offset) % self.period >= self.length:
            return
        size = self.channels.size
        field[self.channels] += self.sigma * (rng.standard_normal(size) + 1j * rng.standard_normal(size))


class Keyed:
    """Full-scale carrier switched on in a random `duty` of the samples.

    Its mean power is above 16,384, so the integrals saturate at shift 0, while its
    kurtosis stays near that of noise (R about 1.6).
    """

    def __init__(self, channels, duty, first=0, last=None):
        self.channels = np.atleast_1d(channels)
        self.duty = duty
        self.first = first
        self.last = last

    def apply(self, frame, field, rng):
        if frame < self.first or (self.last is not None and frame > self.last):
            return
        size = self.channels.size
        on = rng.random(size) < self.duty
        carrier = 127.0 * (rng.choice([-1.0, 1.0], size) + 1j * rng.choice([-1.0, 1.0], size))
        field[self.channels] = np.where(on, carrier, field[self.channels])


class Fixed:
    """Channels held at one exact sample in the frames that `frames` accepts."""

    def __init__(self, channels, value, frames=None):
        self.channels = np.atleast_1d(channels)
        self.value = value
        self.frames = frames

    def apply(self, frame, field, rng):
        if self.frames is None or self.frames(frame):
            field[self.channels] = self.value


class Sky:
    def __init__(self, seed, sigma=20.0):
        self.rng = np.random.default_rng(seed)
        self.sigma = np.full(CHANNELS, sigma)
        self.sources = []

    def add(self, *sources):
        self.sources.extend(sources)

    def frame(self, index):
        field = self.sigma * (self.rng.standard_normal(CHANNELS) + 1j * self.rng.standard_normal(CHANNELS))
        for source in self.sources:
            source.apply(index, field, self.rng)
        i = np.clip(np.rint(field.real), -128, 127).astype(np.int64)
        q = np.clip(np.rint(field.imag), -128, 127).astype(np.int64)
        return ((i & 0xFF) << 8) | (q & 0xFF)


# channelizer: frames, headers and faults as the block sees them

class Channelizer:
    def __init__(self, sky, seed, timestamp=None):
        self.sky = sky
        self.rng = np.random.default_rng(seed)

        # a start time of its own for each case, so every timestamp bit takes both values
        if timestamp is None:
            timestamp = int(self.rng.integers(0, 1 << 62))
        self.timestamp = timestamp
        self.frames_sent = 0
        self.rst = []
        self.sof = []
        self.data = []

    @property
    def cycles(self):
        return sum(len(chunk) for chunk in self.data)

    def _emit(self, rst, sof, data):
        self.rst.append(np.asarray(rst, dtype=np.int64))
        self.sof.append(np.asarray(sof, dtype=np.int64))
        self.data.append(np.asarray(data, dtype=np.int64))

    def _junk(self, length):
        return self.rng.integers(0, 1 << 16, length)

    def reset(self, length=2, sof=None):
        """rst_n low for `length` cycles, with random data and sof that must be ignored."""
        if sof is None:
            sof = self.rng.integers(0, 2, length)
        self._emit(np.zeros(length), sof, self._junk(length))

    def idle(self, length, sof_at=()):
        sof = np.zeros(length)
        sof[list(sof_at)] = 1
        self._emit(np.ones(length), sof, self._junk(length))

    def header(self, packets):
        assert len(packets) <= PACKETS_PER_HEADER
        stamp = self.timestamp + SLOTS * self.frames_sent
        words = [(stamp >> (16 * i)) & 0xFFFF for i in range(4)]
        for command, data in packets:
            words += [command, data]
        while len(words) < 16:
            words += [int(self.rng.integers(0, 0x8000)), int(self.rng.integers(0, 1 << 16))]
        return np.array(words, dtype=np.int64)

    def frame(self, packets=(), sof=True, length=SLOTS, extra_sof=(), samples=None):
        """One frame; `length` below 528 cuts it short, above 528 pads it with junk."""
        if samples is None:
            samples = self.sky.frame(self.frames_sent)
        words = np.concatenate([samples, self.header(packets)])
        if length > SLOTS:
            words = np.concatenate([words, self._junk(length - SLOTS)])
        words = words[:length]
        flags = np.zeros(length)
        flags[0] = 1 if sof else 0
        for slot in extra_sof:
            flags[slot] = 1
        self._emit(np.ones(length), flags, words)
        self.frames_sent += 1

    def frames(self, count, packets=None, first=0):
        """`count` clean frames of a stream, numbered from `first`; packets by stream frame."""
        packets = packets or {}
        for n in range(first, first + count):
            self.frame(packets.get(n, ()))

    def random_traffic(self, length):
        """Random words with a sof now and then, and random packets, to scramble the state."""
        sof = (self.rng.random(length) < 1.0 / 700).astype(np.int64)
        data = self._junk(length)
        commands = self.rng.random(length) < 0.05
        data[commands] = 0x8000 | (self.rng.integers(0, 2, commands.sum()) << 14) \
            | self.rng.choice([0x00, 0x01, 0x02, 0x03, 0x10, 0x11, 0x12, 0x13, 0x16, 0x17],
                              commands.sum())
        self._emit(np.ones(length), sof, data)

    def stimulus(self):
        rst = np.concatenate(self.rst)
        sof = np.concatenate(self.sof)
        data = np.concatenate(self.data)
        return list(zip(rst.tolist(), sof.tolist(), data.tolist()))


# cases

def workload(scales):
    sky = Sky(seed=1001)
    sky.add(
        Tone([37, 38], 70),
        Tone(300, 45, first=SPAN + 32),
        Burst(range(100, 104), 90, period=11),
        Burst(411, 120, period=37, length=2),
        Burst(range(160, 176), 60, period=20, offset=7),
        Tone(range(240, 244), 15, first=SPAN, last=2 * SPAN - 1),
        Tone(range(448, 464), 25, first=2 * SPAN),
        DriftingTone(200, 8, 50),
        Burst(480, 90, period=1),
        Fixed(500, 0),
    )
    channelizer = Channelizer(sky, seed=1002)
    packets = {
        0: threshold_writes({0: WORKLOAD_THRESHOLDS[0], 1: WORKLOAD_THRESHOLDS[1],
                             2: WORKLOAD_THRESHOLDS[2]}),
        1: threshold_writes({3: WORKLOAD_THRESHOLDS[3], 4: WORKLOAD_THRESHOLDS[4]}),
        2: [write(CONTROL, control(0x1F, 1))],
    }
    registers = [ID, CONTROL, FRAMING_ERRORS, DROPPED_READS] + [t_lo(i) for i in ALL_SCALES]
    for n in range(5, 3 * SPAN + FIRST_OUTPUT, 4):
        packets[n] = [read(registers[(n // 4) % len(registers)], n)]

    channelizer.reset()
    channelizer.idle(2)
    channelizer.frames(frames_through(3 * 16 - 1), packets)
    return channelizer


def all_flagged(scales):
    sky = Sky(seed=2001)
    sky.add(
        Tone([5, 6, 7], 60, first=16, last=47),
        Burst(range(64, 68), 100, period=40),
        Burst(range(320, 336), 60, period=23, offset=3),
        Tone(range(508, 512), 30, first=8, last=40),
    )
    channelizer = Channelizer(sky, seed=2002)
    packets = {
        0: threshold_writes({0: WORKLOAD_THRESHOLDS[0], 1: WORKLOAD_THRESHOLDS[1],
                             2: WORKLOAD_THRESHOLDS[2]}),
        1: threshold_writes({3: WORKLOAD_THRESHOLDS[3], 4: WORKLOAD_THRESHOLDS[4]})
        + [write(CONTROL, control(0x1F, 0))],
        SPAN + 1: [write(t_hi(i), 0) for i in ALL_SCALES] + [read(t_hi(3))],
        2 * SPAN: [write(t_hi(i), WORKLOAD_THRESHOLDS[i][1]) for i in ALL_SCALES],
    }
    channelizer.reset()
    channelizer.idle(2)
    channelizer.frames(frames_through(2 * 16 + 1), packets)
    return channelizer


def shift_change(scales):
    sky = Sky(seed=3001)
    strong = list(range(16, 20))
    saturating = list(range(24, 28))
    lasting = list(range(36, 40))

    # Strong channels carry noise when clean and a constant-power carrier when not, so
    # their integrals stay near 40,000 (or saturate) either way. Each set fills whole
    # 1x4 and 4x4 groups, so that its neighbours' power does not flag it.
    sky.add(
        Burst(strong, 70, period=1, last=47),
        Tone(strong, 99, first=48, last=95),
        Burst(strong, 70, period=1, first=96, last=127),
        Tone(strong, 99, first=128, last=143),
        Burst(strong, 70, period=1, first=144),
        Keyed(saturating, 0.6, last=63),
        Tone(saturating, 160, first=64, last=95),
        Keyed(saturating, 0.6, first=96, last=127),
        Tone(saturating, 160, first=128, last=159),
        Keyed(saturating, 0.6, first=160),
        Burst(lasting, 70, period=1, last=47),
        Tone(lasting, 99, first=48),
        Burst(range(200, 216), 90, period=29, offset=5),
        Burst(400, 120, period=16, offset=9),
    )
    channelizer = Channelizer(sky, seed=3002)

    # A 4x4 group with one block of carrier and three of noise has R near 1.75, so the
    # 4x4 bounds are opened to keep it unflagged.
    thresholds = dict(WORKLOAD_THRESHOLDS)
    thresholds[3] = (0x100, 0x300)
    thresholds[4] = (0x100, 0x300)
    packets = {
        0: threshold_writes({0: thresholds[0], 1: thresholds[1], 2: thresholds[2]}),
        1: threshold_writes({3: thresholds[3], 4: thresholds[4]})
        + [write(CONTROL, control(0x1F, 0))],
        10: [write(CONTROL, control(0x1F, 3)), read(CONTROL)],
        SPAN + 20: [write(CONTROL, control(0x1F, 0)), read(CONTROL)],
    }
    channelizer.reset()
    channelizer.idle(2)
    channelizer.frames(frames_through(2 * 16 + 3), packets)
    return channelizer


def framing(scales):
    sky = Sky(seed=4001)
    sky.add(
        Tone(37, 70),
        Burst(range(100, 104), 90, period=11),
        Burst(range(160, 176), 60, period=20, offset=7),
        Tone(range(500, 512), 12),
    )
    channelizer = Channelizer(sky, seed=4002)

    # Stream A runs to its first output frame with integrals, whose frame loses its sof
    # in slot 0. Half the 4x4 groups are flagged, and the 4x4 mask writes of the last
    # channels are still under way when that frame starts.
    setup = {
        0: threshold_writes({0: WORKLOAD_THRESHOLDS[0], 1: WORKLOAD_THRESHOLDS[1],
                             2: WORKLOAD_THRESHOLDS[2]}),
        1: threshold_writes({3: WORKLOAD_THRESHOLDS[3], 4: WORKLOAD_THRESHOLDS[4]})
        + [write(CONTROL, control(0x1F, 0))],
        2: [write(t_lo(3), 0x200)],
        FIRST_OUTPUT - 2: [read(t_lo(3))],
    }
    channelizer.reset()
    channelizer.idle(2)
    channelizer.frames(FIRST_OUTPUT - 1, setup)
    channelizer.frame(length=SLOTS + 1)

    # one fault in each frame phase
    def lead_in(phase, last_length=SLOTS, packets=None):
        count = phase if phase else 4
        channelizer.frames(count - 1, packets)
        channelizer.frame((packets or {}).get(count - 1, ()), length=last_length)

    for phase in (1, 2, 3, 0):
        lead_in(phase, packets={0: [read(FRAMING_ERRORS)]})
        channelizer.frame(sof=False)

    for phase, length in ((1, 300), (2, SLOTS - 1), (3, 512), (0, 5)):
        lead_in(phase)
        channelizer.frame(length=length)
        channelizer.frame([write(CONTROL, control(0x1F, 2))])

    for phase, delay in ((1, 1), (2, 7), (3, 264), (0, 2)):
        lead_in(phase, last_length=SLOTS + delay)

    lead_in(2)
    channelizer.frame([write(t_hi(0), 0x3F0), read(t_hi(0)), write(t_hi(1), 0x111)], extra_sof=[520])
    lead_in(3)
    channelizer.frame(extra_sof=[100])

    # 529-slot frames
    for _ in range(16):
        channelizer.frame(length=SLOTS + 1)

    channelizer.frames(frames_through(1), {1: [read(FRAMING_ERRORS)], 5: [read(t_hi(0))]})
    return channelizer


def readback(scales):
    sky = Sky(seed=5001)
    channelizer = Channelizer(sky, seed=5002)

    # Reads and writes are grouped by the output frame that carries their reply (the
    # one sampled in frame 4g+3). Frame 3 reads after its own sample.
    packets = {
        0: [read(ID), read(CONTROL), read(t_lo(0)), read(t_hi(0)), read(FRAMING_ERRORS),
            read(DROPPED_READS)],
        1: [read(t_lo(1)), read(t_hi(1)), read(t_lo(2)), read(t_hi(2)), read(t_lo(3)),
            read(t_hi(3))],
        3: [(0x7F01, 0x1234), (0x4001, 0x0300), read(t_lo(4)), read(DROPPED_READS),
            (0x3F00, 0xFFFF), read(t_hi(1))],
        4: [write(CONTROL, control(0x1F, 3)), write(t_lo(0), 0xFFFF)],
        8: [read(t_lo(1)), write(t_lo(1), 0x1AB)],
        12: [write(t_hi(2), 0x3CD), read(t_hi(2))],
        16: [write(ID, 0x1234), write(FRAMING_ERRORS, 0x0005), write(0x20, 0x4321),
             write(t_lo(4), 0x0ABC), write(t_hi(4), 0x0DEF), read(ID)],
        20: [read(CONTROL)],
        24: [read(t_lo(0))],
        28: [read(0x20)],
        32: [read(t_lo(4))],
        36: [read(0xFF, 0xFFFF), read(DROPPED_READS)],
        40: [write(CONTROL, control(0x00, 1)), read(CONTROL), write(CONTROL, control(0x0F, 0))],
        44: [read(t_lo(2)), write(t_lo(2), 0x080), read(t_lo(2)), write(t_lo(2), 0x0FF)],
        46: [write(CONTROL, control(0x1F, 2)), read(CONTROL)],
        48: [read(t_lo(1))],
    }
    channelizer.reset()
    channelizer.idle(2)
    channelizer.frames(49, packets)

    # The pending reply must outlast a framing error, and the packets of a frame
    # whose sof was not accepted must be ignored.
    channelizer.frame(sof=False)
    channelizer.frame([write(CONTROL, 0x0200), read(CONTROL)], sof=False)
    channelizer.frames(5)
    return channelizer


def reset(scales):
    sky = Sky(seed=6001)
    sky.add(
        Tone(37, 70),
        Burst(range(100, 104), 90, period=11, offset=2),
        Burst(range(300, 304), 110, period=16, offset=4),
        Burst(range(160, 176), 60, period=20, offset=7),
    )
    channelizer = Channelizer(sky, seed=6002)
    channelizer.reset()
    channelizer.idle(3)
    channelizer.random_traffic(4 * SLOTS + 123)

    # A minimum reset in mid-traffic. The sof in the last ignored cycle must not
    # start a stream, while the one in the first cycle after reset does.
    channelizer.reset(2, sof=[1, 0])
    channelizer.idle(2, sof_at=[1])
    settings = {
        0: threshold_writes({0: WORKLOAD_THRESHOLDS[0], 1: WORKLOAD_THRESHOLDS[1],
                             2: WORKLOAD_THRESHOLDS[2]}),
        1: threshold_writes({3: WORKLOAD_THRESHOLDS[3], 4: WORKLOAD_THRESHOLDS[4]})
        + [write(CONTROL, control(0x1F, 1))],
        62: [read(CONTROL)],
    }
    channelizer.frames(output_frame(1), settings)

    # A second reset cuts the output frame of integral 1, and the next sof falls in
    # the last cycle that is ignored.
    channelizer.frame(length=300)
    channelizer.reset(2)
    channelizer.idle(1)
    channelizer.frame()
    channelizer.frames(frames_through(1), {0: [read(CONTROL)], 5: [read(t_hi(0))]})
    return channelizer


def config(scales):
    sky = Sky(seed=7001)
    sky.add(
        Tone([37, 38], 70),
        Burst(range(100, 104), 90, period=11),
        Burst(range(160, 176), 60, period=20, offset=7),
        Tone(range(240, 244), 15),
        Tone(range(448, 464), 20, first=SPAN),
    )
    channelizer = Channelizer(sky, seed=7002)

    # The write of frame 2 is its header's last packet (slots 526 and 527), the last one
    # that still counts for span 0.
    empty = (0x0000, 0x0000)
    packets = {
        0: threshold_writes({0: WORKLOAD_THRESHOLDS[0], 1: WORKLOAD_THRESHOLDS[1],
                             2: WORKLOAD_THRESHOLDS[2]}),
        1: threshold_writes({3: WORKLOAD_THRESHOLDS[3], 4: WORKLOAD_THRESHOLDS[4]})
        + [write(CONTROL, control(0x1E, 1))],
        2: [empty] * 5 + [write(t_hi(1), 0x200)],
        3: [write(t_hi(1), 0x2C0), write(CONTROL, control(0x1F, 0)), write(t_lo(3), 0x200)],
        30: [write(t_lo(0), 0x180)],
        SPAN - 1: [write(CONTROL, control(0x1B, 0))],
        SPAN: [write(t_hi(0), 0x300)],
        SPAN + 2: [write(t_lo(1), 0x1C0)],
        SPAN + 3: [write(t_lo(1), 0x100), write(CONTROL, control(0x1F, 1))],
    }

    # readback of every register, one an output frame
    registers = [ID, CONTROL, FRAMING_ERRORS, DROPPED_READS, 0x04]
    registers += [address for scale in ALL_SCALES for address in (t_lo(scale), t_hi(scale))]
    for n in range(1, output_frame(20), 4):
        packets.setdefault(n, [])
        packets[n] = packets[n] + [read(registers[(n // 4) % len(registers)])]

    channelizer.reset()
    channelizer.idle(2)
    channelizer.frames(frames_through(20), packets)
    return channelizer


def extremes(scales):
    sky = Sky(seed=8001)
    in_block = lambda slot: (lambda frame: frame % 16 == slot)
    sky.add(
        Fixed(range(0, 64), -128 - 128j),
        Fixed(range(64, 128), 0),
        Fixed(range(128, 132), 127 + 127j),
        Fixed(range(132, 136), 127 - 128j),
        Fixed(range(136, 140), 0),
        Fixed(range(136, 140), -128 - 128j, in_block(5)),
        Fixed(range(140, 144), 0),
        Fixed(range(140, 144), 1, in_block(11)),
        Fixed(range(144, 148), 1),
        Fixed(range(148, 152), -128 - 128j, in_block(0)),
        Burst(range(300, 316), 127, period=9),
    )
    channelizer = Channelizer(sky, seed=8002)
    everything = {scale: (0x000, 0xFFF) for scale in ALL_SCALES}
    packets = {
        0: threshold_writes({0: everything[0], 1: everything[1], 2: everything[2]}),
        1: threshold_writes({3: everything[3], 4: everything[4]})
        + [write(CONTROL, control(0x1F, 1))],
        SPAN: threshold_writes({0: (0xFFF, 0xFFF), 1: (0x000, 0x000), 2: (0x000, 0x000)}),
        SPAN + 1: threshold_writes({3: (0x000, 0x000), 4: (0x000, 0x000)})
        + [write(CONTROL, control(0x1F, 0))],
    }
    channelizer.reset()
    channelizer.idle(2)
    channelizer.frames(frames_through(19), packets)

    # Holding sof high gives a framing error every other cycle, enough to saturate
    # the count.
    channelizer.idle(2 * 65536 + 100, sof_at=range(2 * 65536 + 100))
    channelizer.frames(5, {0: [read(FRAMING_ERRORS)]})
    return channelizer


def mixed(scales):
    rng = np.random.default_rng(9003)
    sky = Sky(seed=9001)
    for _ in range(12):
        first = int(rng.integers(0, 2 * SPAN))
        channels = int(rng.integers(0, CHANNELS - 16)) + np.arange(int(rng.choice([1, 2, 4, 16])))
        if rng.random() < 0.5:
            sky.add(Tone(channels, float(rng.uniform(10, 90)), first=first,
                         last=first + int(rng.integers(8, 80))))
        else:
            sky.add(Burst(channels, float(rng.uniform(40, 120)), period=int(rng.integers(3, 40)),
                          length=int(rng.integers(1, 3)), first=first))
    channelizer = Channelizer(sky, seed=9002)

    # random settings in random frames
    packets = {}
    for span in range(3):
        for _ in range(3):
            frame = span * SPAN + int(rng.integers(0, SPAN))
            scale = int(rng.integers(0, 5))
            low, high = WORKLOAD_THRESHOLDS[scale]
            choice = rng.random()
            if choice < 0.4:
                packet = write(t_lo(scale), low + int(rng.integers(-0x30, 0x40)))
            elif choice < 0.8:
                packet = write(t_hi(scale), high + int(rng.integers(-0x40, 0x80)))
            else:
                packet = write(CONTROL, control(int(rng.integers(0, 32)), int(rng.integers(0, 4))))
            packets.setdefault(frame, []).append(packet)
    packets[0] = threshold_writes({0: WORKLOAD_THRESHOLDS[0], 1: WORKLOAD_THRESHOLDS[1],
                                   2: WORKLOAD_THRESHOLDS[2]})
    packets[1] = threshold_writes({3: WORKLOAD_THRESHOLDS[3], 4: WORKLOAD_THRESHOLDS[4]})
    packets[2] = [write(CONTROL, control(0x1F, 0))] + packets.get(2, [])
    for n in range(2, frames_through(2 * 16 + 3), 3):
        packets.setdefault(n, []).append(read(int(rng.choice([0x01, 0x03, 0x10, 0x13, 0x16, 0x17]))))

    channelizer.reset()
    channelizer.idle(2)
    channelizer.frames(frames_through(2 * 16 + 3), {n: p[:PACKETS_PER_HEADER] for n, p in packets.items()})
    return channelizer


# Channel sets of the replace_off cases, each filling whole 4x16 groups. Carriers of
# constant power need a quiet channel to keep R near 1, so these channels get no
# background noise.
CARRIER = range(32, 48)
SWITCHING = range(64, 80)
ALTERNATE = range(96, 112)
KEYED = range(112, 128)
FULL_SCALE = range(128, 144)
PULSED = range(160, 176)
NOISE = range(192, 208)
QUIET = range(32, 208)

# A 4x4 or 4x16 group with two blocks of carrier and two of noise has R near 1.5, so
# those bounds are opened to keep it unflagged.
REPLACE_OFF_THRESHOLDS = dict(WORKLOAD_THRESHOLDS)
REPLACE_OFF_THRESHOLDS[3] = (0x100, 0x300)
REPLACE_OFF_THRESHOLDS[4] = (0x100, 0x300)


def replace_off(scales):
    sky = Sky(seed=10001)
    sky.sigma[QUIET] = 0.0

    # Spans 0 and 2 replace, span 1 does not. Switching channels are clean in blocks 0 and
    # 1, so span 2 replaces them with means made at shift 2, while alternate channels are
    # clean only in span 1 and get means made at shift 0.
    sky.add(
        Tone(CARRIER, 60),
        Burst(SWITCHING, 40, period=1, last=31),
        Tone(SWITCHING, 60, first=32, last=159),
        Burst(SWITCHING, 40, period=1, first=160),
        Tone(ALTERNATE, 60, last=63),
        Burst(ALTERNATE, 40, period=1, first=64, last=127),
        Tone(ALTERNATE, 60, first=128, last=159),
        Burst(ALTERNATE, 40, period=1, first=160),
        Keyed(KEYED, 0.6, last=63),
        Tone(KEYED, 160, first=64, last=127),
        Keyed(KEYED, 0.6, first=128),
        Fixed(FULL_SCALE, -128 - 128j),
        Burst(PULSED, 110, period=5),
        Burst(NOISE, 40, period=1),
        Burst(range(300, 304), 90, period=11),
    )
    channelizer = Channelizer(sky, seed=10002)

    # Span 0 takes the write in the last packet of frame 2 over the one of frame 0, span 1
    # the write of frame 3 and span 2 the write of frame 128. The writes of frames 2 and 3
    # carry ones in the bits that are not stored, and frame 2 writes a shift of 3.
    empty = (0x0000, 0x0000)
    thresholds = REPLACE_OFF_THRESHOLDS
    packets = {
        0: [read(CONTROL), write(CONTROL, control(0x1F, 0, 1))]
        + threshold_writes({0: thresholds[0], 1: thresholds[1]}),
        1: threshold_writes({2: thresholds[2], 3: thresholds[3], 4: thresholds[4]}),
        2: [empty] * 5 + [write(CONTROL, 0xFBFF)],
        3: [read(CONTROL), write(CONTROL, 0xFCFF)],
        9: [read(CONTROL)],
        2 * SPAN: [write(CONTROL, control(0x1F, 1))],
        2 * SPAN + 1: [read(CONTROL)],
    }
    channelizer.reset()
    channelizer.idle(2)
    channelizer.frames(frames_through(3 * 16 - 1), packets)
    return channelizer


def replace_off_restart(scales):
    sky = Sky(seed=11001)
    sky.sigma[QUIET] = 0.0

    # Frames 0 to 75 are stream A, whose last frame loses its sof. The switching channels
    # are clean there and carry a carrier from then on.
    sky.add(
        Tone(CARRIER, 60),
        Burst(SWITCHING, 40, period=1, last=75),
        Tone(SWITCHING, 60, first=76),
        Tone(KEYED, 160, last=75),
        Keyed(KEYED, 0.6, first=76),
        Fixed(FULL_SCALE, -128 - 128j),
        Burst(PULSED, 110, period=5),
        Burst(NOISE, 40, period=1),
    )
    channelizer = Channelizer(sky, seed=11002)
    thresholds = REPLACE_OFF_THRESHOLDS
    setup = {
        0: [read(CONTROL)] + threshold_writes({0: thresholds[0], 1: thresholds[1]}),
        1: threshold_writes({2: thresholds[2], 3: thresholds[3], 4: thresholds[4]}),
    }

    # Stream A takes the write of frame 1 over the one of frame 0 and runs to integral 2,
    # whose output frame starts as the sof of frame 75 goes missing. The write of frame 70
    # waits.
    packets = {
        0: setup[0] + [write(CONTROL, control(0x1F, 0, 1))],
        1: threshold_writes({3: thresholds[3], 4: thresholds[4]}) + [write(CONTROL, control(0x1F, 1))],
        2: threshold_writes({2: thresholds[2]}),
        4: [read(CONTROL)],
        70: [write(CONTROL, control(0x1F, 2, 1))],
        72: [read(CONTROL)],
    }
    channelizer.reset()
    channelizer.idle(2)
    channelizer.frames(output_frame(2), packets)
    channelizer.frame(sof=False)

    # Stream C breaks off in frame 2, and the write in the frame that follows is ignored.
    channelizer.frames(2, {1: [read(CONTROL)]})
    channelizer.frame(length=300)
    channelizer.frame([write(CONTROL, control(0x1F, 0))])

    # Stream B puts the waiting write in force at its own frame 3 and runs to integral 0.
    # Its writes of frames 5 and 65 wait for span 1, and a reset cuts the output frame of
    # integral 1.
    packets = {
        1: [read(CONTROL)],
        5: [write(CONTROL, control(0x1F, 0))],
        6: [read(CONTROL)],
        SPAN + 1: [write(CONTROL, control(0x1F, 0, 1))],
        SPAN + 2: [read(CONTROL)],
    }
    channelizer.frames(output_frame(1), packets)
    channelizer.frame(length=300)
    channelizer.reset(2)
    channelizer.idle(2)

    # Stream D starts in the first cycle after reset and writes only the thresholds.
    channelizer.frames(frames_through(1), setup)
    return channelizer


CASES = {
    "workload": workload,
    "all_flagged": all_flagged,
    "shift_change": shift_change,
    "framing": framing,
    "readback": readback,
    "reset": reset,
    "config": config,
    "extremes": extremes,
    "mixed": mixed,
    "replace_off": replace_off,
    "replace_off_restart": replace_off_restart,
}


# outputs

def in_line(rst, sof, data):
    return f"{2 * rst + sof:X}{data:04X}"


def out_line(port):
    if port is None:
        return "XXXXX"
    valid, sof, flag, data = port
    return f"{4 * valid + 2 * sof + flag:X}{data:04X}"


def summarize(outputs):
    frames = integrals = flagged = replies = 0
    start = None
    for cycle, port in enumerate(outputs):
        if port is None:
            continue
        valid, sof, flag, data = port
        if sof:
            start = cycle
            frames += 1
        if start is None:
            continue
        slot = cycle - start
        if slot < CHANNELS and valid:
            integrals += 1
            flagged += flag
        if slot == CHANNELS + 13 and data & 0x8000:
            replies += 1
    return f"{frames} output frames, {integrals} integrals, {flagged} flagged, {replies} replies"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="folder for the .hex files")
    parser.add_argument("--scales", type=int, nargs="+", default=[5], choices=[3, 4, 5])
    parser.add_argument("--only", nargs="+", choices=sorted(CASES), help="cases to write")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for scales in args.scales:
        for name in args.only or CASES:
            began = time.monotonic()
            stimulus = CASES[name](scales).stimulus()
            outputs = SkFlagger.run(stimulus, num_scales=scales)
            stem = name if scales == 5 else f"{name}_s{scales}"
            (out / f"{stem}.in.hex").write_text(
                "".join(in_line(*step) + "\n" for step in stimulus) + "F0000\n")
            (out / f"{stem}.out.hex").write_text(
                "".join(out_line(port) + "\n" for port in outputs) + "F0000\n")
            print(f"{stem}: {len(stimulus)} cycles, {summarize(outputs)}, "
                  f"{time.monotonic() - began:.1f} s")


if __name__ == "__main__":
    main()
