from dataclasses import dataclass

import numpy as np

import ca_code

MASK32 = (1 << 32) - 1

COS_TABLE = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SIN_TABLE = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)

TAPS = 12
TAP_SPACING = 8
LINE_LENGTH = TAP_SPACING * (TAPS - 1)

ACC_BITS = 22
ACC_MAX = (1 << (ACC_BITS - 1)) - 1
ACC_MIN = -(1 << (ACC_BITS - 1))


@dataclass
class ChannelConfig:
    enable: bool = False
    carr_freq: int = 0
    code_freq: int = 0
    carr_init: int = 0
    code_init: int = 0

    def register_writes(self):
        return [(0, int(self.enable)), (1, self.carr_freq), (2, self.code_freq),
                (3, self.carr_init), (4, self.code_init)]


class CodeGenerator:
    """G1/G2 pair loaded from CODE_INIT; chips are indexed by position since the load."""

    _periods = {}

    def __init__(self, code_init):
        g1, g2, tap1, tap2 = ca_code.split_code_init(code_init)
        key = (g1, g2, tap1, tap2)
        if key not in self._periods:
            self._periods[key] = self._period(g1, g2, tap1, tap2)
        self.chips = self._periods[key]

    @staticmethod
    def _period(g1, g2, tap1, tap2):
        # Tap numbers outside 1 to 10 select no stage and read as zero
        bits = np.empty(ca_code.CODE_LENGTH, dtype=np.int64)
        for index in range(ca_code.CODE_LENGTH):
            out = ca_code.stage(g1, 10)
            if 1 <= tap1 <= 10:
                out ^= ca_code.stage(g2, tap1)
            if 1 <= tap2 <= 10:
                out ^= ca_code.stage(g2, tap2)
            bits[index] = out
            g1 = ca_code.g1_step(g1)
            g2 = ca_code.g2_step(g2)
        return 1 - 2 * bits

    def values(self, positions):
        return self.chips[positions % ca_code.CODE_LENGTH]


def saturating_sum(values):
    """Sum in order with the accumulator clamp; returns (sum, saturated)."""
    running = np.cumsum(values)
    if running.size == 0 or (running.max() <= ACC_MAX and running.min() >= ACC_MIN):
        return int(running[-1]) if running.size else 0, False
    total = 0
    saturated = False
    for value in values.tolist():
        total += value
        if total > ACC_MAX:
            total = ACC_MAX
            saturated = True
        elif total < ACC_MIN:
            total = ACC_MIN
            saturated = True
    return total, saturated


def dump_word(sum_i, sum_q, saturated_i, saturated_q, tag):
    word = sum_i & ((1 << ACC_BITS) - 1)
    word |= (sum_q & ((1 << ACC_BITS) - 1)) << 22
    word |= int(saturated_i) << 44
    word |= int(saturated_q) << 45
    word |= (tag & 3) << 46
    return word


def split_dump_word(word):
    def signed(value):
        return value - (1 << ACC_BITS) if value >> (ACC_BITS - 1) else value
    return (signed(word & 0x3FFFFF), signed((word >> 22) & 0x3FFFFF),
            (word >> 44) & 1, (word >> 45) & 1, (word >> 46) & 3)


def mix(sample_i, sample_q, phase):
    index = (phase >> np.uint64(29)).astype(np.int64)
    cos = COS_TABLE[index]
    sin = SIN_TABLE[index]
    baseband_i = sample_i * cos + sample_q * sin
    baseband_q = sample_q * cos - sample_i * sin
    return baseband_i, baseband_q


class Channel:
    def __init__(self):
        self.registers = ChannelConfig()
        self.active = False

    def write(self, config):
        self.registers = ChannelConfig(**vars(config))

    def marker(self, sample_i, sample_q, start, stop):
        """Epoch marker on sample start; the next marker is on sample stop.

        Returns the twelve (I, Q, saturated I, saturated Q) sums of the epoch
        that ended at start, or None when the channel was not active in it.
        """
        ended = self.sums if self.active else None
        self.config = ChannelConfig(**vars(self.registers))
        starting = self.config.enable and not self.active
        self.active = self.config.enable
        if starting:
            self.carrier_phase = self.config.carr_init
            self.code_fraction = 0
            self.code_position = 0
            self.generator = CodeGenerator(self.config.code_init)
            self.history = np.ones(LINE_LENGTH, dtype=np.int64)
        if self.active:
            self.sums = self.integrate(sample_i[start:stop], sample_q[start:stop])
        return ended

    def integrate(self, sample_i, sample_q):
        length = len(sample_i)
        offsets = np.arange(length, dtype=np.uint64)

        # CARRIER
        phase = (np.uint64(self.carrier_phase) + offsets * np.uint64(self.config.carr_freq)) & np.uint64(MASK32)
        baseband_i, baseband_q = mix(sample_i.astype(np.int64), sample_q.astype(np.int64), phase)
        self.carrier_phase = (self.carrier_phase + length * self.config.carr_freq) & MASK32

        # CODE
        code_phase = np.uint64(self.code_fraction) + offsets * np.uint64(self.config.code_freq)
        positions = self.code_position + (code_phase >> np.uint64(32)).astype(np.int64)
        prompt = self.generator.values(positions)
        total = self.code_fraction + length * self.config.code_freq
        self.code_position += total >> 32
        self.code_fraction = total & MASK32

        # TAP LINE
        line = np.concatenate([self.history, prompt])
        self.history = line[len(line) - LINE_LENGTH:]

        # ACCUMULATE
        sums = []
        for tap in range(TAPS):
            begin = LINE_LENGTH - TAP_SPACING * tap
            chips = line[begin:begin + length]
            sum_i, saturated_i = saturating_sum(chips * baseband_i)
            sum_q, saturated_q = saturating_sum(chips * baseband_q)
            sums.append((sum_i, sum_q, saturated_i, saturated_q))
        return sums
