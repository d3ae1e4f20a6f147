import random
from dataclasses import dataclass

import numpy as np

import ca_code

# One code period of 1,023 chips takes exactly 32,768 samples (32.03 samples a chip, near
# the 33.24 of 1.023 Mchip/s at 34 MS/s). A sample file of 32,768 lines then repeats
# without a seam, provided every carrier is a multiple of 2^17 as well.
PERIOD_SAMPLES = 32768
CODE_FREQ = 1023 << 17
SAMPLES_PER_CHIP = (1 << 32) / CODE_FREQ

# Front-end filter, taken on a grid of quarter samples
FILTER_STEP = 0.25
FILTER = np.hanning(33)[1:-1]
FILTER = FILTER / FILTER.sum()
FILTER_OFFSETS = (np.arange(len(FILTER)) - (len(FILTER) - 1) / 2) * FILTER_STEP


@dataclass
class Emitter:
    prn: int
    amplitude: float            # per component, in ADC steps
    delay: float                # sample (with fraction) on which chip 0 of the code begins
    carr_freq: int              # carrier, in units of 2^-32 cycle a sample
    phase: float = 0.0          # carrier phase at sample 0, in cycles
    first: int = 0              # first sample on which the emitter is present
    code_freq: int = CODE_FREQ


def filtered_code(emitter, positions):
    code = ca_code.prn_code(emitter.prn).astype(np.float64)
    chips_per_sample = emitter.code_freq / float(1 << 32)
    signal = np.zeros(len(positions))
    for weight, offset in zip(FILTER, FILTER_OFFSETS):
        chip = np.floor((positions - emitter.delay - offset) * chips_per_sample).astype(np.int64)
        signal += weight * code[chip % ca_code.CODE_LENGTH]
    return signal


def waveform(emitter, positions):
    cycles = emitter.phase + positions * (emitter.carr_freq / float(1 << 32))
    carrier = np.exp(2j * np.pi * cycles)
    present = positions >= emitter.first
    return np.where(present, emitter.amplitude * filtered_code(emitter, positions) * carrier, 0)


def samples(emitters, length, noise=0.0, seed=1, constant=None):
    """Signed 4-bit I and Q of the sum of the emitters, a constant and Gaussian noise."""
    positions = np.arange(length, dtype=np.float64)
    total = np.zeros(length, dtype=np.complex128)
    for emitter in emitters:
        total += waveform(emitter, positions)
    if constant is not None:
        total += complex(*constant)
    if noise > 0:
        # The noise comes from Python's generator so that a seed gives the same files with any numpy
        generator = random.Random(seed)
        noise_i = np.array([generator.gauss(0.0, noise) for _ in range(length)])
        noise_q = np.array([generator.gauss(0.0, noise) for _ in range(length)])
        total += noise_i + 1j * noise_q
    sample_i = np.clip(np.floor(total.real + 0.5), -8, 7).astype(np.int64)
    sample_q = np.clip(np.floor(total.imag + 0.5), -8, 7).astype(np.int64)
    return sample_i, sample_q


def correlation_shape(offsets):
    """Mean correlation of the filtered code with a replica, against the replica lag in samples."""
    lag = np.asarray(offsets, dtype=np.float64)
    shape = np.zeros(lag.shape)
    for weight, offset in zip(FILTER, FILTER_OFFSETS):
        shape += weight * np.clip(1.0 - np.abs(lag - offset) / SAMPLES_PER_CHIP, 0.0, None)
    return shape
