#!/usr/bin/env python3
"""Bit-accurate reference of the tdcp solver.

Run with --rom to write the solve microprogram, --vectors to write the unit
bench cases, --accuracy to compare the solve with exact weighted least
squares and --aid-sweep to compare the aided rates with the exact scaling.
"""

import argparse
import functools
import random
import sys
from fractions import Fraction
from pathlib import Path
import tdcp_params

# float format: value = m * 2**e, m signed MANT bits with its top two bits unequal
MANT = 42
EXP_W = 12
EXP_ZERO = -(1 << (EXP_W - 1))
GUARD = 3
ADD_W = MANT + GUARD + 1
CVT_W = 80
FIX_W = 36
AID_SHIFT = 5
RECIP_SHIFT = 48
# below SHORT_EPOCH samples the reciprocal is taken of N << RECIP_PRESCALE, so that rn keeps 31 bits
# or more over the whole aided range, and N below MIN_SAMPLES is taken as MIN_SAMPLES
SHORT_EPOCH = 8192
MIN_SAMPLES = 1024
RECIP_PRESCALE = 4
# observations y in 2^-Y_FRAC cycle, Y_W bits, so that the range stays about +-2048 cycles; the
# right-hand side is in 2^-22 cycle, Y_SHIFT below
Y_FRAC = 30
Y_W = 42
Y_SHIFT = Y_FRAC - 22

# unit latencies, cycles from issue to the first cycle the result can be read
LAT_MUL = 5
LAT_ADD = 5
LAT_SEED = 1
LAT_CVT = 3
LAT_FIX = 2

BDS_RATIO = Fraction(1561098, 1575420)
DRIFT_SHIFT = 14
RESID_C_BITS = 25


