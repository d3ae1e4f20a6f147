import random
from dataclasses import dataclass, field

import ca_code
from channel import ChannelConfig
from stimulus import CODE_FREQ, PERIOD_SAMPLES, SAMPLES_PER_CHIP, Emitter

FIRST_STROBE = 2500             # leaves room for the setup writes
ALIGN_FIRST = -12               # marker offsets written, from the strobe's sample
ALIGN_SETS = 16
NOMINAL_ALIGN = -4              # offset the starting delays are set for


@dataclass
class Window:
    prn: int
    chip_offset: int            # CODE_INIT loaded this many chips into the PRN sequence
    carr_freq: int
    carr_init: int = 0
    code_freq: int = CODE_FREQ
    delays: tuple = (0.0, 0.0)  # starting delays (main, secondary), in samples from tap 0
    enable: bool = True

    def config(self):
        return ChannelConfig(enable=self.enable, carr_freq=self.carr_freq, code_freq=self.code_freq,
                             carr_init=self.carr_init,
                             code_init=ca_code.code_init_word(self.prn, self.chip_offset))


@dataclass
class Case:
    name: str
    period: int                 # strobe period, in samples
    strobes: int
    emitters: list
    windows: dict               # receiver channel -> Window
    lines: int = None           # sample file length, played cyclically (default: up to the last marker)
    noise: float = 2.0
    seed: int = 1
    constant: tuple = None
    dump_epochs: int = 3
    settings: dict = field(default_factory=dict)
    events: list = field(default_factory=list)  # (sample line, receiver channel, changed fields)

    def __post_init__(self):
        if self.lines is None:
            last = self.strobe_line(self.strobes - 1) + ALIGN_FIRST + ALIGN_SETS
            self.lines = -(-last // 100) * 100

    def strobe_line(self, number):
        return FIRST_STROBE + number * self.period

    def config(self, number, line):
        """Registers of a channel once every event before sample line has been written."""
        config = self.windows[number].config()
        for event_line, event_number, changes in self.events:
            if event_number == number and event_line < line:
                config = ChannelConfig(**{**vars(config), **changes})
        return config

    def register_events(self):
        return [(line, number, self.config(number, line + 1)) for line, number, _ in self.events]


def cycles(frequency):
    return (round(frequency * PERIOD_SAMPLES) << 17) & 0xFFFFFFFF


def emitter_delay(tap_delay, chip_offset, start):
    """Emitter delay that puts the peak tap_delay samples behind tap 0 of a window that
    loads chip_offset at the strobe of sample line start."""
    return tap_delay + start + NOMINAL_ALIGN - chip_offset * SAMPLES_PER_CHIP


def satellite(prn, chip_offset, carrier, tap_delay, amplitude, phase, first=0, start=FIRST_STROBE):
    return Emitter(prn=prn, amplitude=amplitude, delay=emitter_delay(tap_delay, chip_offset, start),
                   carr_freq=carrier, phase=phase, first=first)


# WORKLOAD
# Twelve satellites, each with a main window and a second window two chips later and one
# carrier step (about 1 kHz) higher. Satellites 0 to 3 carry a counterfeit half a chip
# behind the main peak, satellites 4 and 5 one that only the second window sees.

def workload(channels):
    draw = random.Random(11)
    prns = [1, 3, 6, 8, 11, 14, 17, 19, 22, 25, 28, 31][:min(24, 4 * channels) // 2]
    intermediate = 0.12
    second_doppler = 1.0 / PERIOD_SAMPLES
    emitters = []
    windows = {}
    for index, prn in enumerate(prns):
        offset = draw.randrange(40, 980)
        doppler = draw.uniform(-3000.0, 3000.0) / 34e6
        carrier = cycles(intermediate + doppler)
        second_carrier = cycles(intermediate + doppler + second_doppler)
        main_delay = 22.0 + draw.uniform(0.0, 4.0)
        phase = draw.random()
        emitters.append(satellite(prn, offset, carrier, main_delay, 0.9, phase))
        if index < 4:
            emitters.append(satellite(prn, offset, carrier, main_delay + 0.5 * SAMPLES_PER_CHIP,
                                      0.45 + 0.1 * index, draw.random()))
        if index in (4, 5):
            emitters.append(satellite(prn, offset - 2, second_carrier, main_delay + 0.3 * SAMPLES_PER_CHIP,
                                      0.7, draw.random()))
        separation = 0.5 * SAMPLES_PER_CHIP
        windows[2 * index] = Window(prn, offset, carrier, draw.getrandbits(32),
                                    delays=(main_delay, main_delay + separation))
        windows[2 * index + 1] = Window(prn, offset - 2, second_carrier, draw.getrandbits(32),
                                        delays=(main_delay, main_delay + separation))
    return Case(name="workload", period=17500, strobes=4, lines=32768, emitters=emitters,
                windows=windows, noise=2.0, seed=101, dump_epochs=1, settings=dict(force_iter=True))


# SMALL CASES
# Two windows in different partitions, epochs of a few thousand samples

def small_windows(numbers, prns, delays, carriers, second):
    windows = {}
    for number, prn, delay, carrier in zip(numbers, prns, delays, carriers):
        windows[number] = Window(prn, 100 + 37 * prn, cycles(carrier), (0x9E3779B9 * prn) & 0xFFFFFFFF,
                                  delays=(delay, second(delay)))
    return windows


def clean(channels):
    carriers = (0.121, 0.1185)
    emitters = [satellite(5, 100 + 37 * 5, cycles(carriers[0]), 27.0, 1.4, 0.2),
                satellite(9, 100 + 37 * 9, cycles(carriers[1]), 31.5, 1.2, 0.7)]
    windows = small_windows((0, 2 * channels + 1), (5, 9), (27.0, 31.5), carriers,
                            lambda delay: delay + 0.5 * SAMPLES_PER_CHIP)
    return Case(name="clean", period=4096, strobes=4, emitters=emitters,
                windows=windows, noise=2.0, seed=202)


def equal_delays(channels):
    carriers = (0.1223, 0.1197)
    emitters = [satellite(7, 100 + 37 * 7, cycles(carriers[0]), 25.0, 1.4, 0.4),
                satellite(7, 100 + 37 * 7, cycles(carriers[0]), 25.0 + 0.5 * SAMPLES_PER_CHIP, 0.8, 0.9),
                satellite(20, 100 + 37 * 20, cycles(carriers[1]), 29.0, 1.3, 0.1)]
    windows = small_windows((channels + 2, 3 * channels + 2), (7, 20), (25.0, 29.0), carriers, lambda delay: delay)

    # Both delays at the end of the table, where every tap reads a shape of zero, so g11 is 0
    far = small_windows((2 * channels + 3,), (26,), (127.0,), (carriers[1],), lambda delay: delay)
    windows.update(far)
    emitters.append(satellite(26, 100 + 37 * 26, cycles(carriers[1]), 30.0, 1.3, 0.55))
    return Case(name="equal_delays", period=4096, strobes=4, emitters=emitters,
                windows=windows, noise=2.0, seed=303)


def amp2_zero(channels):
    carriers = (0.1209, 0.1236)
    emitters = [satellite(2, 100 + 37 * 2, cycles(carriers[0]), 26.0, 3.0, 0.3),
                satellite(30, 100 + 37 * 30, cycles(carriers[1]), 30.0, 2.5, 0.8)]
    windows = small_windows((3, 3 * channels + 4), (2, 30), (26.0, 30.0), carriers,
                            lambda delay: delay + 1.0 * SAMPLES_PER_CHIP)
    return Case(name="amp2_zero", period=4096, strobes=4, emitters=emitters,
                windows=windows, noise=0.0, seed=404)


def late_counterfeit(channels):
    carriers = (0.1191, 0.1214)
    period = 4096
    appears = FIRST_STROBE + 3 * period + 1000
    emitters = [satellite(12, 100 + 37 * 12, cycles(carriers[0]), 24.0, 1.4, 0.6),
                satellite(12, 100 + 37 * 12, cycles(carriers[0]), 24.0 + 0.5 * SAMPLES_PER_CHIP, 1.0, 0.15,
                          first=appears),
                satellite(27, 100 + 37 * 27, cycles(carriers[1]), 28.0, 1.3, 0.45)]
    windows = small_windows((1, 3 * channels + 1), (12, 27), (24.0, 28.0), carriers,
                            lambda delay: delay + 0.5 * SAMPLES_PER_CHIP)
    return Case(name="late_counterfeit", period=period, strobes=7, emitters=emitters,
                windows=windows, noise=2.0, seed=505)


# SATURATION
# A constant full-scale input with the carrier and code NCOs stopped: every tap of
# partition 0 channel 0 gains 24 a sample on I and of partition 1 channel 3 on Q, so
# both clamp after about 87,400 samples. Partition 2 channel 4 runs normal NCOs and
# stays in range.

def saturation(channels):
    windows = {
        0: Window(4, 0, 0, carr_init=0x00000000, code_freq=0, delays=(20.0, 36.0)),
        channels + 3: Window(4, 0, 0, carr_init=0x60000000, code_freq=0, delays=(20.0, 36.0)),
        2 * channels + 4: Window(4, 0, cycles(0.12), carr_init=0, delays=(20.0, 36.0)),
    }
    return Case(name="saturation", period=88000, strobes=2, lines=1, emitters=[], windows=windows,
                noise=0.0, constant=(-8.0, -8.0), dump_epochs=1)


# ENABLE CHANGES
# Partition 2 has every channel off for two strobes, then its channel 0 is switched on.
# Partition 3 channel 0 is switched off in the third epoch and on again in the fourth,
# with the code phase moved on by 512 chips, so that it restarts from DELAY_INIT on a
# peak half a chip later.

def enable_toggle(channels):
    carriers = (0.1203, 0.1229)
    period = 4096
    emitters = [satellite(15, 100 + 37 * 15, cycles(carriers[0]), 24.0, 1.4, 0.35,
                          start=FIRST_STROBE + 2 * period),
                satellite(24, 100 + 37 * 24, cycles(carriers[1]), 27.0, 1.3, 0.8)]
    first, second = 2 * channels, 3 * channels
    windows = small_windows((first, second), (15, 24), (24.0, 27.0), carriers,
                            lambda delay: delay + 0.5 * SAMPLES_PER_CHIP)
    windows[first].enable = False
    restart = ca_code.code_init_word(24, 100 + 37 * 24 + 512)
    middle = period // 2
    events = [(FIRST_STROBE + 1 * period + middle, first, dict(enable=True)),
              (FIRST_STROBE + 2 * period + middle, second, dict(enable=False)),
              (FIRST_STROBE + 3 * period + middle, second, dict(enable=True, code_init=restart))]
    return Case(name="enable_toggle", period=period, strobes=6, emitters=emitters,
                windows=windows, noise=2.0, seed=606, events=events)


def all_cases(channels=5):
    return [case(channels) for case in (workload, clean, equal_delays, amp2_zero, late_counterfeit, saturation,
                                        enable_toggle)]
