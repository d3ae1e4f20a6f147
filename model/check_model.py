#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import ca_code
import channel
import estimator
import fitting
import receiver
import shape
import stimulus

results = []


def check(name, condition, detail=""):
    results.append(bool(condition))
    print(f"{'ok  ' if condition else 'FAIL'} {name}{': ' + detail if detail else ''}")


def run_epoch(config, sample_i, sample_q, length):
    lane = channel.Channel()
    lane.write(config)
    lane.marker(sample_i, sample_q, 0, length)
    return lane


# C/A GENERATOR

def check_first_chips():
    wrong = []
    for prn in range(1, 33):
        tap1, tap2 = ca_code.PRN_TAPS[prn]
        bits = ca_code.chip_bits(ca_code.ALL_ONES, ca_code.ALL_ONES, tap1, tap2, 10)
        value = int("".join(str(bit) for bit in bits), 2)
        if value != ca_code.FIRST_CHIPS_OCTAL[prn]:
            wrong.append(f"PRN {prn} {value:o}")
    check("first 10 chips of PRN 1 to 32", not wrong, ", ".join(wrong))


def check_period():
    code = ca_code.prn_code(1)
    ones = int(np.sum(code < 0))
    check("PRN 1 has 512 ones in 1023 chips", ones == 512, f"{ones}")
    generator = channel.CodeGenerator(ca_code.code_init_word(1))
    repeat = generator.values(np.arange(2046))
    check("generator repeats after 1023 chips", np.array_equal(repeat[:1023], repeat[1023:]))
    other = ca_code.prn_code(2)
    peak = max(abs(int(np.dot(code, np.roll(other, shift)))) for shift in range(1023))
    check("PRN 1 x PRN 2 cross-correlation within 65", peak <= 65, f"{peak}")


def check_code_init():
    word = ca_code.code_init_word(6, 100)
    g1, g2, tap1, tap2 = ca_code.split_code_init(word)
    later = ca_code.chip_values(g1, g2, tap1, tap2, 50)
    check("CODE_INIT chip offset", np.array_equal(later, ca_code.prn_code(6)[100:150]))


# CARRIER NCO AND MIXER

def check_mixer():
    # A carrier step of 1/8 cycle visits the eight table entries in order.
    length = 16
    sample_i = np.full(length + 1, 3, dtype=np.int64)
    sample_q = np.full(length + 1, -2, dtype=np.int64)
    phase = (np.arange(length, dtype=np.uint64) * np.uint64(1 << 29) + np.uint64(5)) & np.uint64(channel.MASK32)
    baseband_i, baseband_q = channel.mix(sample_i[:length], sample_q[:length], phase)
    expected_i = [3 * c - 2 * s for c, s in zip(channel.COS_TABLE, channel.SIN_TABLE)] * 2
    expected_q = [-2 * c - 3 * s for c, s in zip(channel.COS_TABLE, channel.SIN_TABLE)] * 2
    check("mixer over the eight phases", list(baseband_i) == expected_i and list(baseband_q) == expected_q)
    peak = max(abs(i * c + q * s) for i in range(-8, 8) for q in range(-8, 8)
               for c, s in zip(channel.COS_TABLE, channel.SIN_TABLE))
    check("baseband magnitude at most 24", peak == 24, f"{peak}")


def check_carrier_start():
    # With one sample on every second carrier sector, the first uses CARR_INIT.
    config = channel.ChannelConfig(True, 1 << 30, 0, 0x20000000, ca_code.code_init_word(1))
    sample_i = np.zeros(4, dtype=np.int64)
    sample_q = np.zeros(4, dtype=np.int64)
    sample_i[0] = 1
    lane = run_epoch(config, sample_i, sample_q, 1)
    check("first sample mixed with CARR_INIT", lane.sums[0][:2] == (-1, 2), f"{lane.sums[0][:2]}")
    check("carrier phase after one sample", lane.carrier_phase == 0x60000000, f"{lane.carrier_phase:#x}")


# CODE NCO AND TAP LINE

def check_tap_line():
    # Two samples a chip, a unit input in phase: tap k sees the prompt 8k samples late, +1 before.
    length = 200
    config = channel.ChannelConfig(True, 0, 1 << 31, 0, ca_code.code_init_word(1))
    code = ca_code.prn_code(1)
    prompt = np.repeat(code, 2)[:length]
    failures = 0
    for position in range(0, 120, 7):
        sample_i = np.zeros(length, dtype=np.int64)
        sample_q = np.zeros(length, dtype=np.int64)
        sample_i[position] = 1
        lane = run_epoch(config, sample_i, sample_q, length)
        for tap in range(channel.TAPS):
            delayed = position - channel.TAP_SPACING * tap
            chip = prompt[delayed] if delayed >= 0 else 1
            if lane.sums[tap][0] != 2 * chip or lane.sums[tap][1] != -1 * chip:
                failures += 1
    check("tap k is the prompt delayed 8k samples", failures == 0, f"{failures} wrong sums")


