from dataclasses import dataclass, field

import numpy as np

from channel import TAPS, Channel, dump_word

PARTITIONS = 4
SLOTS = 3
FIRST_EPOCH = 1                 # number of the epoch that the first marker after reset begins


@dataclass
class Dump:
    marker: int                 # sample count of the marker that ended the epoch
    start: int                  # sample count of the marker that began it
    epoch: int                  # number of the epoch that ended
    slot: int
    tag: int
    words: dict = field(default_factory=dict)   # receiver channel -> twelve dump words

    def mask(self, partition, channels):
        bits = 0
        for channel in range(channels):
            if channels * partition + channel in self.words:
                bits |= 1 << channel
        return bits


class Receiver:
    def __init__(self, channels=5):
        self.channels = channels
        self.lanes = [Channel() for _ in range(PARTITIONS * channels)]
        self.memory = {}        # dump window index -> word
        self.epoch = None
        self.previous_marker = None

    def configure(self, receiver_channel, config):
        self.lanes[receiver_channel].write(config)

    def marker(self, sample_i, sample_q, start, stop):
        """Apply an epoch marker on sample start; stop is the next marker (or start for the last)."""
        ended = FIRST_EPOCH - 1 if self.epoch is None else self.epoch
        self.epoch = FIRST_EPOCH if self.epoch is None else (self.epoch + 1) & 0xFFFF
        dump = Dump(marker=start, start=self.previous_marker, epoch=ended & 0xFFFF,
                    slot=ended % SLOTS, tag=ended % 4)
        for number, lane in enumerate(self.lanes):
            sums = lane.marker(sample_i, sample_q, start, stop)
            if sums is None:
                continue
            words = [dump_word(sum_i, sum_q, sat_i, sat_q, dump.tag) for sum_i, sum_q, sat_i, sat_q in sums]
            dump.words[number] = words
            self.store(number, dump.slot, words)
        self.previous_marker = start
        return dump

    def window_index(self, receiver_channel, slot, tap):
        """Dump window index {partition, bank, slot, channel, tap modulo 6}."""
        partition, channel = divmod(receiver_channel, self.channels)
        bank, row = divmod(tap, 6)
        return (partition << 9) | (bank << 8) | (slot << 6) | (channel << 3) | row

    def store(self, receiver_channel, slot, words):
        for tap in range(TAPS):
            self.memory[self.window_index(receiver_channel, slot, tap)] = words[tap]


def periodic(values, length):
    repeats = -(-length // len(values))
    return np.tile(values, repeats)[:length]


def run_channels(receiver, sample_i, sample_q, markers, events=()):
    """Feed the sample stream and the marker list through the channels; one Dump per marker.

    events are (sample, receiver channel, config) register writes made while that sample
    is presented, which take effect at the next marker.
    """
    pending = sorted(events, key=lambda event: event[0])
    dumps = []
    for index, start in enumerate(markers):
        while pending and pending[0][0] < start:
            _, number, config = pending.pop(0)
            receiver.configure(number, config)
        stop = markers[index + 1] if index + 1 < len(markers) else start
        dumps.append(receiver.marker(sample_i, sample_q, start, stop))
    return dumps
