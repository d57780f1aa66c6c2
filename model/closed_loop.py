#!/usr/bin/env python3
import argparse
import math
import sys

import numpy as np

SAMPLE_RATE = 27_000_000
SAMPLES_EXPECTED = 27_000
SAMPLES_TOLERANCE = 2
EPOCH_S = SAMPLES_EXPECTED / SAMPLE_RATE
SPEED_OF_LIGHT = 299_792_458.0
L1_HZ = 1575.42e6
B1I_HZ = 1561.098e6
DRIFT_COEFF_BDS = B1I_HZ / L1_HZ
RATE_ONE = 2**32
LOS_ONE = 2**22
ADVANCE_ONE = 2**16
SOLUTION_ONE = 2**16

NUM_CHANNELS = 20
NUM_BEIDOU = 8

PLL_KP_SHIFT = 11
PLL_KI_SHIFT = 17
FLL_KF_SHIFT = 10
LOCK_THRESHOLD = 4
LOCK_GOOD_ANGLE = math.atan(0.5) / (2.0 * math.pi)

# the aid stands in for the frequency integrator, so each solution moves it by 1/32 of the difference
AID_SHIFT = 5

STEP_MPS = np.array([1.0, 0.0, 0.0])
RAMP_MPS2 = np.array([0.0, 2.0, 0.0])
AID_ENABLE_S = 0.2
DISTURB_S = 0.5
CHECK_FROM_S = 0.1
SETTLE_WINDOW_S = 0.2

LOCK_LIMIT = 0.25
VELOCITY_SETTLED = 0.05

LOOPS = {
    "aided": "aid through the solver's filter",
    "unaided": "loop filter alone",
    "unfiltered": "aid written straight from each solution",
    "prefix": "aid on top of a running integrator",
}


def gain(error, shift):
    return (error * 256) >> shift


def costas_fold(angle):
    return angle - 0.5 * np.round(angle / 0.5)


def common_mode_pole(shift):
    # deltas are nco phase, so a solution returns the last epoch's nco rate, proportional term
    # included, and the discriminator averages the error over the epoch before
    proportional = 256 / 2**PLL_KP_SHIFT / 2**16 * SAMPLES_EXPECTED
    fraction = 2.0**-shift
    transition = np.array([[1.0 - proportional / 2, -proportional / 2, 1.0],
                           [1.0, 0.0, 0.0],
                           [-fraction * proportional / 2, -fraction * proportional / 2, 1.0]])
    return float(np.abs(np.linalg.eigvals(transition)).max())