def check_code_continuity():
    # Two epochs back to back equal one long epoch.
    length = 3000
    config = channel.ChannelConfig(True, 0x12345678, stimulus.CODE_FREQ, 0x0BADF00D, ca_code.code_init_word(9, 321))
    draw = np.random.default_rng(3)
    sample_i = draw.integers(-8, 8, 2 * length)
    sample_q = draw.integers(-8, 8, 2 * length)
    split = channel.Channel()
    split.write(config)
    split.marker(sample_i, sample_q, 0, 1234)
    first = split.marker(sample_i, sample_q, 1234, 2 * length)
    whole = run_epoch(config, sample_i, sample_q, 2 * length)
    joined = [(a[0] + b[0], a[1] + b[1]) for a, b in zip(first, split.sums)]
    check("epochs continue NCOs and tap line", joined == [s[:2] for s in whole.sums])


# ACCUMULATORS AND DUMP WORDS

def check_saturation():
    length = 90000
    config = channel.ChannelConfig(True, 0, 0, 0, ca_code.code_init_word(4))
    sample_i = np.full(length, -8, dtype=np.int64)
    sample_q = np.full(length, -8, dtype=np.int64)
    lane = run_epoch(config, sample_i, sample_q, length)
    sum_i, sum_q, saturated_i, saturated_q = lane.sums[0]
    check("I clamps at 2^21 - 1 and flags", sum_i == channel.ACC_MAX and saturated_i, f"{sum_i}")
    check("Q stays in range", sum_q == 8 * length and not saturated_q, f"{sum_q}")
    values = np.array([5] * 10 + [-(1 << 22)] + [3] * 4, dtype=np.int64)
    total, saturated = channel.saturating_sum(values)
    check("clamp then recover", total == channel.ACC_MIN + 12 and saturated, f"{total}")


def check_dump_word():
    word = channel.dump_word(-5, channel.ACC_MAX, True, False, 3)
    check("dump word fields", channel.split_dump_word(word) == (-5, channel.ACC_MAX, 1, 0, 3)
          and word >> 46 == 3 and (word >> 44) & 3 == 1 and word & 0x3FFFFF == 0x3FFFFB)


# CORRELATION PEAK

def check_peak():
    carrier = 0x1F000000 & ~((1 << 17) - 1)
    for delay in (17.0, 40.0, 56.5):
        emitter = stimulus.Emitter(prn=11, amplitude=2.0, delay=delay, carr_freq=carrier, phase=0.3)
        sample_i, sample_q = stimulus.samples([emitter], 8000, noise=1.0, seed=9)
        config = channel.ChannelConfig(True, carrier, stimulus.CODE_FREQ, 0, ca_code.code_init_word(11))
        lane = run_epoch(config, sample_i, sample_q, 8000)
        magnitude = np.array([abs(complex(s[0], s[1])) for s in lane.sums])
        best = int(np.argmax(magnitude))
        left, right = magnitude[max(best - 1, 0)], magnitude[min(best + 1, channel.TAPS - 1)]
        vertex = best + 0.5 * (left - right) / (left - 2 * magnitude[best] + right)
        found = channel.TAP_SPACING * vertex
        shape = stimulus.correlation_shape(delay - channel.TAP_SPACING * np.arange(channel.TAPS))
        error = np.max(np.abs(magnitude / magnitude.max() - shape / shape.max()))
        check(f"peak at injected delay {delay}", abs(found - delay) < 2.0, f"found {found:.2f} samples")
        check(f"tap profile follows the shape at {delay}", error < 0.1, f"largest difference {error:.3f}")


# SHAPE TABLE AND FIT

