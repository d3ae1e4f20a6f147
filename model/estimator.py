from dataclasses import dataclass, field

TAPS = 12
TAP_SPACING = 8
TABLE_CENTRE = 128
DELAY_MAX = 0x7FFF
AMP_MAX = 32767
DATA_SHIFT = 6


# INTEGER HELPERS

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def ones_magnitude(value):
    return value if value >= 0 else ~value


def normal_shift(bits_or, width):
    return max(0, bits_or.bit_length() - width)


def clamp_delay(value):
    return max(0, min(DELAY_MAX, value))


def divide(numerator, divisor):
    # Sign and magnitude, 15 fraction bits, magnitude saturated at 32767 (also for a zero divisor).
    magnitude = abs(numerator)
    if magnitude >= divisor:
        quotient = AMP_MAX
    else:
        quotient = (magnitude << 15) // divisor
    return -quotient if numerator < 0 else quotient


# SETTINGS AND RESULTS

@dataclass
class Settings:
    iter_max: int = 8
    force_iter: bool = False
    det_floor: int = 0
    amp_floor: int = 0
    min_sep: int = 0
    max_step: int = 0xFFFF
    conv_step: int = 0
    search_offset: int = 0

    def iterations(self):
        return max(1, min(8, self.iter_max & 0xF))


@dataclass
class Fit:
    iterations: int = 0
    unresolved: bool = False
    zero_divisor: bool = False
    saturated: bool = False
    converged: bool = False
    amp1_i: int = 0
    amp1_q: int = 0
    delay1: int = 0
    amp2_i: int = 0
    amp2_q: int = 0
    delay2: int = 0
    trace: list = field(default_factory=list, repr=False)

    def next_state(self):
        return self.delay1, self.delay2, self.unresolved


# DUMP WORDS AND SHAPE TABLE

def scale_word(word):
    i = sign_extend(word, 22) >> DATA_SHIFT
    q = sign_extend(word >> 22, 22) >> DATA_SHIFT
    return i, q


def table_index(tap, delay):
    return TABLE_CENTRE + (delay >> 8) - TAP_SPACING * tap


def shape(table, tap, delay):
    entry = table[table_index(tap, delay)]
    value = sign_extend(entry, 16)
    slope = sign_extend(entry >> 16, 16)
    fraction = delay & 0xFF
    return saturate(value + ((fraction * slope) >> 8), 16), slope


def triangle_table(chip_samples=34.0e6 / 1.023e6, peak=16384):
    values = []
    for index in range(TABLE_CENTRE * 2 + 1):
        lag = index - TABLE_CENTRE
        values.append(int(round(peak * max(0.0, 1.0 - abs(lag) / chip_samples))))
    table = []
    for index in range(TABLE_CENTRE * 2):
        slope = values[index + 1] - values[index]
        table.append(((slope & 0xFFFF) << 16) | (values[index] & 0xFFFF))
    return table


# ONE ITERATION

def gram_pass(table, data, delay1, delay2):
    sums = dict(g11=0, g22=0, g12=0, b1i=0, b1q=0, b2i=0, b2q=0, h1=0, h2=0)
    for tap in range(TAPS):
        s1, d1 = shape(table, tap, delay1)
        s2, d2 = shape(table, tap, delay2)
        yi, yq = data[tap]
        sums['g11'] += s1 * s1
        sums['g22'] += s2 * s2
        sums['g12'] += s1 * s2
        sums['b1i'] += s1 * yi
        sums['b1q'] += s1 * yq
        sums['b2i'] += s2 * yi
        sums['b2q'] += s2 * yq
        sums['h1'] += d1 * d1
        sums['h2'] += d2 * d2
    return sums


def normalize_gram(sums):
    shift = normal_shift(sums['g11'] | sums['g22'] | ones_magnitude(sums['g12']), 15)
    gram = dict(g11=sums['g11'] >> shift, g22=sums['g22'] >> shift, g12=sums['g12'] >> shift)
    for name in ('b1i', 'b1q', 'b2i', 'b2q'):
        gram[name] = saturate(sums[name] >> (shift + 1), 16)
    gram['shift'] = shift
    return gram


def solve(gram, settings):
    g11, g22, g12 = gram['g11'], gram['g22'], gram['g12']
    b1i, b1q, b2i, b2q = gram['b1i'], gram['b1q'], gram['b2i'], gram['b2q']
    product = g11 * g22
    det = product - g12 * g12
    floor = (settings.det_floor & 0xFFFF) * (product >> 16)
    n1i = g22 * b1i - g12 * b2i
    n1q = g22 * b1q - g12 * b2q
    n2i = g11 * b2i - g12 * b1i
    n2q = g11 * b2q - g12 * b1q
    large, small = max(abs(n2i), abs(n2q)), min(abs(n2i), abs(n2q))
    magnitude = large + (small >> 1)
    det_low = det <= floor
    amp_low = (not det_low) and magnitude < ((settings.amp_floor & 0xFFFF) * det) >> 15
    result = dict(det=det, floor=floor, det_low=det_low, amp_low=amp_low)
    if det_low or amp_low:
        result.update(a1i=divide(b1i, g11), a1q=divide(b1q, g11), a2i=0, a2q=0,
                      main_only=True, zero_divisor=(g11 == 0))
    else:
        result.update(a1i=divide(n1i, det), a1q=divide(n1q, det),
                      a2i=divide(n2i, det), a2q=divide(n2q, det),
                      main_only=False, zero_divisor=False)
    return result


