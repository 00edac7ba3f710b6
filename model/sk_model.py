"""Cycle-exact reference model of sk_flagger."""

import numpy as np

CHANNELS = 512
FRAME_SLOTS = 528
TIMESTAMP_SLOT = 512
PACKET_SLOT = 516
LATENCY = 8
STATUS_SAMPLE = 512
FIRST_OUTPUT_FRAME = 67
RESET_SYNC_CYCLES = 2

SCALE_LOG2_M = (4, 6, 6, 8, 10)
BUILT_SCALES = {3: (0, 1, 3), 4: (0, 1, 2, 3), 5: (0, 1, 2, 3, 4)}

ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x01
ADDRESS_FRAMING_ERRORS = 0x02
ADDRESS_DROPPED_READS = 0x03
ADDRESS_THRESHOLDS = 0x10

RESET_T_LO = 0x0C0
RESET_T_HI = 0x400
COUNT_LIMIT = 0xFFFF

IDLE = (0, 0, 0, 0)
STATUS_ONLY_START = (0, 1, 0, 0)


def sample_power(words):
    words = np.asarray(words, dtype=np.int64)
    real = ((words >> 8) ^ 0x80) - 0x80
    imaginary = ((words & 0xFF) ^ 0x80) - 0x80
    return real * real + imaginary * imaginary


def sk_flags(s1, s2, log2_m, t_lo, t_hi):
    s1 = np.asarray(s1, dtype=np.int64)
    s2 = np.asarray(s2, dtype=np.int64)

    # frexp gives the bit length exactly, since S1 stays far below 2^53
    length = np.frexp(s1.astype(np.float64))[1].astype(np.int64)
    exponent = np.maximum(length - 12, 0)
    a = s1 >> exponent
    b = s2 >> (2 * exponent)

    scaled = b << (8 + log2_m)
    square = a * a
    return (scaled > t_hi * square) | (scaled < t_lo * square)


def rescale(value, shift, new_shift):
    if shift == new_shift:
        return value
    if shift < new_shift:
        return value >> (new_shift - shift)
    return min(COUNT_LIMIT, value << (shift - new_shift))


def rescale_array(values, shifts, new_shift):
    down = values >> np.maximum(new_shift - shifts, 0)
    up = np.minimum(COUNT_LIMIT, values << np.maximum(shifts - new_shift, 0))
    return np.where(shifts <= new_shift, down, up)


def parse_command(word):
    valid = bool(word >> 15 & 1)
    write = bool(word >> 14 & 1)
    return valid, write, word & 0xFF


class Settings:
    __slots__ = ("enables", "shift", "replace_off", "t_lo", "t_hi")

    def __init__(self, num_scales):
        self.enables = sum(1 << i for i in BUILT_SCALES[num_scales])
        self.shift = 0
        self.replace_off = 0
        self.t_lo = [RESET_T_LO] * 5
        self.t_hi = [RESET_T_HI] * 5

    def copy(self):
        other = Settings.__new__(Settings)
        other.enables = self.enables
        other.shift = self.shift
        other.replace_off = self.replace_off
        other.t_lo = list(self.t_lo)
        other.t_hi = list(self.t_hi)
        return other

    def enabled(self, scale):
        return bool(self.enables >> scale & 1)


class Stream:
    """Work in progress of one input stream, dropped on a framing error."""

    def __init__(self):
        self.samples = [0] * CHANNELS
        self.integral = np.zeros(CHANNELS, dtype=np.int64)
        self.s1 = np.zeros(CHANNELS, dtype=np.int64)
        self.s2 = np.zeros(CHANNELS, dtype=np.int64)
        self.command = 0

        # finished blocks, integrals and their flags
        self.blocks = {}
        self.masks = {}
        self.integrals = {}
        self.timestamps = {}

        # evaluations of the current frame: (scale, flagged)
        self.evaluations = []
        self.waiting_settings = None


