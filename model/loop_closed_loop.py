"""Closed-loop run of the loop engine model against a synthetic GPS L1 C/A signal.

The correlator sums are formed from the phase and code errors over each 1 ms epoch, so the
run checks the loop dynamics of the default gains, not the correlators.
"""

import argparse
import math
import pathlib
import re

import numpy as np

import loop_engine

SAMPLE_RATE = 27.0e6
EPOCH = 1.0e-3
SAMPLES = 27000
CARRIER_HZ = 1575.42e6
CHIP_RATE = 1.023e6
WAVELENGTH = 299792458.0 / CARRIER_HZ
RATE_UNIT = 2.0 ** 32 / SAMPLE_RATE
SUBSTEPS = 64
AMPLITUDE = 6000.0
CODE_OFFSET = 0.25
ROOT = pathlib.Path(__file__).resolve().parents[1]


def triangle(offset):
    return np.maximum(0.0, 1.0 - np.abs(offset))


def bandwidth(kp, ki):
    """Noise bandwidth of the continuous second-order loop with gains kp (1/s) and ki (1/s^2)."""
    return (kp + ki / kp) / 4.0, kp / (2.0 * math.sqrt(ki))


def bandwidths(cfg):
    pll_kp = 2.0 ** (16 + 8 - cfg["pll_kp_shift"]) / RATE_UNIT
    pll_ki = 2.0 ** (16 + 8 - cfg["pll_ki_shift"]) / RATE_UNIT / EPOCH
    fll_share = 2.0 ** (16 + 8 - cfg["fll_kf_shift"]) / RATE_UNIT * EPOCH
    dll_kp = 2.0 ** (16 + 8 - cfg["dll_kp_shift"]) * SAMPLE_RATE / 2.0 ** 32
    dll_ki = 2.0 ** (16 + 8 - cfg["dll_ki_shift"]) * SAMPLE_RATE / 2.0 ** 32 / EPOCH
    return bandwidth(pll_kp, pll_ki), fll_share, bandwidth(dll_kp, dll_ki), dll_kp / 4.0


def run(cfg, freq_offset, accel, epochs, amplitude, noise, code_offset, seed):
    rng = np.random.default_rng(seed)
    nominal_code = round(CHIP_RATE / SAMPLE_RATE * 2 ** 32)

    signal_phase = 0.0
    replica_phase = 0.0
    code_error = code_offset
    loop_int = 0
    loop_prop = 0
    code_rate = nominal_code
    state_a = 0
    state_b = 0
    history = []

    for epoch in range(epochs):
        t0 = epoch * EPOCH
        offsets = (np.arange(SUBSTEPS) + 0.5) / SUBSTEPS * EPOCH

        # signal and replica over the epoch
        doppler = freq_offset + accel / WAVELENGTH * (t0 + offsets)
        signal = signal_phase + freq_offset * offsets + 0.5 * accel / WAVELENGTH * (
            (t0 + offsets) ** 2 - t0 ** 2)
        replica_hz = loop_engine.wrap(loop_prop + loop_int, 32) / RATE_UNIT
        replica = replica_phase + replica_hz * offsets
        carrier = np.exp(2j * np.pi * (signal - replica))

        code_hz = CHIP_RATE * (1.0 + doppler / CARRIER_HZ)
        replica_code_hz = code_rate * SAMPLE_RATE / 2 ** 32
        tau = code_error + np.cumsum(code_hz - replica_code_hz) * (EPOCH / SUBSTEPS)

        sums = {}
        for name, shift in (("e", -0.5), ("p", 0.0), ("l", 0.5)):
            value = amplitude * np.mean(carrier * triangle(tau + shift))
            if noise:
                value += rng.normal(0.0, noise) + 1j * rng.normal(0.0, noise)
            limit = 2 ** 19 - 1
            sums["i" + name] = int(np.clip(round(value.real), -limit, limit))
            sums["q" + name] = int(np.clip(round(value.imag), -limit, limit))

        dump = dict(sums, loop_int=loop_int, code_rate=code_rate, aided=0, fresh=int(epoch == 0))
        result = loop_engine.step(dump, state_a, state_b, cfg)
        state_a, state_b = result["state_a"], result["state_b"]
        loop_int = result["loop_int"]
        loop_prop = result["loop_prop"]
        code_rate = result["code_rate"]

        # advance to the next epoch
        signal_phase = signal_phase + freq_offset * EPOCH + 0.5 * accel / WAVELENGTH * (
            (t0 + EPOCH) ** 2 - t0 ** 2)
        replica_phase = replica_phase + replica_hz * EPOCH
        code_error = tau[-1]
        error = signal_phase - replica_phase
        history.append((error, doppler[-1] - (loop_int + loop_prop) / RATE_UNIT, code_error,
                        result["locked"]))
    return np.array(history)


