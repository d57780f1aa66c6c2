"""Bit-accurate reference model of the loop engine.

step() takes one dump record and the channel's state words and returns the new state words,
the loop update and the second word of the prompt record. All arithmetic is on Python
integers, and every width and rounding follows the loop engine's reference manual section.
"""

import argparse
import math
import random

# cordic
CORDIC_LEAD = 18
CORDIC_STEPS = 16
CORDIC_GUARD = 4
CORDIC_WIDTH = CORDIC_LEAD + 4
CORDIC_ANGLE_WIDTH = 20
CORDIC_TABLE = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** (16 + CORDIC_GUARD))
                for i in range(CORDIC_STEPS)]

PLL_IN_WIDTH = 20
FLL_IN_WIDTH = 24

# dll divider
DLL_QUOTIENT_BITS = 16

ACC_W = 20
MASK32 = 0xFFFFFFFF

DEFAULT_GAINS = 0x09472A2B


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sgn(value):
    return -1 if value < 0 else 1


def cordic_atan2(x, y, in_width):
    """atan2(y, x) for x >= 0, in units of 2^-16 cycle."""
    assert 0 <= x < (1 << in_width)
    assert -(1 << (in_width - 1)) <= y <= (1 << (in_width - 1))
    if x == 0 and y == 0:
        return 0

    # normalize the larger component to bit CORDIC_LEAD
    m = x | (y if y >= 0 else ~y)
    lead = max(m.bit_length(), 1) - 1
    shift = CORDIC_LEAD - lead
    if shift >= 0:
        x, y = x << shift, y << shift
    else:
        x, y = x >> -shift, y >> -shift

    # vectoring iterations, z starts at half an output unit so the final shift rounds
    z = 1 << (CORDIC_GUARD - 1)
    ups = 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_TABLE[i]
            ups |= 1 << i
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_TABLE[i]
        assert 0 <= x < (1 << (CORDIC_WIDTH - 1))
        assert -(1 << (CORDIC_WIDTH - 1)) <= y < (1 << (CORDIC_WIDTH - 1))
        # the engine holds y before iteration i + 1 in 22 - i signed bits
        assert -(1 << (21 - i)) <= y < (1 << (21 - i))
        assert -(1 << (CORDIC_ANGLE_WIDTH - 1)) <= z < (1 << (CORDIC_ANGLE_WIDTH - 1))

    # the engine sums the table over the directions instead of holding z
    assert (z - cordic_angle_from_directions(ups)) % (1 << CORDIC_ANGLE_WIDTH) == 0
    return z >> CORDIC_GUARD


def cordic_angle_from_directions(ups):
    """z = 8 + sum d(i) A(i) as (8 - sum A(i)) + sum over d(i) = +1 of 2 A(i), modulo 2^20."""
    z = (1 << (CORDIC_GUARD - 1)) - sum(CORDIC_TABLE)
    for i in range(CORDIC_STEPS):
        if ups >> i & 1:
            z += 2 * CORDIC_TABLE[i]
    return z % (1 << CORDIC_ANGLE_WIDTH)


def normalize12(i, q):
    """Shift both components right by the least amount that fits them in 12 bits."""
    for shift in range(ACC_W - 11):
        a, b = i >> shift, q >> shift
        if -2048 <= a <= 2047 and -2048 <= b <= 2047:
            return a, b
    raise AssertionError("20-bit input did not fit")


def mag(i, q):
    a, b = abs(i), abs(q)
    return max(a, b) + (min(a, b) >> 1)


def pll_disc(ip, qp):
    return cordic_atan2(abs(ip), qp * sgn(ip), PLL_IN_WIDTH)


def fll_disc(prev_i, prev_q, cur_i, cur_q):
    dot = prev_i * cur_i + prev_q * cur_q
    cross = prev_i * cur_q - prev_q * cur_i
    return cordic_atan2(abs(dot), cross * sgn(dot), FLL_IN_WIDTH)


def dll_disc(ie, qe, il, ql):
    early = mag(ie, qe)
    late = mag(il, ql)
    den = early + late
    if den == 0:
        return 0
    num = abs(early - late)

    # restoring division, one quotient bit per stage, quotient bit 15 first
    rem = num
    quot = 0
    for bit in range(DLL_QUOTIENT_BITS - 1, -1, -1):
        if bit != DLL_QUOTIENT_BITS - 1:
            rem <<= 1
        quot <<= 1
        if rem >= den:
            rem -= den
            quot |= 1
    assert quot == (num << 15) // den
    return -quot if early < late else quot


def gain(error, shift):
    return wrap((error * 256) >> shift, 32)


