import numpy as np

# IS-GPS-200, Table 3-Ia: G2 tap pair and first 10 chips (octal) of PRN 1 to 32
PRN_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10), 7: (1, 8), 8: (2, 9),
    9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6), 13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10),
    17: (1, 4), 18: (2, 5), 19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6), 30: (2, 7), 31: (3, 8), 32: (4, 9),
}

FIRST_CHIPS_OCTAL = {
    1: 0o1440, 2: 0o1620, 3: 0o1710, 4: 0o1744, 5: 0o1133, 6: 0o1455, 7: 0o1131, 8: 0o1454,
    9: 0o1626, 10: 0o1504, 11: 0o1642, 12: 0o1750, 13: 0o1764, 14: 0o1772, 15: 0o1775, 16: 0o1776,
    17: 0o1156, 18: 0o1467, 19: 0o1633, 20: 0o1715, 21: 0o1746, 22: 0o1763, 23: 0o1063, 24: 0o1706,
    25: 0o1743, 26: 0o1761, 27: 0o1770, 28: 0o1774, 29: 0o1127, 30: 0o1453, 31: 0o1625, 32: 0o1712,
}

CODE_LENGTH = 1023
ALL_ONES = 0x3FF


def stage(state, number):
    return (state >> (number - 1)) & 1


def shift(state, feedback):
    return ((state << 1) | feedback) & ALL_ONES


def g1_step(state):
    return shift(state, stage(state, 3) ^ stage(state, 10))


def g2_step(state):
    feedback = 0
    for number in (2, 3, 6, 8, 9, 10):
        feedback ^= stage(state, number)
    return shift(state, feedback)


def chip_bits(g1, g2, tap1, tap2, count):
    # Stage n of a register is bit n-1 of its state word, as in CODE_INIT.
    bits = np.empty(count, dtype=np.int8)
    for index in range(count):
        bits[index] = stage(g1, 10) ^ stage(g2, tap1) ^ stage(g2, tap2)
        g1 = g1_step(g1)
        g2 = g2_step(g2)
    return bits


def chip_values(g1, g2, tap1, tap2, count):
    return 1 - 2 * chip_bits(g1, g2, tap1, tap2, count).astype(np.int64)


def prn_code(prn):
    tap1, tap2 = PRN_TAPS[prn]
    return chip_values(ALL_ONES, ALL_ONES, tap1, tap2, CODE_LENGTH)


def advance(g1, g2, chips):
    for _ in range(chips % CODE_LENGTH):
        g1 = g1_step(g1)
        g2 = g2_step(g2)
    return g1, g2


def code_init_word(prn, chip_offset=0):
    tap1, tap2 = PRN_TAPS[prn]
    g1, g2 = advance(ALL_ONES, ALL_ONES, chip_offset)
    return g1 | (g2 << 10) | (tap1 << 20) | (tap2 << 24)


def split_code_init(word):
    return word & ALL_ONES, (word >> 10) & ALL_ONES, (word >> 20) & 0xF, (word >> 24) & 0xF
