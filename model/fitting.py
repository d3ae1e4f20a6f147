from functools import lru_cache

import estimator
import shape
import tracker

DEFAULTS = dict(
    iter_max=8,
    force_iter=False,
    det_floor=0x1000,           # 1/16 of g11*g22
    amp_floor=64,
    min_sep=0x0800,             # 8 samples, a quarter chip
    max_step=0x0400,
    conv_step=0x0010,
    search_offset=0x1000,       # 16 samples, half a chip
    trk_enable=True,
    trk_thresh=80,
    trk_persist=2,
)

CONTROL_REGISTERS = [
    (0x18, "iter_max"),
    (0x1C, "det_floor"),
    (0x20, "amp_floor"),
    (0x24, "min_sep"),
    (0x28, "max_step"),
    (0x2C, "conv_step"),
    (0x30, "search_offset"),
    (0x34, "trk_thresh"),
    (0x38, "trk_persist"),
]

@lru_cache(maxsize=None)
def table():
    return tuple(shape.shape_table())


def case_settings(case):
    settings = dict(DEFAULTS)
    settings.update(case.settings)
    return settings


def control_writes(case):
    settings = case_settings(case)
    return [(address, int(settings[name])) for address, name in CONTROL_REGISTERS]


def enable_write(case):
    settings = case_settings(case)
    return 0x04, 1 | (int(settings["force_iter"]) << 1) | (int(settings["trk_enable"]) << 2)


def delay_units(samples):
    return int(round(samples * 256)) & 0xFFFF


def delay_init_word(window):
    main, secondary = window.delays
    return delay_units(main) | (delay_units(secondary) << 16)


def estimator_settings(settings):
    return estimator.Settings(iter_max=settings["iter_max"], force_iter=settings["force_iter"],
                              det_floor=settings["det_floor"], amp_floor=settings["amp_floor"],
                              min_sep=settings["min_sep"], max_step=settings["max_step"],
                              conv_step=settings["conv_step"], search_offset=settings["search_offset"])


def header(number, dump, fit, invalid):
    word = number & 0xFF
    word |= (dump.epoch & 0xFFFF) << 8
    word |= (fit.iterations & 0xF) << 24
    word |= int(invalid) << 28
    word |= int(fit.unresolved) << 29
    word |= int(fit.zero_divisor) << 30
    word |= int(fit.saturated) << 31
    word |= int(fit.converged) << 32
    word |= (dump.start & 0xFFFF) << 48
    return word


def peak(amp_i, amp_q, delay):
    return (amp_i & 0xFFFF) | ((amp_q & 0xFFFF) << 16) | ((delay & 0xFFFF) << 32)


def fit_epochs(case, dumps, sent=None):
    """Fit the dumped channels of every epoch in stream order; yields (number, dump, fit).

    sent maps an epoch number to the count of its records that left before the next dump
    completed. The rest of that epoch is dropped and never fitted, so the channel state and
    the tracker of a dropped channel stay as they were.
    """
    settings = case_settings(case)
    fit_settings = estimator_settings(settings)
    sent = sent or {}
    state = {}
    for dump in dumps:
        # A channel missing from an epoch's dump starts again from DELAY_INIT
        for number in list(state):
            if number not in dump.words:
                del state[number]
        for order, number in enumerate(sorted(dump.words)):
            if order >= sent.get(dump.epoch, len(dump.words)):
                yield number, dump, None
                continue
            if number in state:
                delay1, delay2, unresolved = state[number]
            else:
                main, secondary = case.windows[number].delays
                delay1, delay2, unresolved = delay_units(main), delay_units(secondary), False
            fit = estimator.fit(dump.words[number], table(), fit_settings, delay1, delay2, unresolved)
            state[number] = fit.next_state()
            yield number, dump, fit


def records(case, dumps, sent=None, invalid=()):
    """Result words in stream order, with the drop count and the tracker history at the end."""
    settings = case_settings(case)
    history = tracker.Tracker(settings)
    words = []
    dropped = 0
    for number, dump, fit in fit_epochs(case, dumps, sent):
        if fit is None:
            dropped = min(0xFFFF, dropped + 1)
            continue
        spoiled = dump.epoch in invalid
        flags = history.update(number, dump.epoch, fit, spoiled)
        words.extend(record_words(number, dump, fit, spoiled, flags))
    return words, dropped, history.history


def record_words(number, dump, fit, invalid, tracker_word):
    return [header(number, dump, fit, invalid),
            peak(fit.amp1_i, fit.amp1_q, fit.delay1),
            peak(fit.amp2_i, fit.amp2_q, fit.delay2),
            tracker_word]