def summary(name, history, settle):
    phase = history[:, 0]
    costas = phase - np.round(phase * 2.0) / 2.0
    tail = costas[settle:]
    locked = np.nonzero(history[:, 3])[0]
    freq = history[settle:, 1]
    code = history[settle:, 2]
    figures = {
        "first_lock": int(locked[0]) if locked.size else -1,
        "phase_rms": np.sqrt(np.mean(tail ** 2)) * 360,
        "phase_max": np.max(np.abs(tail)) * 360,
        "slips": int(np.count_nonzero(np.abs(np.diff(np.round(phase[settle:] * 2.0))))),
        "code_max": np.max(np.abs(code)),
        "locked_at_end": int(history[-1, 3]),
    }
    print(f"{name:34s} lock {figures['first_lock']:4d} ms, phase rms {figures['phase_rms']:5.2f} deg, "
          f"max {figures['phase_max']:5.2f} deg, slips {figures['slips']}, "
          f"freq rms {np.sqrt(np.mean(freq ** 2)):5.2f} Hz, code mean {np.mean(code):+.4f} "
          f"max {figures['code_max']:.4f} chip, locked at end {figures['locked_at_end']}")
    return figures


def rtl_reset_gains(path):
    match = re.search(r"LOOP_GAINS_RESET\s*=\s*\d+'h([0-9A-Fa-f_]+)", path.read_text())
    if not match:
        raise SystemExit(f"no LOOP_GAINS_RESET in {path}")
    return int(match.group(1).replace("_", ""), 16)


def chapter_table(path):
    """Rows of the Default gains table of the loop engine chapter, by case."""
    text = path.read_text()
    start = text.find("\nDefault gains\n")
    if start < 0:
        raise SystemExit(f"no section Default gains in {path}")
    body = text[start:].split(".. list-table::", 1)[1].split("\n\n")[1]
    rows = []
    for line in body.splitlines():
        if line.startswith("   * - "):
            rows.append([])
        rows[-1].append(line[7:].strip())
    table = {}
    for case, first_lock, phase, slips, code_max in rows[1:]:
        phase_rms, phase_max = (float(value) for value in phase.split(","))
        table[case] = {"first_lock": int(first_lock), "phase_rms": phase_rms, "phase_max": phase_max,
                       "slips": int(slips), "code_max": float(code_max)}
    return table


def check_reset(cfg, cases, table, epochs, seed, settle):
    """Run the table's 45 dB-Hz cases at cfg and hold each to its row, as printed."""
    good = True
    noisy = [case for case in cases if case[3]]
    for name, offset, accel, sigma in noisy:
        if name not in table:
            print(f"{name}: no row in the table")
            good = False
            continue
        row = table[name]
        figures = summary(name, run(cfg, offset, accel, epochs, AMPLITUDE, sigma, CODE_OFFSET, seed), settle)
        over = [key for key, digits in (("phase_rms", 1), ("phase_max", 1), ("code_max", 3))
                if round(figures[key], digits) > row[key]]
        over += [key for key in ("first_lock", "slips") if figures[key] > row[key]]
        for key in over:
            print(f"  {key} {figures[key]:.4g} against {row[key]} in the table")
        if figures["first_lock"] < 0 or not figures["locked_at_end"]:
            print("  not locked")
            over.append("locked")
        good &= not over
    return good


def main():
    parser = argparse.ArgumentParser(description="closed-loop check of the default loop gains")
    parser.add_argument("--epochs", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--check", action="store_true",
                        help="run the table's 45 dB-Hz cases at the RTL's reset value of LOOP_GAINS")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl" / "host_regs.sv")
    parser.add_argument("--chapter", type=pathlib.Path, default=ROOT / "doc" / "units" / "loop_engine.rst")
    args = parser.parse_args()

    settle = 500
    noise = 750.0
    cases = [
        ("10 Hz offset, no noise", 10.0, 0.0, 0.0),
        ("40 Hz offset, no noise", 40.0, 0.0, 0.0),
        ("10 Hz offset, 2 m/s^2, no noise", 10.0, 2.0, 0.0),
        ("10 Hz offset, 45 dB-Hz", 10.0, 0.0, noise),
        ("10 Hz offset, 2 m/s^2, 45 dB-Hz", 10.0, 2.0, noise),
        ("-25 Hz offset, -2 m/s^2, 45 dB-Hz", -25.0, -2.0, noise),
    ]

    if args.check:
        gains = rtl_reset_gains(args.rtl)
        print(f"LOOP_GAINS reset value 0x{gains:08X}")
        cfg = loop_engine.unpack_gains(gains)
        cfg["lock_min_amp"] = 0
        if not check_reset(cfg, cases, chapter_table(args.chapter), args.epochs, args.seed, settle):
            raise SystemExit("reset gains outside the Default gains table")
        return

    cfg = loop_engine.default_cfg()
    (pll_bw, pll_zeta), fll_share, (dll_bw, dll_zeta), dll_first = bandwidths(cfg)
    print(f"pll noise bandwidth {pll_bw:.1f} Hz, damping {pll_zeta:.2f}")
    print(f"fll share of the frequency error removed per epoch {fll_share:.3f}")
    print(f"dll noise bandwidth {dll_bw:.1f} Hz, damping {dll_zeta:.2f} "
          f"(proportional path alone {dll_first:.1f} Hz)")

    good = True
    for name, offset, accel, sigma in cases:
        figures = summary(name, run(cfg, offset, accel, args.epochs, AMPLITUDE, sigma, CODE_OFFSET, args.seed),
                          settle)
        good &= figures["phase_max"] < 45.0 and figures["slips"] == 0 and figures["locked_at_end"] == 1
    if not good:
        raise SystemExit("closed loop did not settle")


if __name__ == "__main__":
    main()