def build_sky(seed):
    rng = np.random.default_rng(seed)

    system = np.zeros(NUM_CHANNELS, dtype=np.int64)
    system[NUM_CHANNELS - NUM_BEIDOU:] = 1
    wavelength = SPEED_OF_LIGHT / np.where(system == 1, B1I_HZ, L1_HZ)
    drift_coeff = np.where(system == 1, DRIFT_COEFF_BDS, 1.0)

    # line of sight in east, north, up
    azimuth = rng.uniform(0.0, 2.0 * math.pi, NUM_CHANNELS)
    elevation = np.radians(rng.uniform(10.0, 85.0, NUM_CHANNELS))
    los = np.stack([np.cos(elevation) * np.sin(azimuth),
                    np.cos(elevation) * np.cos(azimuth),
                    np.sin(elevation)], axis=1)
    los_words = np.round(los * EPOCH_S / wavelength[:, None] * LOS_ONE).astype(np.int64)
    assert np.abs(los_words).max() < 2**15

    # costas discriminator noise at 1 ms, squaring loss included
    cn0_dbhz = 40.0 + 8.0 * np.sin(elevation)
    snr = 2.0 * EPOCH_S * 10.0 ** (cn0_dbhz / 10.0)
    noise_cycles = np.sqrt((1.0 + 1.0 / snr) / snr) / (2.0 * math.pi)
    inverse_variance = noise_cycles**-2
    weight = np.round(65535.0 * inverse_variance / inverse_variance.max()).astype(np.int64)

    return {
        "system": system,
        "wavelength": wavelength,
        "drift_coeff": drift_coeff,
        "los": los,
        "los_words": los_words,
        "noise_cycles": noise_cycles,
        "weight": weight,
        "sat_hz": rng.uniform(-4000.0, 4000.0, NUM_CHANNELS),
        "sat_hz_per_s": rng.uniform(-0.8, 0.8, NUM_CHANNELS),
        "drift_hz": 0.3e-6 * L1_HZ,
        "dump_offset": rng.integers(SAMPLES_EXPECTED // 20, SAMPLES_EXPECTED * 19 // 20, NUM_CHANNELS),
        "start_phase": rng.uniform(-0.1, 0.1, NUM_CHANNELS),
        "start_hz_error": rng.uniform(-5.0, 5.0, NUM_CHANNELS),
    }


class Truth:
    def __init__(self, sky, case):
        self.sky = sky
        self.case = case

    def position(self, t):
        after = np.maximum(np.asarray(t, dtype=float) - DISTURB_S, 0.0)
        if self.case == "step":
            return np.multiply.outer(after, STEP_MPS)
        return np.multiply.outer(0.5 * after**2, RAMP_MPS2)

    def phase(self, t):
        sky = self.sky
        satellite = sky["sat_hz"] * t + 0.5 * sky["sat_hz_per_s"] * t**2
        motion = np.einsum("ij,ij->i", self.position(t), sky["los"]) / sky["wavelength"]
        drift = sky["drift_coeff"] * sky["drift_hz"] * t
        return satellite + motion + drift + sky["start_phase"]

    def mean_phase(self, start, stop):
        # simpson's rule is exact because the true phase is quadratic within a segment
        middle = 0.5 * (start + stop)
        return (self.phase(start) + 4.0 * self.phase(middle) + self.phase(stop)) / 6.0

    def satellite_rate(self, t):
        hz = self.sky["sat_hz"] + self.sky["sat_hz_per_s"] * t
        return np.round(hz * RATE_ONE / SAMPLE_RATE).astype(np.int64)

    def predicted_advance(self, start):
        sky = self.sky
        stop = start + EPOCH_S
        cycles = sky["sat_hz"] * EPOCH_S + 0.5 * sky["sat_hz_per_s"] * (stop**2 - start**2)
        return np.round(cycles * ADVANCE_ONE).astype(np.int64)


def solve(sky, delta, used, predicted, nominal_rate, sample_error):
    observed = (delta - predicted * (RATE_ONE // ADVANCE_ONE) - sample_error * nominal_rate) / RATE_ONE
    design = np.column_stack([sky["los_words"] / LOS_ONE, sky["drift_coeff"]])
    weight = np.where(used, sky["weight"], 0).astype(float)
    normal = design.T @ (weight[:, None] * design)
    right = design.T @ (weight * observed)
    return np.round(np.linalg.solve(normal, right) * SOLUTION_ONE).astype(np.int64)


def aid_rates(sky, solution, nominal_rate):
    velocity = solution[:3] / SOLUTION_ONE * RATE_ONE / SAMPLES_EXPECTED
    drift = solution[3] / SOLUTION_ONE * RATE_ONE / SAMPLES_EXPECTED * sky["drift_coeff"]
    exact = nominal_rate + sky["los_words"] @ velocity / LOS_ONE + drift
    return np.round(exact).astype(np.int64)


def run(case, loop, seed, duration_s):
    sky = build_sky(seed)
    truth = Truth(sky, case)
    rng = np.random.default_rng(seed + 1000)
    num_epochs = int(round(duration_s / EPOCH_S))

    # an epoch mark lands within one sample of the nominal grid
    jitter = rng.integers(0, 2, num_epochs + 1)
    jitter[0] = 0
    snapshot_sample = np.arange(num_epochs + 1) * SAMPLES_EXPECTED + jitter

    # channel registers
    start_hz = sky["sat_hz"] + sky["drift_coeff"] * sky["drift_hz"] + sky["start_hz_error"]
    loop_int = np.round(start_hz * RATE_ONE / SAMPLE_RATE).astype(np.int64)
    loop_prop = np.zeros(NUM_CHANNELS, dtype=np.int64)
    aid_rate = np.zeros(NUM_CHANNELS, dtype=np.int64)
    aided = np.zeros(NUM_CHANNELS, dtype=bool)
    without_aid = np.zeros(NUM_CHANNELS, dtype=np.int64)
    nco_phase = np.zeros(NUM_CHANNELS, dtype=np.int64)
    nominal_rate = truth.satellite_rate(0.5 * EPOCH_S)

    # loop engine state
    lock_count = np.zeros(NUM_CHANNELS, dtype=np.int64)
    locked = np.zeros(NUM_CHANNELS, dtype=bool)
    lock_run = np.zeros(NUM_CHANNELS, dtype=bool)
    previous_prompt = np.zeros(NUM_CHANNELS)
    previous_prompt_valid = False
    carry_sum = np.zeros(NUM_CHANNELS)
    carry_samples = 0.0

    # ring and solver state
    previous_snapshot = np.zeros(NUM_CHANNELS, dtype=np.int64)
    previous_written = False
    aid_filter = None

    peak_error = np.zeros(num_epochs)
    snapshot_error = np.zeros((num_epochs, NUM_CHANNELS))
    velocity_error = np.full((num_epochs, 3), np.nan)
    lock_drops = np.zeros(num_epochs, dtype=np.int64)
    aided_count = np.zeros(num_epochs, dtype=np.int64)
    first_aid_step_hz = math.nan
    first_aid_epoch = None

    def nco_rate():
        # before the fix the solved motion and drift were added to a running integrator
        if loop == "prefix":
            return loop_prop + loop_int + np.where(aided, aid_rate - nominal_rate, 0)
        return loop_prop + np.where(aided, aid_rate, loop_int)

    def advance(start, stop):
        nonlocal nco_phase
        rate = nco_rate()
        length = stop - start
        mean_nco = (nco_phase + rate * length / 2.0) / RATE_ONE
        nco_phase = nco_phase + rate * length.astype(np.int64)
        mean_error = truth.mean_phase(start / SAMPLE_RATE, stop / SAMPLE_RATE) - mean_nco
        end_error = truth.phase(stop / SAMPLE_RATE) - nco_phase / RATE_ONE
        return mean_error, end_error

    for epoch in range(num_epochs):
        start = np.full(NUM_CHANNELS, float(snapshot_sample[epoch]))
        stop = np.full(NUM_CHANNELS, float(snapshot_sample[epoch + 1]))
        dump_at = start + sky["dump_offset"]

        # up to the channel's own code epoch
        mean_error, dump_error = advance(start, dump_at)
        length = dump_at - start
        prompt = (carry_sum + mean_error * length) / (carry_samples + length)

        # discriminators
        measured = prompt + rng.normal(0.0, sky["noise_cycles"])
        pll_angle = costas_fold(measured)
        ep = np.round(pll_angle * 65536.0).astype(np.int64)
        if previous_prompt_valid:
            ef = np.round(costas_fold(measured - previous_prompt) * 65536.0).astype(np.int64)
        else:
            ef = np.zeros(NUM_CHANNELS, dtype=np.int64)
        previous_prompt = measured
        previous_prompt_valid = True

        # lock detector
        good = np.abs(pll_angle) <= LOCK_GOOD_ANGLE
        lock_count = np.where(good, np.minimum(lock_count + 1, 15), np.maximum(lock_count - 2, 0))
        was_locked = locked
        locked = np.where(lock_count >= LOCK_THRESHOLD, True, np.where(lock_count == 0, False, locked))
        dropped = was_locked & ~locked
        lock_drops[epoch] = int(dropped.sum())
        lock_run = lock_run & ~dropped

        # loop filter
        loop_prop = gain(ep, PLL_KP_SHIFT)
        write_int = ~aided if loop != "prefix" else np.ones(NUM_CHANNELS, dtype=bool)
        loop_int = np.where(write_int, loop_int + gain(ep, PLL_KI_SHIFT) + gain(ef, FLL_KF_SHIFT), loop_int)

        # a channel that loses lock leaves the aid and keeps its rate
        if loop != "prefix":
            loop_int = np.where(aided & dropped, aid_rate, loop_int)
        aided = aided & ~dropped

        # rest of the epoch
        mean_error, epoch_error = advance(dump_at, stop)
        carry_sum = mean_error * (stop - dump_at)
        carry_samples = stop - dump_at
        snapshot_error[epoch] = epoch_error
        peak_error[epoch] = max(np.abs(dump_error).max(), np.abs(epoch_error).max())

        # snapshot and phase delta
        track_ok = locked & lock_run
        lock_run = locked.copy()
        samples = int(snapshot_sample[epoch + 1] - snapshot_sample[epoch])
        sample_error = samples - SAMPLES_EXPECTED
        delta = nco_phase - previous_snapshot
        delta_valid = ((abs(sample_error) <= SAMPLES_TOLERANCE) & track_ok & previous_written
                       & (np.abs(delta) < 2**47))
        previous_snapshot = nco_phase.copy()
        previous_written = True

        # front los table, the advance over the epoch just ended and the rate for the next
        nominal_start = epoch * EPOCH_S
        predicted = truth.predicted_advance(nominal_start)
        nominal_rate = truth.satellite_rate(nominal_start + 1.5 * EPOCH_S)

        # solve and aid
        used = delta_valid & (sky["weight"] > 0)
        without_aid += 1
        if used.sum() >= 4:
            solution = solve(sky, delta, used, predicted, nominal_rate, sample_error)
            true_velocity = (truth.position(stop[0] / SAMPLE_RATE)
                             - truth.position(start[0] / SAMPLE_RATE)) / (samples / SAMPLE_RATE)
            velocity_error[epoch] = solution[:3] / SOLUTION_ONE - true_velocity

            # the filter keeps AID_SHIFT extra fraction bits to avoid a dead band of 2^AID_SHIFT units
            if loop == "aided":
                if aid_filter is None:
                    aid_filter = solution << AID_SHIFT
                else:
                    aid_filter = aid_filter + solution - (aid_filter >> AID_SHIFT)
                aid_state = aid_filter >> AID_SHIFT
            else:
                aid_state = solution

            if loop != "unaided" and nominal_start >= AID_ENABLE_S:
                rates = aid_rates(sky, aid_state, nominal_rate)
                take = locked
                if first_aid_epoch is None and take.any():
                    first_aid_epoch = epoch
                    step = rates - nominal_rate if loop == "prefix" else rates - loop_int
                    first_aid_step_hz = float(np.abs(step[take]).max()) * SAMPLE_RATE / RATE_ONE
                aid_rate = np.where(take, rates, aid_rate)
                aided = aided | take
                without_aid = np.where(take, 0, without_aid)
        else:
            aid_filter = None

        # two snapshots without an aid write end the aiding
        stale = aided & (without_aid >= 2)
        if loop != "prefix":
            loop_int = np.where(stale, aid_rate, loop_int)
        aided = aided & ~stale
        aided_count[epoch] = int(aided.sum())

    return {
        "peak_error": peak_error,
        "snapshot_error": snapshot_error,
        "velocity_error": velocity_error,
        "lock_drops": lock_drops,
        "aided_count": aided_count,
        "first_aid_epoch": first_aid_epoch,
        "first_aid_step_hz": first_aid_step_hz,
    }


def summarize(result):
    num_epochs = len(result["peak_error"])
    disturb = int(round(DISTURB_S / EPOCH_S))
    check = int(round(CHECK_FROM_S / EPOCH_S))
    window = num_epochs - int(round(SETTLE_WINDOW_S / EPOCH_S))

    peak = result["peak_error"]
    beyond = np.nonzero(peak[check:] > LOCK_LIMIT)[0]
    lost_at_s = (check + beyond[0] + 1) * EPOCH_S if beyond.size else None
    drops = int(result["lock_drops"][check:].sum())

    velocity = result["velocity_error"][window:]
    formed = np.isfinite(velocity[:, 0])
    if formed.all():
        velocity_bias = float(np.linalg.norm(velocity.mean(axis=0)))
        velocity_noise = float(np.sqrt(np.mean(np.sum(velocity**2, axis=1))))
    else:
        velocity_bias = math.inf
        velocity_noise = math.inf

    return {
        "peak": float(peak[disturb:].max()),
        "settled": float(np.sqrt(np.mean(result["snapshot_error"][window:] ** 2))),
        "velocity_bias": velocity_bias,
        "velocity_noise": velocity_noise,
        "lost_at_s": lost_at_s,
        "drops": drops,
        "aided": int(result["aided_count"][-1]),
        "first_aid_ms": None if result["first_aid_epoch"] is None else result["first_aid_epoch"] + 1,
        "first_aid_step_hz": result["first_aid_step_hz"],
        "held": lost_at_s is None and drops == 0,
        "settles": velocity_bias <= VELOCITY_SETTLED,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--duration", type=float, default=2.0)
    args = parser.parse_args()

    print(f"{NUM_CHANNELS} channels ({NUM_BEIDOU} BeiDou), seed {args.seed}, "
          f"{args.duration:.1f} s, disturbance at {DISTURB_S:.1f} s, aid shift {AID_SHIFT}")
    print(f"common-mode pole {common_mode_pole(AID_SHIFT):.4f} with the aid filter, "
          f"{common_mode_pole(0):.4f} without")
    print(f"{'case':6} {'loop':10} {'peak cyc':>9} {'settled cyc':>12} {'vel err m/s':>13} "
          f"{'vel rms m/s':>12} {'aided':>6} {'lock':>6}")

    failures = []
    for loop in LOOPS:
        for case in ("step", "ramp"):
            summary = summarize(run(case, loop, args.seed, args.duration))
            bias = f"{summary['velocity_bias']:.4f}" if math.isfinite(summary["velocity_bias"]) else "-"
            noise = f"{summary['velocity_noise']:.4f}" if math.isfinite(summary["velocity_noise"]) else "-"
            print(f"{case:6} {loop:10} {summary['peak']:9.4f} {summary['settled']:12.4f} {bias:>13} "
                  f"{noise:>12} {summary['aided']:6d} {'held' if summary['held'] else 'lost':>6}")

            if loop in ("aided", "unaided"):
                if not summary["held"]:
                    failures.append(f"{case} {loop}: lock lost")
                if not summary["settles"]:
                    failures.append(f"{case} {loop}: velocity error above {VELOCITY_SETTLED} m/s at the end")
                if loop == "aided" and summary["aided"] != NUM_CHANNELS:
                    failures.append(f"{case} {loop}: {summary['aided']} channels aided at the end")
            if case == "step" and loop != "unaided":
                lost = ("held lock" if summary["held"]
                        else f"lost lock at {summary['lost_at_s']:.3f} s")
                print(f"  {LOOPS[loop]}: first aid write at {summary['first_aid_ms']} ms moved the NCO "
                      f"by up to {summary['first_aid_step_hz']:.2f} Hz, {lost}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