def check_shape_table():
    values = shape.shape_values()
    table = shape.shape_table()
    centre = estimator.TABLE_CENTRE
    check("shape peak 16384 at entry 128", values[centre] == shape.PEAK and max(values) == shape.PEAK)
    check("shape symmetric about entry 128", all(values[centre - lag] == values[centre + lag] for lag in range(centre)))
    slopes = [estimator.sign_extend(entry >> 16, 16) for entry in table]
    check("slope is the step to the next entry",
          all(slopes[index] == values[index + 1] - values[index] for index in range(shape.ENTRIES)))
    width = stimulus.SAMPLES_PER_CHIP + stimulus.FILTER_OFFSETS[-1]
    outside = [values[index] for index in range(shape.ENTRIES) if abs(index - centre) > width + 1]
    check("shape zero beyond a chip and the filter", not any(outside), f"width {width:.1f} samples")


def fit_signal(emitters, starts, noise=0.0):
    length = 6000
    carrier = emitters[0].carr_freq
    sample_i, sample_q = stimulus.samples(emitters, length, noise=noise, seed=4)
    config = channel.ChannelConfig(True, carrier, stimulus.CODE_FREQ, 0, ca_code.code_init_word(emitters[0].prn))
    lane = run_epoch(config, sample_i, sample_q, length)
    words = [channel.dump_word(sum_i, sum_q, sat_i, sat_q, 0) for sum_i, sum_q, sat_i, sat_q in lane.sums]
    settings = fitting.estimator_settings(fitting.DEFAULTS)
    return estimator.fit(words, fitting.table(), settings, *[fitting.delay_units(start) for start in starts])


def check_fit():
    carrier = 31 << 22
    single = stimulus.Emitter(prn=21, amplitude=2.0, delay=30.4, carr_freq=carrier, phase=0.1)
    result = fit_signal([single], (26.0, 42.0))
    check("single peak fitted at its delay, secondary unresolved",
          abs(result.delay1 / 256 - 30.4) < 1.0 and result.unresolved, f"{result.delay1 / 256:.2f} samples")
    second = stimulus.Emitter(prn=21, amplitude=1.2, delay=30.4 + 0.5 * stimulus.SAMPLES_PER_CHIP,
                              carr_freq=carrier, phase=0.35)
    result = fit_signal([single, second], (28.0, 44.0), noise=0.5)
    found = (result.delay1 / 256, result.delay2 / 256)
    check("two peaks half a chip apart resolved at their delays",
          not result.unresolved and abs(found[0] - 30.4) < 1.5 and abs(found[1] - 46.4) < 1.5,
          f"{found[0]:.2f} and {found[1]:.2f} samples")


# EPOCH BOOKKEEPING

def check_epochs():
    model = receiver.Receiver(6)
    model.configure(7, channel.ChannelConfig(True, 0, stimulus.CODE_FREQ, 0, ca_code.code_init_word(3)))
    samples = np.zeros(1000, dtype=np.int64)
    markers = [100, 300, 500, 700, 900]
    dumps = receiver.run_channels(model, samples, samples, markers)
    numbers = [(dump.epoch, dump.slot, dump.tag, dump.start) for dump in dumps[1:]]
    check("epoch numbers, slots, tags and start counts",
          numbers == [(1, 1, 1, 100), (2, 2, 2, 300), (3, 0, 3, 500), (4, 1, 0, 700)], f"{numbers}")
    check("first marker dumps nothing", not dumps[0].words and dumps[0].slot == 0)
    check("dump mask of partition 1", dumps[1].mask(1, 6) == 0b10 and dumps[1].mask(0, 6) == 0)
    check("dump window index", model.window_index(7, 2, 8) == (1 << 9) | (1 << 8) | (2 << 6) | (1 << 3) | 2)


def check_drops():
    # Epoch 1 loses its second record: one drop, and that channel restarts from DELAY_INIT.
    import cases
    import gen_vectors
    case = cases.clean(6)
    sample_i, sample_q = gen_vectors.case_samples(case)
    _, dumps = gen_vectors.run_alignment(case, sample_i, sample_q, cases.NOMINAL_ALIGN, 6)
    whole, _, _ = fitting.records(case, dumps)
    kept, dropped, _ = fitting.records(case, dumps, sent={1: 1})
    fresh = [fit for number, dump, fit in fitting.fit_epochs(case, dumps[:1] + dumps[2:])]
    check("dropped record counted and left out", dropped == 1 and kept[:4] == whole[:4] and kept[4:8] == whole[8:12])
    check("dropped channel refitted from DELAY_INIT", kept[8:12] == fitting.record_words(13, dumps[2], fresh[1], False, kept[11]))


def main():
    for step in (check_first_chips, check_period, check_code_init, check_mixer, check_carrier_start,
                 check_tap_line, check_code_continuity, check_saturation, check_dump_word, check_peak,
                 check_shape_table, check_fit, check_epochs, check_drops):
        step()
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