def unpack_gains(word):
    return {
        "pll_kp_shift": word & 31,
        "pll_ki_shift": (word >> 5) & 31,
        "fll_kf_shift": (word >> 10) & 31,
        "dll_kp_shift": (word >> 15) & 31,
        "dll_ki_shift": (word >> 20) & 31,
        "lock_threshold": (word >> 25) & 15,
    }


def default_cfg(lock_min_amp=0):
    cfg = unpack_gains(DEFAULT_GAINS)
    cfg["lock_min_amp"] = lock_min_amp
    return cfg


def lock_update(ip, qp, count, locked, cfg):
    good = abs(ip) >= 2 * abs(qp) and abs(ip) + abs(qp) >= cfg["lock_min_amp"]
    count = min(count + 1, 15) if good else max(count - 2, 0)
    if count == 0:
        locked = 0
    elif count >= cfg["lock_threshold"]:
        locked = 1
    return count, locked


def step(dump, state_a, state_b, cfg):
    """One dump through the engine.

    dump holds ie, qe, ip, qp, il, ql (signed), loop_int (signed 32), code_rate (unsigned 32),
    aided, fresh. Returns a dict with the new state words, the loop update fields and the
    angles.
    """
    if dump["fresh"]:
        state_a = 0
        state_b = dump["code_rate"]

    prev_i = wrap(state_a & 0xFFF, 12)
    prev_q = wrap((state_a >> 12) & 0xFFF, 12)
    count = (state_a >> 24) & 15
    locked = (state_a >> 28) & 1
    prev_valid = (state_a >> 29) & 1

    ip, qp = dump["ip"], dump["qp"]
    cur_i, cur_q = normalize12(ip, qp)

    ep = pll_disc(ip, qp)
    ef = fll_disc(prev_i, prev_q, cur_i, cur_q) if prev_valid else 0
    ed = dll_disc(dump["ie"], dump["qe"], dump["il"], dump["ql"])
    count, locked = lock_update(ip, qp, count, locked, cfg)

    loop_prop = gain(ep, cfg["pll_kp_shift"])
    loop_int = wrap(dump["loop_int"] + gain(ep, cfg["pll_ki_shift"]) + gain(ef, cfg["fll_kf_shift"]), 32)
    code_int = (state_b + gain(ed, cfg["dll_ki_shift"])) & MASK32
    code_rate = (code_int + gain(ed, cfg["dll_kp_shift"])) & MASK32

    new_a = (cur_i & 0xFFF) | ((cur_q & 0xFFF) << 12) | (count << 24) | (locked << 28) | (1 << 29)
    prompt_word = (((ip >> 4) & 0xFFFF) << 16) | ((qp >> 4) & 0xFFFF)

    return {
        "state_a": new_a,
        "state_b": code_int,
        "int_we": 0 if dump["aided"] else 1,
        "loop_int": loop_int,
        "loop_prop": loop_prop,
        "code_rate": code_rate,
        "locked": locked,
        "prompt_word": prompt_word,
        "ep": ep,
        "ef": ef,
        "ed": ed,
    }


def prompt_header(channel, locked, count):
    return (0x50 << 24) | (channel << 16) | (locked << 8) | (count & 0xFF)


def check_atan2(count, seed):
    """Largest distance of the CORDIC from the exact angle, in units of 2^-16 cycle."""
    rng = random.Random(seed)
    worst = 0.0
    for in_width in (PLL_IN_WIDTH, FLL_IN_WIDTH):
        limit = 1 << (in_width - 1)
        cases = [(x, y) for x in range(0, 48) for y in range(-48, 49)]
        cases += [(0, limit), (0, -limit), ((1 << in_width) - 1, limit), ((1 << in_width) - 1, -limit)]
        for _ in range(count):
            bits = rng.randint(0, in_width)
            x = rng.randint(0, min(1 << bits, (1 << in_width) - 1))
            y = rng.randint(-min(1 << bits, limit), min(1 << bits, limit))
            cases.append((x, y))
        for x, y in cases:
            if x == 0 and y == 0:
                continue
            exact = math.atan2(y, x) / (2 * math.pi) * 65536
            worst = max(worst, abs(cordic_atan2(x, y, in_width) - exact))
    return worst


def main():
    parser = argparse.ArgumentParser(description="loop engine reference model checks")
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    worst = check_atan2(args.count, args.seed)
    print(f"atan2 worst error {worst:.3f} units of 2^-16 cycle")
    if worst > 2.0:
        raise SystemExit("atan2 outside 2 units")


if __name__ == "__main__":
    main()