class OutputFrame:
    __slots__ = ("start", "slots", "integral", "timestamp", "shift", "replace_off")

    def __init__(self, start, slots, integral=None, timestamp=None, shift=0, replace_off=0):
        self.start = start
        self.slots = slots
        self.integral = integral
        self.timestamp = timestamp
        self.shift = shift
        self.replace_off = replace_off


class SkFlagger:
    """One step() per clock cycle. trace, when set, is called as trace(cycle, text)."""

    def __init__(self, num_scales=4):
        if num_scales not in BUILT_SCALES:
            raise ValueError(f"NUM_SCALES must be 3, 4 or 5, not {num_scales}")
        self.num_scales = num_scales
        self.built = BUILT_SCALES[num_scales]
        self.trace = None
        self.cycle = 0
        self.reset_seen = False
        self._clear()

    @classmethod
    def run(cls, stimulus, num_scales=4, trace=None):
        model = cls(num_scales)
        model.trace = trace
        step = model.step
        return [step(rst_n, sof, data) for rst_n, sof, data in stimulus]

    def _note(self, text):
        if self.trace is not None:
            self.trace(self.cycle - 1, text)

    def _clear(self):
        self.hold = RESET_SYNC_CYCLES
        self.running = False
        self.slot = 0
        self.frame = 0
        self.stream = None

        # output timer, realigned to a stream at its frame 3
        self.output_slot = 0
        self.output_phase = 0
        self.output_start = None
        self.outputs = []

        self.shadow = Settings(self.num_scales)
        self.in_force = Settings(self.num_scales)
        self.flag_counts = [0] * 5
        self.framing_errors = 0
        self.dropped_reads = 0
        self.reply = None

        self.clean_value = np.zeros(CHANNELS, dtype=np.int64)
        self.clean_shift = np.zeros(CHANNELS, dtype=np.int64)

    def step(self, rst_n, sof, data):
        now = self.cycle
        self.cycle = now + 1
        if not rst_n:
            if not self.reset_seen or self.hold != RESET_SYNC_CYCLES:
                self._note("reset")
            self.reset_seen = True
            self._clear()
            return IDLE
        if not self.reset_seen:
            return None

        # east port
        out = IDLE
        for output in self.outputs:
            j = now - output.start - LATENCY
            if j == STATUS_SAMPLE - LATENCY:
                self._sample_status(output)
            if j >= 0:
                out = output.slots[j]
                if j == FRAME_SLOTS - 1:
                    self.outputs.remove(output)
                break

        # west port
        if self.hold:
            self.hold -= 1
            return out
        slot = self.slot
        if self.running and 0 < slot < CHANNELS and not sof and self.output_slot:
            self.stream.samples[slot] = data
            self.slot = slot + 1
        else:
            self._input(sof, data, now)

        # output timer
        self.output_slot += 1
        if self.output_slot == FRAME_SLOTS:
            self.output_slot = 0
            self.output_phase = (self.output_phase + 1) % 4
        return out

    def _input(self, sof, data, now):
        slot = self.slot
        was_running = self.running
        if not was_running and sof:
            self._start_stream()
            slot = 0

        # output frame start, before a framing error in this slot
        frame_start = was_running and slot == 0
        if frame_start and self.frame == 3:
            self.output_slot = 0
            self.output_phase = 3
            self._note("output timer follows the stream")
        if self.output_slot == 0 and self.output_phase == 3:
            if self.output_start is not None and now - self.output_start < FRAME_SLOTS:
                self._note("output frame still running, none starts")
            else:
                self._start_output_frame(now, frame_start and self.frame >= FIRST_OUTPUT_FRAME)

        # framing
        if was_running:
            if slot == 0 and sof:
                self._start_frame()
            elif slot == 0 or sof:
                self._framing_error(slot)

        # slot contents
        if self.running:
            stream = self.stream
            if slot < CHANNELS:
                stream.samples[slot] = data
            elif slot < PACKET_SLOT:
                if self.frame % 4 == 0:
                    stream.timestamps.setdefault(self.frame // 4, [0] * 4)[slot - TIMESTAMP_SLOT] = data
            elif slot % 2 == 0:
                stream.command = data
            else:
                self._packet(stream.command, data)
            if slot == FRAME_SLOTS - 1:
                self._end_frame()

        # free frame timer
        slot += 1
        if slot == FRAME_SLOTS:
            slot = 0
            self.frame += 1
        self.slot = slot

    def _start_stream(self):
        self._note("stream starts")
        self.running = True
        self.slot = 0
        self.frame = 0
        self.stream = Stream()

    def _framing_error(self, slot):
        self._note(f"framing error in slot {slot} of frame {self.frame}")
        self.framing_errors = min(COUNT_LIMIT, self.framing_errors + 1)
        self.running = False
        self.stream = None

    # header packets

    def _packet(self, command, data):
        valid, write, address = parse_command(command)
        if not valid:
            return
        if write:
            self._note(f"write {address:#04x} = {data:#06x}")
            self._write_register(address, data)
            return
        value = self._read_register(address)
        self._note(f"read {address:#04x} = {value:#06x}")
        if self.reply is not None:
            self.dropped_reads = min(COUNT_LIMIT, self.dropped_reads + 1)
        self.reply = (address, value)

    def _threshold_scale(self, address):
        scale = (address - ADDRESS_THRESHOLDS) >> 1
        if 0 <= scale < 5 and scale in self.built:
            return scale
        return None

    def _write_register(self, address, data):
        if address == ADDRESS_CONTROL:
            self.shadow.enables = data & sum(1 << i for i in self.built)
            self.shadow.shift = min(2, data >> 8 & 3)
            self.shadow.replace_off = data >> 10 & 1
            return
        scale = self._threshold_scale(address)
        if scale is None:
            return
        if address & 1:
            self.shadow.t_hi[scale] = data & 0xFFF
        else:
            self.shadow.t_lo[scale] = data & 0xFFF

    def _read_register(self, address):
        if address == ADDRESS_ID:
            return 0x5C00 + self.num_scales
        if address == ADDRESS_CONTROL:
            return self.shadow.enables | self.shadow.shift << 8 | self.shadow.replace_off << 10
        if address == ADDRESS_FRAMING_ERRORS:
            return self.framing_errors
        if address == ADDRESS_DROPPED_READS:
            return self.dropped_reads
        scale = self._threshold_scale(address)
        if scale is None:
            return 0
        return self.shadow.t_hi[scale] if address & 1 else self.shadow.t_lo[scale]

    # frame boundaries

    def _end_frame(self):
        stream = self.stream
        frame = self.frame

        # integral, S1 and S2
        power = sample_power(stream.samples)
        if frame % 4 == 0:
            stream.integral = power
        else:
            stream.integral = stream.integral + power
        if frame % 16 == 0:
            stream.s1 = power
            stream.s2 = power * power
        else:
            stream.s1 = stream.s1 + power
            stream.s2 = stream.s2 + power * power
        self._count_flags()

        # settings of the span
        if frame % 64 == 2:
            stream.waiting_settings = self.shadow.copy()
        elif frame % 64 == 3:
            self.in_force = stream.waiting_settings
            self._note(f"settings of span {frame // 64} in force")

        if frame % 4 == 3:
            shift = self.in_force.shift
            values = np.minimum(COUNT_LIMIT, stream.integral >> shift)
            stream.integrals[frame // 4] = (values, shift, self.in_force.replace_off)
        if frame % 16 == 15:
            stream.blocks[frame // 16] = (stream.s1, stream.s2)

    def _start_frame(self):
        stream = self.stream
        stream.evaluations = []
        frame = self.frame
        if frame < 16:
            return

        # 1x1 of the block just ended
        if frame % 16 == 0:
            block = frame // 16 - 1
            s1, s2 = stream.blocks[block]
            flagged = self._evaluate(0, s1, s2)
            stream.masks[block] = flagged.copy()

        # 1x4, and 2x2 after an odd block
        elif frame % 16 == 1:
            block = frame // 16 - 1
            s1, s2 = stream.blocks[block]
            flagged = self._evaluate(1, s1.reshape(-1, 4).sum(1), s2.reshape(-1, 4).sum(1))
            stream.masks[block] |= np.repeat(flagged, 4)
            if 2 in self.built and block % 2 == 1:
                before1, before2 = stream.blocks[block - 1]
                pair1 = (s1 + before1).reshape(-1, 2).sum(1)
                pair2 = (s2 + before2).reshape(-1, 2).sum(1)
                flagged = np.repeat(self._evaluate(2, pair1, pair2), 2)
                stream.masks[block - 1] |= flagged
                stream.masks[block] |= flagged

        # 4x4 and 4x16 of the span just ended
        elif frame % 64 == 2 and frame >= 66:
            span = frame // 64 - 1
            blocks = range(4 * span, 4 * span + 4)
            s1 = sum(stream.blocks[b][0] for b in blocks)
            s2 = sum(stream.blocks[b][1] for b in blocks)
            flagged = np.repeat(self._evaluate(3, s1.reshape(-1, 4).sum(1), s2.reshape(-1, 4).sum(1)), 4)
            if 4 in self.built:
                wide = self._evaluate(4, s1.reshape(-1, 16).sum(1), s2.reshape(-1, 16).sum(1))
                flagged = flagged | np.repeat(wide, 16)
            for b in blocks:
                stream.masks[b] |= flagged
                del stream.blocks[b]

    def _evaluate(self, scale, s1, s2):
        settings = self.in_force
        if settings.enabled(scale):
            flagged = sk_flags(s1, s2, SCALE_LOG2_M[scale], settings.t_lo[scale], settings.t_hi[scale])
        else:
            flagged = np.zeros(len(s1), dtype=bool)
        self.stream.evaluations.append((scale, flagged))
        return flagged

    def _count_flags(self):
        # A frame's groups count at its end, so a framing error drops them all.
        for scale, flagged in self.stream.evaluations:
            self.flag_counts[scale] += int(np.count_nonzero(flagged))
        self.stream.evaluations = []

    # output frames

    def _start_output_frame(self, now, with_integrals):
        self.output_start = now
        if not with_integrals:
            self._note("status-only output frame")
            self.outputs.append(OutputFrame(now, [STATUS_ONLY_START] + [IDLE] * (CHANNELS - 1)))
            return

        stream = self.stream
        k = (self.frame - FIRST_OUTPUT_FRAME) // 4
        block = k // 4
        values, shift, replace_off = stream.integrals.pop(k)
        flagged = stream.masks[block]
        if k % 4 == 3:
            del stream.masks[block]

        # replacement and last clean mean
        replacement = rescale_array(self.clean_value, self.clean_shift, shift)
        sent = values if replace_off else np.where(flagged, replacement, values)
        clean = ~flagged
        self.clean_value[clean] = values[clean]
        self.clean_shift[clean] = shift

        slots = [(1, 0, flag, value) for flag, value in zip(flagged.astype(int).tolist(), sent.tolist())]
        slots[0] = (1, 1) + slots[0][2:]
        self._note(f"output frame with integral {k}")
        self.outputs.append(OutputFrame(now, slots, k, stream.timestamps.pop(k), shift, replace_off))

    def _sample_status(self, output):
        present = output.integral is not None
        words = list(output.timestamp) if present else [0] * 4
        if present:
            words += [output.integral & 0xFFFF, output.integral >> 16 & 0xFFFF]
        else:
            words += [0, 0]
        words += [count & 0xFFFF for count in self.flag_counts]
        words += [self.framing_errors, self.dropped_reads]
        if self.reply is None:
            words += [0, 0]
        else:
            words += [0x8000 | self.reply[0], self.reply[1]]
            self.reply = None
        words.append(int(present) | output.shift << 1 | int(self.running) << 3 | self.num_scales << 4
                     | output.replace_off << 7)
        output.slots.extend((1, 0, 0, word) for word in words)
