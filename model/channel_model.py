"""Bit-accurate model of one tracking channel: code generators, NCOs and correlators."""

GPS = 0
BDS = 1

CODE_LENGTH = {GPS: 1023, BDS: 2046}

# IS-GPS-200, Table 3-Ia, G2 phase selector taps for PRN 1 to 32
GPS_TAPS = [
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
]

# IS-GPS-200, Table 3-Ia, G2 delay in chips, an independent check of the taps
GPS_DELAYS = [
    5, 6, 7, 8, 17, 18, 139, 140, 141, 251, 252, 254, 255, 256, 257, 258,
    469, 470, 471, 472, 473, 474, 509, 512, 513, 514, 515, 516, 859, 860, 861, 862,
]

# IS-GPS-200, Table 3-Ia, first 10 chips in octal (first chip is the leading bit)
GPS_FIRST_CHIPS = [
    0o1440, 0o1620, 0o1710, 0o1744, 0o1133, 0o1455, 0o1131, 0o1454,
    0o1626, 0o1504, 0o1642, 0o1750, 0o1764, 0o1772, 0o1775, 0o1776,
    0o1156, 0o1467, 0o1633, 0o1715, 0o1746, 0o1763, 0o1063, 0o1706,
    0o1743, 0o1761, 0o1770, 0o1774, 0o1127, 0o1453, 0o1625, 0o1712,
]

# BeiDou open service ICD, B1I ranging code, G2 phase assignment for PRN 1 to 37
BDS_TAPS = [
    (1, 3), (1, 4), (1, 5), (1, 6), (1, 8), (1, 9), (1, 10), (1, 11),
    (2, 7), (3, 4), (3, 5), (3, 6), (3, 8), (3, 9), (3, 10), (3, 11),
    (4, 5), (4, 6), (4, 8), (4, 9), (4, 10), (4, 11), (5, 6), (5, 8),
    (5, 9), (5, 10), (5, 11), (6, 8), (6, 9), (6, 10), (6, 11), (8, 9),
    (8, 10), (8, 11), (9, 10), (9, 11), (10, 11),
]

# feedback stages and register length; stage 1 takes the feedback and the last stage is the output
G1_FEEDBACK = {GPS: (3, 10), BDS: (1, 7, 8, 9, 10, 11)}
G2_FEEDBACK = {GPS: (2, 3, 6, 8, 9, 10), BDS: (1, 2, 3, 4, 5, 8, 9, 11)}
STAGES = {GPS: 10, BDS: 11}
INITIAL = {GPS: [1] * 10, BDS: [0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0]}


def taps(system, prn):
    table = GPS_TAPS if system == GPS else BDS_TAPS
    if prn < 1 or prn > len(table):
        prn = 1
    return table[prn - 1]


def step(register, feedback):
    bit = 0
    for stage in feedback:
        bit ^= register[stage - 1]
    return [bit] + register[:-1]


def code(system, prn, length=None):
    """Chips of one period (0 or 1), restarting both registers at every period."""
    length = CODE_LENGTH[system] if length is None else length
    first, second = taps(system, prn)
    chips = []
    g1 = list(INITIAL[system])
    g2 = list(INITIAL[system])
    for index in range(length):
        if index % CODE_LENGTH[system] == 0:
            g1 = list(INITIAL[system])
            g2 = list(INITIAL[system])
        chips.append(g1[-1] ^ g2[first - 1] ^ g2[second - 1])
        g1 = step(g1, G1_FEEDBACK[system])
        g2 = step(g2, G2_FEEDBACK[system])
    return chips


def g2_sequence(system, length):
    g2 = list(INITIAL[system])
    out = []
    for _ in range(length):
        out.append(g2[-1])
        g2 = step(g2, G2_FEEDBACK[system])
    return out


def g1_sequence(system, length):
    g1 = list(INITIAL[system])
    out = []
    for _ in range(length):
        out.append(g1[-1])
        g1 = step(g1, G1_FEEDBACK[system])
    return out


def first_chips_octal(chips, count=10):
    value = 0
    for chip in chips[:count]:
        value = (value << 1) | chip
    return value


COS = [2, 1, -1, -2, -2, -1, 1, 2]
SIN = [1, 2, 2, 1, -1, -2, -2, -1]


def sample_value(bits):
    """2-bit sample: bit 1 is the sign, bit 0 the magnitude (3 or 1)."""
    magnitude = 3 if bits & 1 else 1
    return -magnitude if bits & 2 else magnitude


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Channel:
    """One started channel with constant rates, sample by sample."""

    def __init__(self, system, prn, carr_inc, code_rate):
        self.system = system
        self.length = CODE_LENGTH[system]
        self.chips = code(system, prn)
        self.carr_inc = carr_inc & 0xFFFFFFFF
        self.code_rate = code_rate & 0xFFFFFFFF
        self.phase = 0
        self.fraction = 0
        self.index = 0
        self.prev = self.chips[0]
        self.acc = [0] * 6
        self.samples = 0

    def sample(self, i_bits, q_bits):
        """Process one sample, return the six sums at a code epoch, else None."""
        n = (self.phase >> 29) & 7
        i = sample_value(i_bits)
        q = sample_value(q_bits)
        mi = i * COS[n] + q * SIN[n]
        mq = q * COS[n] - i * SIN[n]

        cur = self.chips[self.index]
        nxt = self.chips[(self.index + 1) % self.length]
        half = self.fraction >> 31
        early = nxt if half else cur
        late = cur if half else self.prev
        signs = [1 - 2 * early, 1 - 2 * cur, 1 - 2 * late]

        for k in range(3):
            self.acc[2 * k] = wrap(self.acc[2 * k] + signs[k] * mi, 20)
            self.acc[2 * k + 1] = wrap(self.acc[2 * k + 1] + signs[k] * mq, 20)

        increment = self.carr_inc - (1 << 32) if self.carr_inc >> 31 else self.carr_inc
        self.phase = (self.phase + increment) & ((1 << 64) - 1)
        total = self.fraction + self.code_rate
        self.fraction = total & 0xFFFFFFFF
        boundary = total >> 32
        self.samples += 1

        dump = None
        if boundary:
            if self.index == self.length - 1:
                dump = list(self.acc)
                self.acc = [0] * 6
            self.prev = cur
            self.index = (self.index + 1) % self.length
        return dump