def sext(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def fnorm(value, width, exp0):
    """Normalize a signed integer of width bits times 2**exp0, truncating to MANT bits."""
    if value == 0:
        return (0, EXP_ZERO)
    sign = 1 if value < 0 else 0
    count = 0
    for bit in range(width - 2, -1, -1):
        if (value >> bit) & 1 == sign:
            count += 1
        else:
            break
    shifted = value << count
    return (shifted >> (width - MANT), exp0 + width - MANT - count)


def fconst(value):
    value = Fraction(value)
    if value == 0:
        return (0, EXP_ZERO)
    exp = 0
    while abs(value) * Fraction(2) ** (-exp) >= 2 ** (MANT - 1):
        exp += 1
    while abs(value) * Fraction(2) ** (-exp) < 2 ** (MANT - 2):
        exp -= 1
    scaled = value * Fraction(2) ** (-exp)
    mant = int(scaled.numerator // scaled.denominator)
    return fnorm(mant, MANT, exp)


def fvalue(number):
    return Fraction(number[0]) * Fraction(2) ** number[1]


def fmul(a, b):
    if a[0] == 0 or b[0] == 0:
        return (0, EXP_ZERO)
    product = a[0] * b[0]
    top = (product >> (2 * MANT - 3)) & 7
    if top in (0, 7):
        shift = MANT - 2
    elif top in (1, 6):
        shift = MANT - 1
    else:
        shift = MANT
    return (sext(product >> shift, MANT), sext(a[1] + b[1] + shift, EXP_W))


def fadd(a, b, subtract=False):
    diff = a[1] - b[1]
    if diff >= 0:
        exp = a[1]
        a_al = a[0] << GUARD
        b_al = (b[0] << GUARD) >> min(diff, 63)
    else:
        exp = b[1]
        b_al = b[0] << GUARD
        a_al = (a[0] << GUARD) >> min(-diff, 63)
    total = a_al - b_al if subtract else a_al + b_al
    mant, exp_out = fnorm(total, ADD_W, exp - GUARD)
    return (mant, sext(exp_out, EXP_W) if mant else EXP_ZERO)


def seed_table():
    return [(2 * 524288 // (513 + 2 * index) + 1) // 2 for index in range(256)]


SEED = seed_table()


def fseed(a):
    index = (a[0] >> (MANT - 10)) & 255
    return (SEED[index] << (MANT - 11), sext(-a[1] - (2 * MANT - 3), EXP_W))


def fcvt(value, offset):
    mant, exp = fnorm(value, CVT_W, offset)
    return (mant, sext(exp, EXP_W) if mant else EXP_ZERO)


def ffix(a, shift):
    amount = max(-63, min(a[1] + shift, 15))
    value = a[0] << amount if amount >= 0 else a[0] >> -amount
    return saturate(value, FIX_W)


# solve microprogram

class Op:
    def __init__(self, name, unit, kind, srcs=(), imm=0, check=False):
        self.name = name
        self.unit = unit
        self.kind = kind
        self.srcs = list(srcs)
        self.imm = imm
        self.check = check
        self.cycle = None
        self.dst = None


# accuracy test (solver chapter, section Accuracy bound): the bound is proved there from these
# figures, and every constant of the test is formed here from them with exact fractions.
# UNIT bounds the relative error of every operation: a truncation to MANT bits of a normalized
# value loses less than 2^-(MANT-2) of it, and the addition's pre-shift can drop 1/7 of that more.
UNIT = Fraction(8, 7) * Fraction(1, 2 ** (MANT - 2)) * (1 + Fraction(1, 2 ** 30))
TAU_MAX = Fraction(1, 64)
# weights of the three error terms in the Cauchy-Schwarz sum: rounding, b_3's two parts, and the
# observation's truncation to 2^-Y_FRAC cycle
TERM_WEIGHTS = (Fraction(1), Fraction(1, 32), Fraction(1, 32))
VEL_BOUND = Fraction(1, 1 << 10) - Fraction(1, 1 << 16)
DRIFT_BOUND = (Fraction(1, 1 << 12) - Fraction(1, 1 << 16)) * 2 ** 8


def gamma(count):
    return count * UNIT / (1 - count * UNIT)


def seed_error():
    """Largest |1 - D r0| of the reciprocal seed over every mantissa, at the ends of each interval."""
    worst = Fraction(0)
    for index in range(256):
        value = Fraction((2 * 524288 // (513 + 2 * index) + 1) // 2, 1 << 10)
        for frac in (Fraction(index, 256), Fraction(index + 1, 256)):
            worst = max(worst, abs(1 - (1 + frac) * value))
    return worst


def newton_error(error):
    """|1 - D r'| after r' = r (2 - D r) with three truncated operations, from |1 - D r|."""
    inner = error * error + (1 + error) ** 2 * UNIT
    return inner + gamma(2) * (1 + inner)


@functools.cache
def accuracy_figures():
    g1, g2, g3, g4, g5 = (gamma(n) for n in range(1, 6))
    rho = newton_error(newton_error(seed_error()))
    kappa = (1 + g4) / min((1 - rho) * (1 - g3), 1 - g4)
    sigma_s = (1 + g3) ** 2 * (1 + g1) - 1
    alpha = g4 + (g4 + sigma_s) * kappa + g1 * (1 + sigma_s) * kappa
    beta = rho * (1 + g3) * kappa
    c1 = 4 * alpha + beta
    eta = 4 * ((2 * g2 + g2 * g2 + g4) * kappa + g4) + beta
    c_trace = 1 / ((1 - g4) * (1 - g2) * (1 - g5))
    c_inv = (1 - 2 * TAU_MAX) / (1 - 3 * TAU_MAX) / (1 - g5)
    w1, w2, w3 = TERM_WEIGHTS
    total = w1 + w2 + w3
    main = c_inv * total * c1 * c1 * c_trace / ((1 - TAU_MAX) * (1 - g5) * (1 - g2) * w1)
    b3 = c_inv * total * 2 * g4 * g4 * c_inv / ((1 - UNIT) ** 6 * w2)
    trunc = c_inv * total * Fraction(1, 2 ** (2 * (Y_FRAC - 8))) / ((1 - g2) * w3)
    return dict(rho=rho, kappa=kappa, c1=c1, eta=eta, c_trace=c_trace, main=main,
                kq2=b3 / main, kq3=trunc / main,
                ktrace=TAU_MAX / (eta * c_trace) * (1 - g2),
                kvel=VEL_BOUND ** 2 / main * (1 - g5), kdrift=DRIFT_BOUND ** 2 / main * (1 - g5))


def fconst_up(value):
    """The float constant just above a positive value, for a factor that must not be taken small."""
    mant, exp = fconst(value)
    return fnorm(mant + 1, MANT + 1, exp) if fvalue((mant, exp)) < value else (mant, exp)


CONSTANTS = {
    "two": fconst(2),
    "k1": fconst(BDS_RATIO * 2 ** DRIFT_SHIFT),
    "k2": fconst(BDS_RATIO * BDS_RATIO * 2 ** (2 * DRIFT_SHIFT)),
    "ka": fconst(BDS_RATIO),
    "kvel": fconst(accuracy_figures()["kvel"]),
    "kdrift": fconst(accuracy_figures()["kdrift"]),
    "ktrace": fconst(accuracy_figures()["ktrace"]),
    "kq2": fconst_up(accuracy_figures()["kq2"]),
    "kq3": fconst_up(accuracy_figures()["kq3"]),
}

# integer sources of the converter, in select order
CVT_SOURCES = [
    "ahh00", "ahh01", "ahh02", "ahh11", "ahh12", "ahh22",
    "swg0", "swg1", "swg2", "swb0", "swb1", "swb2",
    "wg", "wb", "bh0", "bh1", "bh2", "yg", "yb", "floor", "nexp",
]

# fixed-point results, in destination order
FIX_TARGETS = ["vel0", "vel1", "vel2", "drift", "rn", "rnb"]

# epoch lengths of the aid scaling cases, from 38 us to 4.85 ms
AID_SAMPLES = [1024, 6750, 8191, 8192, 16383, 27000, 131071]


def build_ops():
    ops = []

    def add(*args, **kwargs):
        op = Op(*args, **kwargs)
        ops.append(op)
        return op.name

    def cvt(source, offset, prefix="c_"):
        return add(prefix + source, "misc", "cvt", imm=(CVT_SOURCES.index(source), offset))

    def mul(name, a, b):
        return add(name, "mul", "mul", [a, b])

    def fsum(name, a, b, subtract=False, check=False):
        return add(name, "add", "sub" if subtract else "add", [a, b], check=check)

    def recip(name, d):
        r0 = add(name + "_r0", "misc", "seed", [d])
        t0 = mul(name + "_t0", d, r0)
        s0 = fsum(name + "_s0", "two", t0, subtract=True)
        r1 = mul(name + "_r1", r0, s0)
        t1 = mul(name + "_t1", d, r1)
        s1 = fsum(name + "_s1", "two", t1, subtract=True)
        return mul(name, r1, s1)

    a = {}
    hh = {(0, 0): "ahh00", (1, 0): "ahh01", (2, 0): "ahh02", (1, 1): "ahh11", (2, 1): "ahh12", (2, 2): "ahh22"}
    for (i, j), source in hh.items():
        a[i, j] = cvt(source, 0)
    for i in range(3):
        gps = cvt("swg%d" % i, DRIFT_SHIFT)
        bds = cvt("swb%d" % i, 0)
        a[3, i] = fsum("a3%d" % i, gps, mul("a3%d_b" % i, bds, "k1"))
    gps = cvt("wg", 2 * DRIFT_SHIFT)
    bds = cvt("wb", 0)
    a[3, 3] = fsum("a33", gps, mul("a33_b", bds, "k2"))
    b = [cvt("bh%d" % i, -Y_SHIFT) for i in range(3)]
    gps = cvt("yg", DRIFT_SHIFT - Y_SHIFT)
    bds = cvt("yb", -Y_SHIFT)
    b.append(fsum("b3", gps, mul("b3_b", bds, "k1")))
    floor = cvt("floor", 0)

    # ldl with e[i, j] = l[i, j] * d[j]
    e = {}
    l = {}
    d = {}
    r = {}
    for j in range(4):
        acc = a[j, j]
        for k in range(j):
            acc = fsum("d%d_%d" % (j, k), acc, mul("q%d_%d" % (j, k), l[j, k], e[j, k]), subtract=True)
        d[j] = acc
        fsum("chk%d" % j, d[j], floor, subtract=True, check=True)
        r[j] = recip("r%d" % j, d[j])
        for i in range(j + 1, 4):
            acc = a[i, j]
            for k in range(j):
                acc = fsum("e%d%d_%d" % (i, j, k), acc, mul("p%d%d_%d" % (i, j, k), l[i, k], e[j, k]), subtract=True)
            e[i, j] = acc
            l[i, j] = mul("l%d%d" % (i, j), e[i, j], r[j])

    z = []
    for i in range(4):
        acc = b[i]
        for k in range(i):
            acc = fsum("z%d_%d" % (i, k), acc, mul("zp%d_%d" % (i, k), l[i, k], z[k]), subtract=True)
        z.append(acc)
    u = [mul("u%d" % i, z[i], r[i]) for i in range(4)]
    x = [None] * 4
    for i in range(3, -1, -1):
        acc = u[i]
        for k in range(3, i, -1):
            acc = fsum("x%d_%d" % (i, k), acc, mul("xp%d_%d" % (i, k), l[k, i], x[k]), subtract=True)
        x[i] = acc

    # accuracy test (solver chapter, section Accuracy bound)
    # G_k, the diagonal of the inverse of L D L^T, by forward substitution of the unit vectors:
    # n = -L^-1 below the diagonal
    n = {(1, 0): l[1, 0], (2, 1): l[2, 1], (3, 2): l[3, 2]}
    n[2, 0] = fsum("n20", l[2, 0], mul("n20_p", l[2, 1], l[1, 0]), subtract=True)
    n[3, 1] = fsum("n31", l[3, 1], mul("n31_p", l[3, 2], l[2, 1]), subtract=True)
    n30 = fsum("n30_0", l[3, 0], mul("n30_p0", l[3, 1], l[1, 0]), subtract=True)
    n[3, 0] = fsum("n30", n30, mul("n30_p1", l[3, 2], n[2, 0]), subtract=True)
    inverse = {}
    for k in range(4):
        acc = r[k]
        for i in range(k + 1, 4):
            square = mul("nn%d%d" % (i, k), n[i, k], n[i, k])
            acc = fsum("g%d_%d" % (k, i), acc, mul("gp%d_%d" % (k, i), square, r[i]))
        inverse[k] = acc

    # diagonal of A converted once more, with (wg + wb) 2^28 just above a33
    diagonal = [cvt("ahh%d%d" % (k, k), 0, "t_") for k in range(3)]
    diagonal.append(fsum("t_a33", cvt("wg", 2 * DRIFT_SHIFT, "t_"), cvt("wb", 2 * DRIFT_SHIFT, "t_")))
    trace = mul("tr3", diagonal[3], inverse[3])
    for k in range(2, -1, -1):
        trace = fsum("tr%d" % k, trace, mul("trp%d" % k, diagonal[k], inverse[k]))
    # the factors hold only while the perturbation stays below TAU_MAX of the scaled A
    fsum("chk_tr", "ktrace", trace, subtract=True, check=True)
    # sum a_jj x_j^2 without x_0, whose term is added last
    sum_x = None
    for k in range(3, 0, -1):
        term = mul("sx%d" % k, mul("sxp%d" % k, diagonal[k], x[k]), x[k])
        sum_x = term if sum_x is None else fsum("sx%d_s" % k, sum_x, term)
    # the two parts of b_3, squared, and the observation truncation
    part_g = cvt("yg", DRIFT_SHIFT - Y_SHIFT, "t_")
    part_b = cvt("yb", -Y_SHIFT, "t_")
    parts = fsum("v_s", mul("v_g", part_g, part_g), mul("v_b", mul("v_b2", part_b, part_b), "k2"))
    others = fsum("q_c", mul("q_v", mul("q_gv", inverse[3], parts), "kq2"), mul("q_s", diagonal[3], "kq3"))
    rest = fsum("q_r", mul("q_tx", trace, sum_x), others)
    x0_term = mul("q_x0", mul("q_x0p", mul("q_ts0", trace, diagonal[0]), x[0]), x[0])
    for k in range(4):
        limit = fsum("lim%d" % k, "kvel" if k < 3 else "kdrift", mul("q_gr%d" % k, inverse[k], rest),
                     subtract=True)
        fsum("chk_x%d" % k, limit, mul("q_gx%d" % k, inverse[k], x0_term), subtract=True, check=True)

    # outputs and aid scaling
    for i in range(3):
        add("f_vel%d" % i, "misc", "fix", [x[i]], imm=(FIX_TARGETS.index("vel%d" % i), 16))
    add("f_drift", "misc", "fix", [x[3]], imm=(FIX_TARGETS.index("drift"), 8))
    # reciprocal of N as integers for the aid scaling, plain and times the BeiDou coefficient
    rn = recip("rn", cvt("nexp", 0))
    add("f_rn", "misc", "fix", [rn], imm=(FIX_TARGETS.index("rn"), RECIP_SHIFT))
    add("f_rnb", "misc", "fix", [mul("rnb", rn, "ka")], imm=(FIX_TARGETS.index("rnb"), RECIP_SHIFT))
    return ops


LATENCY = {"mul": LAT_MUL, "add": LAT_ADD, "sub": LAT_ADD, "seed": LAT_SEED, "cvt": LAT_CVT, "fix": LAT_FIX}
SCHEDULE = Path(__file__).resolve().parent / "solver_schedule.txt"


def port_a(op):
    """The value read on the adder's first port, which the seed and the fixed-point result share."""
    if op.unit == "add" or op.kind in ("seed", "fix"):
        return op.srcs[0]
    return None


def writes_register(op):
    return not (op.kind == "fix" or op.check)


def check_schedule(ops):
    """Operands ready, one issue per unit and cycle, and one value on the shared read port."""
    by_name = {op.name: op for op in ops}
    units = set()
    port = {}
    for op in ops:
        for src in op.srcs:
            if src in by_name and op.cycle < by_name[src].cycle + LATENCY[by_name[src].kind]:
                raise ValueError("%s issues before %s is ready" % (op.name, src))
        if (op.unit, op.cycle) in units:
            raise ValueError("%s issues with another %s operation" % (op.name, op.unit))
        units.add((op.unit, op.cycle))
        read = port_a(op)
        if read is not None and port.setdefault(op.cycle, read) != read:
            raise ValueError("%s reads the first port with another value" % op.name)


def schedule(ops):
    """Issue cycles from the schedule file (scripts/solver_schedule.py); returns the program length."""
    cycles = {}
    for line in SCHEDULE.read_text().splitlines():
        if line and not line.startswith("#"):
            name, cycle = line.split()
            cycles[name] = int(cycle)
    if set(cycles) != {op.name for op in ops}:
        raise ValueError("%s does not list the operations of the program" % SCHEDULE.name)
    for op in ops:
        op.cycle = cycles[op.name]
    check_schedule(ops)
    return max(op.cycle + LATENCY[op.kind] for op in ops)


def allocate(ops):
    """Give each float result a register; a register is free once its last reader has issued."""
    last_read = {}
    for op in ops:
        for src in op.srcs:
            last_read[src] = max(last_read.get(src, -1), op.cycle)
    free_after = []
    for op in sorted(ops, key=lambda o: (o.cycle + LATENCY[o.kind], o.cycle)):
        if not writes_register(op):
            continue
        avail = op.cycle + LATENCY[op.kind]
        for index, until in enumerate(free_after):
            if until < avail:
                op.dst = index
                free_after[index] = last_read[op.name]
                break
        else:
            op.dst = len(free_after)
            free_after.append(last_read[op.name])
    return len(free_after)


def build_program():
    ops = build_ops()
    length = schedule(ops)
    registers = allocate(ops)
    const_index = {name: registers + index for index, name in enumerate(CONSTANTS)}
    reg = {op.name: op.dst for op in ops}
    reg.update(const_index)
    words = [dict() for _ in range(length)]
    for op in ops:
        word = words[op.cycle]
        if op.unit == "mul":
            word["mul"] = (op.dst, reg[op.srcs[0]], reg[op.srcs[1]])
        elif op.unit == "add":
            word["add"] = (0 if op.check else op.dst, reg[op.srcs[0]], reg[op.srcs[1]], op.kind == "sub",
                           op.name if op.check else False)
        elif op.kind == "cvt":
            word["misc"] = ("cvt", op.dst, op.imm[0], op.imm[1])
        elif op.kind == "seed":
            word["misc"] = ("seed", op.dst, reg[op.srcs[0]], 0)
        else:
            word["misc"] = ("fix", op.imm[0], reg[op.srcs[0]], op.imm[1])
    return words, registers, const_index


@functools.cache
def program():
    return build_program()


def run_program(sources):
    """Run the microprogram cycle by cycle, as the sequencer does; returns the failed checks and the
    fixed results."""
    words, registers, const_index = program()
    regs = [(0, EXP_ZERO)] * (registers + len(CONSTANTS))
    for name, index in const_index.items():
        regs[index] = CONSTANTS[name]
    fixed = [0] * len(FIX_TARGETS)
    fail = []
    writes = {}
    for cycle in range(len(words) + 8):
        for dst, value in writes.pop(cycle, []):
            if dst[0] == "reg":
                regs[dst[1]] = value
            elif dst[0] == "fix":
                fixed[dst[1]] = value
            elif value[0] < 0:
                fail.append(dst[1])
        if cycle >= len(words):
            continue
        word = words[cycle]
        if "mul" in word:
            dst, s1, s2 = word["mul"]
            writes.setdefault(cycle + LAT_MUL, []).append((("reg", dst), fmul(regs[s1], regs[s2])))
        if "add" in word:
            dst, s1, s2, subtract, check = word["add"]
            result = fadd(regs[s1], regs[s2], subtract)
            writes.setdefault(cycle + LAT_ADD, []).append((("chk", check) if check else ("reg", dst), result))
        if "misc" in word:
            kind, dst, src, imm = word["misc"]
            if kind == "cvt":
                value = fcvt(sources[src], imm)
                writes.setdefault(cycle + LAT_CVT, []).append((("reg", dst), value))
            elif kind == "seed":
                writes.setdefault(cycle + LAT_SEED, []).append((("reg", dst), fseed(regs[src])))
            else:
                writes.setdefault(cycle + LAT_FIX, []).append((("fix", dst), ffix(regs[src], imm)))
    return fail, fixed


# epoch model

def drift_coeff_resid(system):
    if system:
        scaled = BDS_RATIO * 2 ** RESID_C_BITS
        return (scaled.numerator * 2 + scaled.denominator) // (2 * scaled.denominator)
    return 1 << RESID_C_BITS


def los_fields(words):
    hx = sext(words[0] >> 16, 16)
    hy = sext(words[0], 16)
    hz = sext(words[1] >> 16, 16)
    weight = words[1] & 0xFFFF
    pred = sext(words[2], 32)
    rate = sext(words[3], 32)
    return (hx, hy, hz), weight, pred, rate


def observation(delta, pred, rate, samples_diff):
    full = delta - (pred << 16) - samples_diff * rate
    return full, saturate(full >> (32 - Y_FRAC), Y_W)


def accumulate(acc, h, weight, y, system, sign):
    wh = [weight * component for component in h]
    for (i, j) in [(0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)]:
        acc["ahh%d%d" % (i, j)] += sign * wh[i] * h[j]
    tag = "b" if system else "g"
    for i in range(3):
        acc["sw%s%d" % (tag, i)] += sign * wh[i]
        acc["bh%d" % i] += sign * wh[i] * y
    acc["w" + tag] += sign * weight
    acc["y" + tag] += sign * weight * y


def residual(h, weight, y, system, vel, drift):
    gsum = 8 * sum(component * v for component, v in zip(h, vel)) + drift_coeff_resid(system) * drift
    r = saturate((y >> (Y_FRAC - 24)) - (gsum >> 17), 36)
    r2 = min((r * r) >> 32, (1 << 35) - 1)
    return weight * r2


def short_epoch(samples):
    return samples < SHORT_EPOCH


def recip_source(samples):
    samples = max(samples, MIN_SAMPLES)
    return samples << RECIP_PRESCALE if short_epoch(samples) else samples


def solve(acc, cfg):
    sources = [acc[name] for name in CVT_SOURCES[:19]]
    sources.append(max(cfg["pivot_floor"], 1))
    sources.append(recip_source(cfg["samples_expected"]))
    return run_program(sources)


def run_epoch(cfg, front_valid, los, ep, deltas, integrity, labels=None):
    """los: NUM_CHANNELS x 4 words; deltas: list of (delta, ok, system); labels: the channel number
    that the stream gives each beat, where it differs from the position. Returns the outcome dict."""
    channels = len(deltas)
    out = {"code": 0, "used": 0, "mask": 0, "excluded": 0xFF, "chi2": 0,
           "vel": [0, 0, 0, 0], "aids": [], "replay": False}
    if not cfg["solver_en"]:
        out["code"] = 7
        return out
    if not front_valid:
        out["code"] = 6
        return out
    if not ep["samples_ok"]:
        out["code"] = 5
        return out
    acc = {name: 0 for name in CVT_SOURCES[:19]}
    ys = {}
    mask = 0
    clipped = False
    for ch, (delta, ok, system) in enumerate(deltas):
        h, weight, pred, rate = los_fields(los[ch])
        full, y = observation(delta, pred, rate, ep["samples_diff"])
        if ok and weight and (labels is None or labels[ch] == ch):
            mask |= 1 << ch
            ys[ch] = y
            clipped = clipped or y != full >> (32 - Y_FRAC)
            accumulate(acc, h, weight, y, system, 1)
    used = bin(mask).count("1")
    out["used"] = used
    out["mask"] = mask
    if used < 4:
        out["code"] = 2
        return out
    fail, fixed = solve(acc, cfg)
    # a used observation beyond the range of y fails the solve, since its solution is not the
    # epoch's own
    if clipped:
        fail = fail + ["clip"]
    if fail:
        out["code"] = 3
        out["checks"] = fail
        return out
    out["sums"] = dict(acc)
    if integrity and cfg["integrity_en"] and used >= 5:
        out["replay"] = True
        vel = [saturate(value, 32) for value in fixed[0:3]]
        drift = saturate(fixed[3], 32)
        chi2 = 0
        worst = None
        worst_value = -1
        for ch, (delta, ok, system) in enumerate(deltas):
            if not mask >> ch & 1:
                continue
            h, weight, pred, rate = los_fields(los[ch])
            value = residual(h, weight, ys[ch], system, vel, drift)
            chi2 = min(chi2 + value, (1 << 32) - 1)
            if value > worst_value:
                worst_value = value
                worst = ch
        out["chi2"] = chi2
        if chi2 > cfg["chi2_threshold"]:
            if used == 5:
                out["code"] = 4
                return out
            h, weight, pred, rate = los_fields(los[worst])
            accumulate(acc, h, weight, ys[worst], deltas[worst][2], -1)
            mask &= ~(1 << worst)
            out["mask"] = mask
            out["used"] = used - 1
            out["excluded"] = worst
            fail, fixed = solve(acc, cfg)
            if fail:
                out["code"] = 3
                return out
            out["code"] = 1
    out["vel"] = [saturate(value, 32) & 0xFFFFFFFF for value in fixed[0:4]]
    out["fixed"] = fixed
    return out


def scale_aid(filtered, fixed, samples):
    """Scaled velocity and drift terms from the filtered solution and the integer reciprocals."""
    rn = fixed[FIX_TARGETS.index("rn")]
    rnb = fixed[FIX_TARGETS.index("rnb")]
    prescale = RECIP_PRESCALE if short_epoch(samples) else 0
    velocity = [(value * rn) >> (RECIP_SHIFT - 10 - prescale) for value in filtered[0:3]]
    drift_gps = ((filtered[3] * rn) >> (16 - prescale)) & ((1 << 48) - 1)
    drift_bds = ((filtered[3] * rnb) >> (16 - prescale)) & ((1 << 48) - 1)
    return velocity, drift_gps, drift_bds


def aid_exact(h, rate, filtered, system, samples):
    """The aided rate of the scaling formula in 2^-32 cycle per sample, as an exact fraction."""
    coeff = BDS_RATIO if system else Fraction(1)
    motion = Fraction(sum(c * v for c, v in zip(h, filtered[0:3])), 1 << 22) + coeff * filtered[3]
    return rate + motion * Fraction(1 << 16, samples)


def aid_error(got, exact):
    """Distance of a written aided rate from the exact one, modulo 2^32."""
    diff = (got - exact + (1 << 31)) % (1 << 32) - (1 << 31)
    return abs(diff)


def aid_rate(h, rate, velocity, drift):
    total = (rate << 16) + sum(c * v for c, v in zip(h, velocity)) + drift
    return ((total + (1 << 15)) >> 16) & 0xFFFFFFFF


class AidFilter:
    """One accumulator per unknown with AID_SHIFT extra fraction bits, kept across epochs."""

    def __init__(self):
        self.acc = None

    def step(self, out):
        """Returns the filter mode of the epoch (0 cleared, 1 loaded, 2 updated) and the filtered values."""
        if out["code"] > 1:
            self.acc = None
            return 0, None
        x = [sext(value, 32) for value in out["vel"]]
        if self.acc is None:
            self.acc = [value << AID_SHIFT for value in x]
            mode = 1
        else:
            self.acc = [acc + value - (acc >> AID_SHIFT) for acc, value in zip(self.acc, x)]
            mode = 2
        return mode, [acc >> AID_SHIFT for acc in self.acc]


def solve_and_aid(aid_filter, cfg, front_valid, los, ep, deltas, integrity, labels=None):
    out = run_epoch(cfg, front_valid, los, ep, deltas, integrity, labels)
    mode, filtered = aid_filter.step(out)
    out["filter"] = mode
    out["filtered"] = filtered
    out["aid_error"] = 0
    if mode and cfg["aid_en"]:
        samples = cfg["samples_expected"]
        velocity, drift_gps, drift_bds = scale_aid(filtered, out["fixed"], samples)
        for ch in range(len(deltas)):
            h, weight, pred, rate = los_fields(los[ch])
            system = deltas[ch][2]
            written = aid_rate(h, rate, velocity, drift_bds if system else drift_gps)
            out["aids"].append((ch, written))
            if samples >= MIN_SAMPLES:
                exact = aid_exact(h, rate, filtered, system, samples)
                out["aid_error"] = max(out["aid_error"], aid_error(written, exact))
    return out


def aid_sweep(count, seed):
    """Worst distance from the exact aided rate over random epoch lengths, motions and geometries."""
    rng = random.Random(seed)
    worst = (0, None)
    for index in range(count):
        samples = AID_SAMPLES[index] if index < len(AID_SAMPLES) else rng.randint(MIN_SAMPLES, (1 << 17) - 1)
        # a solve of zero sums still forms the reciprocals of N
        _, fixed = run_program([0] * 19 + [1, recip_source(samples)])
        # velocities over the full range, drifts whose aided rate stays within half a cycle per sample
        limit = min(1 << 31, samples << 15)
        filtered = [rng.randint(-(1 << 31), (1 << 31) - 1) for _ in range(3)]
        filtered.append(rng.randint(-limit, limit - 1))
        h = tuple(rng.randint(-(1 << 15), (1 << 15) - 1) for _ in range(3))
        velocity, drift_gps, drift_bds = scale_aid(filtered, fixed, samples)
        for system, drift in ((0, drift_gps), (1, drift_bds)):
            rate = rng.randint(0, (1 << 32) - 1)
            written = aid_rate(h, rate, velocity, drift)
            error = aid_error(written, aid_exact(h, rate, filtered, system, samples))
            if error > worst[0]:
                worst = (error, samples)
    print("aid scaling, %d epoch lengths: worst error %.3f units of 2^-32 cycle per sample at N = %d"
          % (count, float(worst[0]), worst[1]))
    return worst[0]


# exact weighted least squares of the same integer inputs

def exact_solution(los, ep, deltas, mask, truncated=False):
    """truncated: of the observations that the solver takes, in 2^-Y_FRAC cycle, instead of the full ones."""
    rows = []
    for ch, (delta, ok, system) in enumerate(deltas):
        if not mask >> ch & 1:
            continue
        h, weight, pred, rate = los_fields(los[ch])
        full, y = observation(delta, pred, rate, ep["samples_diff"])
        g = [Fraction(c, 1 << 22) for c in h] + [BDS_RATIO if system else Fraction(1)]
        rows.append((g, weight, Fraction(y, 1 << Y_FRAC) if truncated else Fraction(full, 1 << 32)))
    a = [[sum(w * g[i] * g[j] for g, w, _ in rows) for j in range(4)] for i in range(4)]
    b = [sum(w * g[i] * y for g, w, y in rows) for i in range(4)]
    for col in range(4):
        for row in range(col + 1, 4):
            factor = a[row][col] / a[col][col]
            for k in range(col, 4):
                a[row][k] -= factor * a[col][k]
            b[row] -= factor * b[col]
    x = [Fraction(0)] * 4
    for row in range(3, -1, -1):
        x[row] = (b[row] - sum(a[row][k] * x[k] for k in range(row + 1, 4))) / a[row][row]
    return x


# scenarios

LAMBDA_SCALE = {0: 2 ** 22 * Fraction(1575420000, 299792458) / 1000, 1: 2 ** 22 * Fraction(1561098000, 299792458) / 1000}


def make_geometry(rng, channels, bds_share=0.4):
    import math
    sats = []
    for _ in range(channels):
        az = rng.uniform(0, 2 * math.pi)
        el = rng.uniform(math.radians(5), math.radians(88))
        system = 1 if rng.random() < bds_share else 0
        unit = (math.cos(el) * math.sin(az), math.cos(el) * math.cos(az), math.sin(el))
        scale = float(LAMBDA_SCALE[system])
        h = tuple(int(round(scale * c)) for c in unit)
        sats.append((h, system))
    return sats


def make_epoch(rng, channels, speed, drift_max, noise, weight_mode="random", n_diff=0, rate_max=1 << 24,
               geometry=None, velocity=None):
    """geometry: (h, weight, system) of each channel in place of a random one; velocity: in place of
    one drawn within speed in each axis."""
    sats = make_geometry(rng, channels) if geometry is None else [(h, system) for h, _, system in geometry]
    vel = [rng.uniform(-speed, speed) for _ in range(3)] if velocity is None else velocity
    drift = rng.uniform(-drift_max, drift_max)
    los = []
    deltas = []
    for index, (h, system) in enumerate(sats):
        if geometry is not None:
            weight = geometry[index][1]
        elif weight_mode == "random":
            weight = rng.randint(1, 65535)
        elif weight_mode == "small":
            weight = rng.randint(1, 20) if rng.random() < 0.2 else rng.randint(1, 65535)
        else:
            weight = rng.randint(20000, 65535)
        # 256 cycles in hand below the 48-bit delta, so that no delta saturates
        pred = rng.randint(-(1 << 31) + (1 << 24), (1 << 31) - (1 << 24))
        rate = rng.randint(-rate_max, rate_max)
        a = float(BDS_RATIO) if system else 1.0
        y = sum(c * v for c, v in zip(h, vel)) / 2 ** 22 + a * drift + rng.gauss(0, noise)
        delta = int(round((y + pred / 65536) * 2 ** 32)) + n_diff * rate
        delta = saturate(delta, 48)
        los.append([(h[0] & 0xFFFF) << 16 | h[1] & 0xFFFF, (h[2] & 0xFFFF) << 16 | weight, pred & 0xFFFFFFFF, rate & 0xFFFFFFFF])
        deltas.append([delta, 1, system])
    return los, deltas


# four used channels, one at weight 2: smallest pivot 1/618 of the largest diagonal entry, cond(A) 1.87e7
ACCURACY_EXAMPLE = [((-16229, 17890, 5671), 35570, 0), ((-16723, 17049, 23385), 7911, 1),
                    ((5457, -6170, -22960), 2, 0), ((3412, -2575, -18732), 62705, 1)]


def random_velocity(rng, speed):
    direction = [rng.gauss(0, 1) for _ in range(3)]
    norm = sum(c * c for c in direction) ** 0.5
    magnitude = rng.uniform(0, speed)
    return [magnitude * c / norm for c in direction]


def solver_matrix(los, deltas, mask):
    """The solver's A in floating point."""
    a = [[0.0] * 4 for _ in range(4)]
    for ch, (delta, ok, system) in enumerate(deltas):
        if mask >> ch & 1:
            h, weight, _, _ = los_fields(los[ch])
            g = list(h) + [float(BDS_RATIO) * 2 ** DRIFT_SHIFT if system else 2.0 ** DRIFT_SHIFT]
            for i in range(4):
                for j in range(4):
                    a[i][j] += weight * g[i] * g[j]
    return a


def inverse_diagonal(a):
    rows = [list(row) + [float(i == j) for j in range(4)] for i, row in enumerate(a)]
    for col in range(4):
        pivot = max(range(col, 4), key=lambda row: abs(rows[row][col]))
        rows[col], rows[pivot] = rows[pivot], rows[col]
        rows[col] = [value / rows[col][col] for value in rows[col]]
        for row in range(4):
            if row != col:
                rows[row] = [value - rows[row][col] * top for value, top in zip(rows[row], rows[col])]
    return [rows[k][4 + k] for k in range(4)]


@functools.cache
def dataflow():
    return build_ops()


def solve_values(sources):
    """Floating-point results of the program by name, in dataflow order."""
    values = dict(CONSTANTS)
    for op in dataflow():
        operands = [values[src] for src in op.srcs]
        if op.kind == "cvt":
            values[op.name] = fcvt(sources[op.imm[0]], op.imm[1])
        elif op.kind == "mul":
            values[op.name] = fmul(*operands)
        elif op.kind in ("add", "sub") and not op.check:
            values[op.name] = fadd(operands[0], operands[1], op.kind == "sub")
        elif op.kind == "seed":
            values[op.name] = fseed(operands[0])
    return values


def bound_ratio(los, ep, deltas, out):
    """Largest distance of an unknown before the output truncation from the exact solution of the
    full observations, over the bound that the accuracy test proves for it (below 1 by the proof),
    and the smallest and largest exponent of any nonzero value of the solve."""
    import math
    sources = [out["sums"][name] for name in CVT_SOURCES[:19]] + [1, 1]
    values = solve_values(sources)
    exact = exact_solution(los, ep, deltas, out["mask"])
    x = [value for value in exact[0:3]] + [exact[3] * 2 ** 8]
    got = [fvalue(values["x%d_%d" % (k, k + 1)]) for k in range(3)] + [fvalue(values["u3"])]
    main = accuracy_figures()["main"]
    ratio = 0.0
    for k in range(4):
        bound = math.sqrt(float(main * (fvalue(values["q_gr%d" % k]) + fvalue(values["q_gx%d" % k]))))
        ratio = max(ratio, float(abs(got[k] - x[k])) / bound)
    exponents = [value[1] for value in values.values() if value[0]]
    return ratio, min(exponents), max(exponents)


# the two four-channel epochs of the solve accuracy report, as (h, weight, system, y in 2^-24
# cycle) and the pivot floor: the test before this one accepted both, 1.004e-3 m/s and 2.99 m/s off
ACCURACY_CASES = {
    "case-a": ([((-7748, -20586, -1405), 3, 0, 1838453), ((-5449, -12275, -17475), 64002, 1, 3934834),
                ((-9635, 13109, -14870), 64770, 1, 3752890), ((12528, 14188, -11550), 62242, 1, 2431811)],
               0x10000),
    "case-b": ([((15308, 12494, 9764), 2, 0, 8), ((-20533, 7411, 3045), 9, 1, -26),
                ((8099, 20226, -3334), 20025, 1, -11), ((-11678, -1859, 18602), 13995, 1, -5)], 1),
}


def case_epoch(rows, channels):
    """LOS words and deltas that give the solver exactly the observations y of the rows."""
    los = []
    deltas = []
    for ch in range(channels):
        h, weight, system, y = rows[ch] if ch < len(rows) else ((1000, 0, 0), 0, 0, 0)
        los.append([(h[0] & 0xFFFF) << 16 | h[1] & 0xFFFF, (h[2] & 0xFFFF) << 16 | weight, 0, 0])
        deltas.append([y << 8, 1, system])
    return los, deltas


def pivot_ratio(los, deltas, mask):
    """Smallest LDL pivot over the largest diagonal entry of the solver's A, in floating point."""
    a = solver_matrix(los, deltas, mask)
    largest = max(a[i][i] for i in range(4))
    for col in range(4):
        for row in range(col + 1, 4):
            factor = a[row][col] / a[col][col]
            for k in range(col, 4):
                a[row][k] -= factor * a[col][k]
    return min(a[i][i] for i in range(4)) / largest


def accuracy_set(job):
    """One share of an accuracy set: returns the tally and the worst error against the bound."""
    kind, seed, count = job
    rng = random.Random(seed)
    cfg = dict(base_cfg(), integrity_en=0)
    tally = {"epochs": 0, "accepted": 0, "pivot": 0, "test": 0, "missed": 0, "in_ratio": 0,
             "in_ratio_test": 0, "in_ratio_missed": 0, "speed": 0.0, "drift": 0.0, "rounding": 0.0,
             "exp_low": 0, "exp_high": 0}
    worst = (0.0, None)
    channels = tdcp_params.num_channels()
    for _ in range(count):
        ep = {"samples_ok": 1, "samples_diff": rng.randint(-2, 2), "number": 0}
        if kind in ACCURACY_CASES:
            rows, floor = ACCURACY_CASES[kind]
            los, deltas = case_epoch(rows, channels)
            cfg["pivot_floor"] = floor
            ep["samples_diff"] = 0
        elif kind == "example":
            geometry = ACCURACY_EXAMPLE + [((1000, 0, 0), 0, 0)] * (channels - 4)
            los, deltas = make_epoch(rng, channels, 0, 5, 0.005, geometry=geometry,
                                     velocity=random_velocity(rng, 300))
        elif kind == "small":
            los, deltas = make_epoch(rng, rng.randint(4, channels), 0, 5, 0.005, weight_mode="small",
                                     velocity=random_velocity(rng, 300))
        else:
            velocity = random_velocity(rng, 5000)
            los, deltas = make_epoch(rng, 20, 0, 60, 0.01, velocity=velocity)
            tally["speed"] = max(tally["speed"], sum(c * c for c in velocity) ** 0.5)
        out = run_epoch(cfg, True, los, ep, deltas, False)
        tally["epochs"] += 1
        in_ratio = pivot_ratio(los, deltas, out["mask"]) >= 1 / 4096
        tally["in_ratio"] += in_ratio
        if out["code"] == 3:
            pivot = any(name in ("chk0", "chk1", "chk2", "chk3") for name in out["checks"])
            tally["pivot" if pivot else "test"] += 1
            tally["in_ratio_test"] += in_ratio and not pivot
            continue
        tally["accepted"] += 1
        exact = exact_solution(los, ep, deltas, out["mask"])
        got = [sext(v, 32) / 65536 for v in out["vel"]]
        tally["drift"] = max(tally["drift"], abs(float(exact[3])))
        error = max(max(abs(got[i] - float(exact[i])) for i in range(3)) * 1024, abs(got[3] - float(exact[3])) * 4096)
        tally["missed"] += error > 1
        ratio, low, high = bound_ratio(los, ep, deltas, out)
        tally["rounding"] = max(tally["rounding"], ratio)
        tally["exp_low"] = min(tally["exp_low"], low)
        tally["exp_high"] = max(tally["exp_high"], high)
        tally["in_ratio_missed"] += in_ratio and error > 1
        if error > worst[0]:
            worst = (error, "seed %d epoch %d" % (seed, tally["epochs"] - 1))
    return tally, worst


def accuracy(count, seed, jobs):
    """Solutions against exact weighted least squares over three sets; False on any accepted miss."""
    import multiprocessing
    sets = [("normal", count), ("example", max(count // 10, 1)), ("small", count), ("case-a", 1), ("case-b", 1)]
    passed = True
    with multiprocessing.Pool(jobs) as pool:
        for number, (kind, total) in enumerate(sets):
            shares = [(kind, seed * 1000 + number * 100 + index, total // jobs + (index < total % jobs))
                      for index in range(min(jobs, total))]
            results = pool.map(accuracy_set, shares)
            tally = {name: sum(result[0][name] for result in results) for name in results[0][0]}
            tally["speed"] = max(result[0]["speed"] for result in results)
            tally["drift"] = max(result[0]["drift"] for result in results)
            tally["rounding"] = max(result[0]["rounding"] for result in results)
            tally["exp_low"] = min(result[0]["exp_low"] for result in results)
            tally["exp_high"] = max(result[0]["exp_high"] for result in results)
            worst = max((result[1] for result in results), key=lambda item: item[0])
            print("%s: %d epochs, %d with the pivot ratio within 4096; accepted %d, refused %d by the pivot floor "
                  "and %d by the accuracy test (%d within the ratio); %d accepted over the bound (%d within the "
                  "ratio), worst error %.3f of the bound (%s)" % (
                      kind, tally["epochs"], tally["in_ratio"], tally["accepted"], tally["pivot"], tally["test"],
                      tally["in_ratio_test"], tally["missed"], tally["in_ratio_missed"], worst[0], worst[1]))
            if tally["accepted"]:
                print("%s: error before the output truncation at most %.4f of the proved bound; exponents of "
                      "accepted solves from %d to %d" % (kind, tally["rounding"], tally["exp_low"], tally["exp_high"]))
            if kind == "normal":
                print("normal: largest |v| %.1f m/s, largest |d| %.2f cycles" % (tally["speed"], tally["drift"]))
            passed = passed and tally["missed"] == 0 and tally["rounding"] < 1
    return passed


# unit bench cases

def base_cfg():
    return dict(solver_en=1, aid_en=1, integrity_en=1, solution_stream_en=1, pivot_floor=0x10000,
                samples_expected=27000, chi2_threshold=0xFFFFFFFF)


def scenario(seed, channels):
    """Stimulus for the unit bench: a list of steps shared by both revisions."""
    rng = random.Random(seed)
    steps = []
    number = 0

    def epoch(cfg, los_next=None, commit=True, samples_ok=1, diff=None, deltas=None, los_now=None, fifo_used=0,
              gaps=0, labels=None):
        nonlocal number
        steps.append(dict(cfg=dict(cfg), los=los_next, commit=commit and los_next is not None, number=number,
                          samples_ok=samples_ok, diff=rng.randint(-2, 2) if diff is None else diff,
                          deltas=deltas, fifo_used=fifo_used, gaps=gaps, labels=labels))
        number += 1

    def fresh(speed=300, drift=5, noise=0.005, weights="random"):
        return make_epoch(rng, channels, speed, drift, noise, weights)

    cfg = base_cfg()
    # no front buffer yet
    los, deltas = fresh()
    epoch(cfg, los_next=None, deltas=deltas)
    # load a table; the swap happens at this epoch's strobe
    epoch(cfg, los_next=los, deltas=deltas)
    for _ in range(3):
        los, deltas = fresh()
        epoch(cfg, los_next=los, deltas=deltas, gaps=rng.randint(0, 3))
    # the aid filter settles on a repeated scene
    for _ in range(3):
        epoch(cfg, deltas=deltas)
    # a beat that names the wrong channel is not used
    labels = list(range(channels))
    labels[2] = 3
    epoch(cfg, deltas=deltas, labels=labels)
    # invalid deltas and zero weights
    los, deltas = fresh()
    for ch in rng.sample(range(channels), 5):
        deltas[ch][1] = 0
    for ch in rng.sample(range(channels), 3):
        los[ch][1] &= 0xFFFF0000
    epoch(cfg, los_next=los, deltas=deltas)
    # fewer than four used
    los, deltas = fresh()
    for ch in range(3, channels):
        deltas[ch][1] = 0
    epoch(cfg, los_next=los, deltas=deltas)
    # pivot floor
    los, deltas = fresh()
    for words in los:
        words[1] = (words[1] & 0xFFFF0000) | 1
    epoch(dict(cfg, pivot_floor=0xFFFFFFFF), los_next=los, deltas=deltas)
    # degenerate geometry, one line of sight repeated
    los, deltas = fresh()
    for ch in range(1, channels):
        los[ch][0] = los[0][0]
        los[ch][1] = (los[0][1] & 0xFFFF0000) | (los[ch][1] & 0xFFFF)
        deltas[ch][2] = deltas[0][2]
    epoch(cfg, los_next=los, deltas=deltas)
    # sample count out of tolerance, solver disabled, aiding and records off
    los, deltas = fresh()
    epoch(cfg, los_next=los, deltas=deltas, samples_ok=0)
    epoch(dict(cfg, solver_en=0), deltas=deltas)
    epoch(dict(cfg, aid_en=0), deltas=deltas)
    epoch(dict(cfg, solution_stream_en=0), deltas=deltas)
    # full record fifo
    epoch(cfg, deltas=deltas, fifo_used=250)
    # large velocity and drift, other sample counts
    los, deltas = fresh(speed=4000, drift=40)
    epoch(dict(cfg, samples_expected=26999), los_next=los, deltas=deltas, diff=-7)
    # integrity: an outlier among many, among five, and a passing test
    los, deltas = fresh(noise=0.001)
    deltas[rng.randrange(channels)][0] += 3 << 31
    epoch(dict(cfg, chi2_threshold=0x40000), los_next=los, deltas=deltas)
    los, deltas = fresh(noise=0.001)
    keep = rng.sample(range(channels), 5)
    for ch in range(channels):
        if ch not in keep:
            deltas[ch][1] = 0
    deltas[keep[2]][0] += 1 << 32
    epoch(dict(cfg, chi2_threshold=0x40000), los_next=los, deltas=deltas)
    los, deltas = fresh(noise=0.001)
    epoch(dict(cfg, chi2_threshold=0xFFFFFFF0), los_next=los, deltas=deltas)
    epoch(dict(cfg, chi2_threshold=0, integrity_en=0), deltas=deltas)
    for _ in range(4):
        los, deltas = fresh(speed=1000, drift=20, noise=0.02)
        epoch(dict(cfg, chi2_threshold=rng.choice([0, 0x100000, 0xFFFFFFFF])), los_next=los, deltas=deltas,
              gaps=rng.randint(0, 2))
    # aid scaling over the aided range of epoch lengths
    for samples in AID_SAMPLES:
        los, deltas = fresh(speed=4000, drift=40)
        epoch(dict(cfg, samples_expected=samples), los_next=los, deltas=deltas)
    # a velocity beyond the 36-bit fixed-point range on six orthogonal lines of sight, which the
    # accuracy test passes because tr(diag(A) A^-1) is 4
    geometry = [(tuple(sign * 8192 * (axis == k) for k in range(3)), 40000, 0) for axis in range(3) for sign in (1, -1)]
    geometry += [((1000, 0, 0), 0, 0)] * (channels - 6)
    los, deltas = make_epoch(rng, channels, 0, 1, 0.005, geometry=geometry, velocity=[600000, -3000, 1000])
    epoch(dict(cfg, aid_en=0, pivot_floor=1), los_next=los, deltas=deltas)
    # one small weight among four channels: the pivot test passes and the accuracy test refuses
    geometry = ACCURACY_EXAMPLE + [((1000, 0, 0), 0, 0)] * (channels - 4)
    los, deltas = make_epoch(rng, channels, 0, 5, 0.005, geometry=geometry, velocity=random_velocity(rng, 300))
    epoch(cfg, los_next=los, deltas=deltas)
    # the two epochs of the accuracy report, which the test refuses: each must give a solution
    # within the bound or code 3
    for rows, floor in ACCURACY_CASES.values():
        los, deltas = case_epoch(rows, channels)
        epoch(dict(cfg, pivot_floor=floor), los_next=los, deltas=deltas, diff=0)
    # one observation 3,000 cycles off its prediction, beyond the range of y
    los, deltas = fresh()
    ch = rng.randrange(channels)
    pred = sext(los[ch][2], 32)
    pred = pred - (3000 << 16) if pred >= 0 else pred + (3000 << 16)
    los[ch][2] = pred & 0xFFFFFFFF
    epoch(cfg, los_next=los, deltas=deltas)
    return steps


def write_vectors(path, command, steps, channels, integrity):
    front = None
    back = [[0] * 4 for _ in range(channels)]
    commit = False
    aid_filter = AidFilter()
    worst_aid = 0
    lines = ["# generated by %s" % command]
    for step in steps:
        if step["los"] is not None:
            for ch, words in enumerate(step["los"]):
                for index, word in enumerate(words):
                    back[ch][index] = word
                    lines.append("los %x %x" % (ch * 4 + index, word))
        if step["commit"]:
            lines.append("commit")
            commit = True
        if commit:
            front, back = [list(w) for w in back], front if front is not None else [[0] * 4 for _ in range(channels)]
            commit = False
        cfg = step["cfg"]
        lines.append("cfg %x %x %x %x %x %x %x" % (cfg["solver_en"], cfg["aid_en"], cfg["integrity_en"],
                                                   cfg["solution_stream_en"], cfg["samples_expected"],
                                                   cfg["pivot_floor"], cfg["chi2_threshold"]))
        lines.append("fifo %x" % step["fifo_used"])
        lines.append("epoch %x %x %x %x" % (step["number"], step["samples_ok"], step["diff"] & 0x3FFFF, step["gaps"]))
        labels = step["labels"] or list(range(channels))
        for ch, (delta, ok, system) in enumerate(step["deltas"]):
            lines.append("dlt %x %x %x %x" % (labels[ch], delta & ((1 << 48) - 1), ok, system))
        ep = {"samples_ok": step["samples_ok"], "samples_diff": step["diff"], "number": step["number"]}
        out = solve_and_aid(aid_filter, cfg, front is not None, front if front else back, ep, step["deltas"],
                            integrity, step["labels"])
        record = 1 if cfg["solution_stream_en"] and step["fifo_used"] <= 248 else 0
        lines.append("expect %x %x %x %x %x %x %x %x %x %x %x" % (
            out["code"], out["used"], out["excluded"], out["mask"], out["chi2"],
            out["vel"][0], out["vel"][1], out["vel"][2], out["vel"][3], 1 if out["replay"] else 0, record))
        filtered = out["filtered"] or [0, 0, 0, 0]
        lines.append("filter %x %x %x %x %x" % ((out["filter"],) + tuple(value & 0xFFFFFFFF for value in filtered)))
        for ch, rate in out["aids"]:
            lines.append("aid %x %x" % (ch, rate))
        lines.append("end")
        worst_aid = max(worst_aid, out["aid_error"])
    Path(path).write_text("\n".join(lines) + "\n")
    print("%s: worst aided rate error %.3f units" % (Path(path).name, float(worst_aid)))


# microprogram rom

def rom_fields():
    _, registers, _ = program()
    reg_w = max(registers + len(CONSTANTS) - 1, 1).bit_length()
    return reg_w


def write_rom(path, command):
    words, _, _ = program()
    reg_w = rom_fields()
    lines = []
    lines.append("// generated by %s" % command)
    lines.append("module solver_program")
    lines.append("  import solver_pkg::*;")
    lines.append("(")
    lines.append("  input  logic [PC_W-1:0] pc,")
    lines.append("  output prog_word_t      word")
    lines.append(");")
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    word = '0;")
    lines.append("    case (pc)")
    misc_kind = {"cvt": 1, "seed": 2, "fix": 3}
    for index, word in enumerate(words):
        if not word:
            continue
        parts = []
        if "mul" in word:
            dst, s1, s2 = word["mul"]
            parts.append("word.mul = '{1'b1, %d'd%d, %d'd%d, %d'd%d};" % (reg_w, dst, reg_w, s1, reg_w, s2))
        if "add" in word:
            dst, s1, s2, subtract, check = word["add"]
            parts.append("word.add = '{1'b1, 1'b%d, 1'b%d, %d'd%d, %d'd%d, %d'd%d};" % (
                subtract, 1 if check else 0, reg_w, dst, reg_w, s1, reg_w, s2))
        if "misc" in word:
            kind, dst, src, imm = word["misc"]
            # the seed and the fixed-point result read their operand on the adder's first port
            if kind != "cvt":
                if "add" in word and word["add"][1] != src:
                    raise ValueError("step %d reads two values on the adder's first port" % index)
                if "add" not in word:
                    parts.append("word.add.src_a = %d'd%d;" % (reg_w, src))
                src = 0
            parts.append("word.misc = '{2'd%d, %d'd%d, %d'd%d, 7'sd%d};" % (
                misc_kind[kind], reg_w, dst, reg_w, src, imm) if imm >= 0 else
                "word.misc = '{2'd%d, %d'd%d, %d'd%d, -7'sd%d};" % (misc_kind[kind], reg_w, dst, reg_w, src, -imm))
        lines.append("      %d: begin" % index)
        for part in parts:
            lines.append("        " + part)
        lines.append("      end")
    lines.append("      default: ;")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_rom_pkg(path, command):
    words, registers, const_index = program()
    reg_w = rom_fields()
    consts = []
    for name in CONSTANTS:
        mant, exp = CONSTANTS[name]
        consts.append((name, const_index[name], mant, exp))
    lines = ["// generated by %s" % command, "package solver_pkg;", ""]
    lines.append("  localparam int MANT = %d;" % MANT)
    lines.append("  localparam int EXP_W = %d;" % EXP_W)
    lines.append("  localparam int REG_W = %d;" % reg_w)
    lines.append("  localparam int NUM_REGS = %d;" % registers)
    lines.append("  localparam int NUM_CONSTS = %d;" % len(CONSTANTS))
    lines.append("  localparam int PROGRAM_LENGTH = %d;" % len(words))
    lines.append("  localparam int PC_W = %d;" % len(words).bit_length())
    lines.append("  localparam int FIX_W = %d;" % FIX_W)
    lines.append("  localparam int CVT_W = %d;" % CVT_W)
    lines.append("  localparam int NUM_CVT = %d;" % len(CVT_SOURCES))
    lines.append("  localparam int NUM_FIX = %d;" % len(FIX_TARGETS))
    lines.append("  localparam logic signed [EXP_W-1:0] EXP_ZERO = %d'sh%X;" % (EXP_W, EXP_ZERO & ((1 << EXP_W) - 1)))
    lines.append("")
    lines.append("  // read-only registers after the working set")
    for name, index, mant, exp in consts:
        lines.append("  localparam logic [MANT+EXP_W-1:0] CONST_%s = {%d'h%X, %d'h%X};" % (
            name.upper(), MANT, mant & ((1 << MANT) - 1), EXP_W, exp & ((1 << EXP_W) - 1)))
    lines.append("  localparam logic [NUM_CONSTS-1:0][MANT+EXP_W-1:0] CONSTS = {%s};" % ", ".join(
        "CONST_%s" % name.upper() for name, _, _, _ in reversed(consts)))
    lines.append("")
    lines.append("  typedef struct packed {")
    lines.append("    logic valid;")
    lines.append("    logic [REG_W-1:0] dst;")
    lines.append("    logic [REG_W-1:0] src_a;")
    lines.append("    logic [REG_W-1:0] src_b;")
    lines.append("  } mul_field_t;")
    lines.append("")
    lines.append("  typedef struct packed {")
    lines.append("    logic valid;")
    lines.append("    logic subtract;")
    lines.append("    logic check;")
    lines.append("    logic [REG_W-1:0] dst;")
    lines.append("    logic [REG_W-1:0] src_a;")
    lines.append("    logic [REG_W-1:0] src_b;")
    lines.append("  } add_field_t;")
    lines.append("")
    lines.append("  // kind 1 convert, 2 reciprocal seed, 3 fixed-point result")
    lines.append("  // src names a convert's source only, because the seed and the fixed-point result read add.src_a")
    lines.append("  typedef struct packed {")
    lines.append("    logic [1:0] kind;")
    lines.append("    logic [REG_W-1:0] dst;")
    lines.append("    logic [REG_W-1:0] src;")
    lines.append("    logic signed [6:0] shift;")
    lines.append("  } misc_field_t;")
    lines.append("")
    lines.append("  typedef struct packed {")
    lines.append("    mul_field_t mul;")
    lines.append("    add_field_t add;")
    lines.append("    misc_field_t misc;")
    lines.append("  } prog_word_t;")
    lines.append("")
    lines.append("  // reciprocal seed, 2^19 / (513 + 2 i) rounded")
    lines.append("  function automatic logic [9:0] seed_value(input logic [7:0] index);")
    lines.append("    case (index)")
    for index, value in enumerate(SEED):
        lines.append("      8'd%d: seed_value = 10'd%d;" % (index, value))
    lines.append("      default: seed_value = 10'd0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--rom", action="store_true")
    parser.add_argument("--accuracy", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors", action="store_true")
    parser.add_argument("--aid-sweep", type=int, default=0)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    if args.rom:
        command = "python3 model/solver.py --rom"
        write_rom_pkg(root / "rtl" / "solver_pkg.sv", command)
        write_rom(root / "rtl" / "solver_program.sv", command)
    words, registers, _ = program()
    print("program %d cycles, %d registers" % (len(words), registers))
    if args.vectors:
        command = "python3 model/solver.py --vectors --seed %d" % args.seed
        steps = scenario(args.seed, tdcp_params.num_channels())
        for revision, integrity in (("base", False), ("final", True)):
            write_vectors(root / "tests" / "cases" / ("solver_%s.txt" % revision), command, steps, tdcp_params.num_channels(), integrity)
    if args.aid_sweep:
        aid_sweep(args.aid_sweep, args.seed)
    if args.accuracy and not accuracy(args.accuracy, args.seed, args.jobs):
        sys.exit("solver: an accepted solution misses the accuracy bound")