def residual_pass(table, data, delay1, delay2, amps):
    sums = dict(c1i=0, c1q=0, c2i=0, c2q=0)
    for tap in range(TAPS):
        s1, d1 = shape(table, tap, delay1)
        s2, d2 = shape(table, tap, delay2)
        yi, yq = data[tap]
        model_i = (amps['a1i'] * s1 + amps['a2i'] * s2) >> 14
        model_q = (amps['a1q'] * s1 + amps['a2q'] * s2) >> 14
        ri = saturate(yi - model_i, 16)
        rq = saturate(yq - model_q, 16)
        sums['c1i'] += d1 * ri
        sums['c1q'] += d1 * rq
        sums['c2i'] += d2 * ri
        sums['c2q'] += d2 * rq
    return sums


def delay_step(amp_i, amp_q, corr_i, corr_q, slope_energy):
    shift = normal_shift(ones_magnitude(corr_i) | ones_magnitude(corr_q) | slope_energy, 15)
    ci, cq, h = corr_i >> shift, corr_q >> shift, slope_energy >> shift
    numerator = (amp_i * ci + amp_q * cq) << 7
    power = amp_i * amp_i + amp_q * amp_q
    den = ((power >> 16) * h << 16) + (power & 0xFFFF) * h
    scale = normal_shift(abs(numerator) | den, 30)
    magnitude = abs(numerator) >> scale
    quotient = divide(magnitude, den >> scale)
    return (-quotient if numerator < 0 else quotient), den == 0


def clamp_step(step, limit):
    return max(-limit, min(limit, step))


def separate(delay1, delay2, min_sep):
    if abs(delay2 - delay1) >= min_sep:
        return delay2
    up = delay1 + min_sep
    down = delay1 - min_sep
    if delay2 >= delay1:
        if up <= DELAY_MAX:
            return up
        return down if down >= 0 else DELAY_MAX
    if down >= 0:
        return down
    return up if up <= DELAY_MAX else 0


# CHANNEL-EPOCH FIT

def start_delays(delay1, delay2, unresolved, settings):
    delay1 = clamp_delay(delay1 & 0xFFFF)
    delay2 = clamp_delay(delay2 & 0xFFFF)
    if unresolved:
        delay2 = clamp_delay(delay1 + sign_extend(settings.search_offset, 16))
    return delay1, delay2


def fit(words, table, settings, delay1, delay2, unresolved=False):
    data = [scale_word(word) for word in words]
    result = Fit(saturated=any((word >> 44) & 3 for word in words))
    delay1, delay2 = start_delays(delay1, delay2, unresolved, settings)
    max_step = settings.max_step & 0xFFFF
    conv_step = settings.conv_step & 0xFFFF

    for iteration in range(settings.iterations()):
        sums = gram_pass(table, data, delay1, delay2)
        gram = normalize_gram(sums)
        amps = solve(gram, settings)
        corr = residual_pass(table, data, delay1, delay2, amps)

        step1, zero1 = delay_step(amps['a1i'], amps['a1q'], corr['c1i'], corr['c1q'], sums['h1'])
        if amps['main_only']:
            step2, zero2 = 0, False
        else:
            step2, zero2 = delay_step(amps['a2i'], amps['a2q'], corr['c2i'], corr['c2q'], sums['h2'])
        step1 = clamp_step(step1, max_step)
        step2 = clamp_step(step2, max_step)

        new1 = clamp_delay(delay1 + step1)
        new2 = clamp_delay(delay2 + step2)
        new2 = separate(new1, new2, settings.min_sep & 0xFFFF)

        result.zero_divisor |= amps['zero_divisor'] or zero1 or zero2
        result.converged = abs(step1) <= conv_step and abs(step2) <= conv_step
        result.trace.append(dict(delay1=delay1, delay2=delay2, sums=sums, gram=gram, amps=amps,
                                 corr=corr, step1=step1, step2=step2))
        result.iterations = iteration + 1
        result.unresolved = amps['main_only']
        result.amp1_i, result.amp1_q = amps['a1i'], amps['a1q']
        result.amp2_i, result.amp2_q = amps['a2i'], amps['a2q']
        delay1, delay2 = new1, new2
        if result.converged and not settings.force_iter:
            break

    result.delay1, result.delay2 = delay1, delay2
    return result

