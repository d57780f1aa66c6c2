"""Vectors for the loop engine bench, from the reference model.

Each line holds one round's configuration, one channel's dump and the expected results,
packed as the bench's field table gives. Lines run round by round, channel 0 first. Above the
configuration, each line has a bit that makes its channel pending in the round, and a bit that
raises the round's channels in one cycle (read from channel 0's line). The random rounds make
every channel pending, and the directed rounds that follow them make all channels, one channel of
each group, or the four channels of one group pending together, with prompt records enabled.
The last directed rounds raise exactly two channels each, ordered so that the round-robin takes
every ordered pair of channels back to back once. A round with only the last channel pending
comes first to set the round-robin pointer.
"""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import loop_engine  # noqa: E402
import tdcp_params  # noqa: E402

NUM_CHANNELS = tdcp_params.num_channels()
GROUP_SIZE = tdcp_params.group_size()
ACC_MAX = (1 << 19) - 1
ACC_MIN = -(1 << 19)

# rounds whose records are not read, so the fifo fills
STALL_FIRST = 24
STALL_LAST = 39


def pack(fields):
    value = 0
    for width, field in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def clip(value):
    return max(ACC_MIN, min(ACC_MAX, int(value)))


def random_pair(rng, amplitude, phase):
    return (clip(round(amplitude * math.cos(phase))), clip(round(amplitude * math.sin(phase))))


def special_pair(rng):
    choice = rng.randrange(10)
    if choice == 0:
        return 0, 0
    if choice == 1:
        return ACC_MIN, ACC_MIN
    if choice == 2:
        return 0, rng.choice([ACC_MIN, -1, 1, ACC_MAX])
    if choice == 3:
        return rng.choice([ACC_MIN, ACC_MAX, -1, 1]), 0
    if choice == 4:
        return rng.randint(-3, 3), rng.randint(-3, 3)
    if choice == 5:
        return ACC_MAX, ACC_MIN
    if choice == 6:
        value = rng.choice([ACC_MIN, ACC_MAX])
        return value, value
    return rng.randint(ACC_MIN, ACC_MAX), rng.randint(ACC_MIN, ACC_MAX)


def make_dump(rng, last_phase):
    amplitude = 2.0 ** rng.uniform(0, 19.6)
    if rng.random() < 0.15:
        ip, qp = special_pair(rng)
        phase = math.atan2(qp, ip)
    else:
        phase = last_phase + rng.gauss(0.0, 0.3) if rng.random() < 0.7 else rng.uniform(-math.pi, math.pi)
        ip, qp = random_pair(rng, amplitude, phase)

    if rng.random() < 0.15:
        ie, qe = special_pair(rng)
        il, ql = special_pair(rng)
    else:
        offset = rng.uniform(-0.7, 0.7)
        early = amplitude * max(0.0, 1.0 - abs(offset - 0.5))
        late = amplitude * max(0.0, 1.0 - abs(offset + 0.5))
        ie, qe = random_pair(rng, early, phase)
        il, ql = random_pair(rng, late, phase)

    dump = {
        "ie": ie, "qe": qe, "ip": ip, "qp": qp, "il": il, "ql": ql,
        "loop_int": loop_engine.wrap(rng.getrandbits(32), 32),
        "code_rate": rng.getrandbits(32),
        "aided": int(rng.random() < 0.3),
        "fresh": 0,
        "system": rng.getrandbits(1),
    }
    return dump, phase


def make_cfg(rng, round_index):
    if round_index % 4 == 0:
        cfg = loop_engine.default_cfg(lock_min_amp=rng.choice([0, 100, 5000]))
    else:
        cfg = {
            "pll_kp_shift": rng.randrange(32),
            "pll_ki_shift": rng.randrange(32),
            "fll_kf_shift": rng.randrange(32),
            "dll_kp_shift": rng.randrange(32),
            "dll_ki_shift": rng.randrange(32),
            "lock_threshold": rng.randrange(16),
            "lock_min_amp": rng.getrandbits(16) >> rng.randrange(16),
        }
    stall = STALL_FIRST <= round_index <= STALL_LAST
    cfg["record_en"] = 1 if stall else int(rng.random() < 0.6)
    return cfg


def directed_sets(rng):
    groups = [list(range(first, min(first + GROUP_SIZE, NUM_CHANNELS)))
              for first in range(0, NUM_CHANNELS, GROUP_SIZE)]
    sets = []
    for _ in range(2):
        sets.append(set(range(NUM_CHANNELS)))
        sets.append({rng.choice(group) for group in groups})
        sets.append(set(rng.choice(groups)))
    return sets


def first_taken(previous, channels):
    for step in range(1, NUM_CHANNELS + 1):
        if (previous + step) % NUM_CHANNELS in channels:
            return (previous + step) % NUM_CHANNELS
    return None


def pair_sets():
    # with the pointer at y every pair (x, y) is taken x first, so the pairs are grouped by y and
    # each group opens with an x that the previous group's y also allows
    previous = NUM_CHANNELS - 1
    sets = [{previous}]
    orders = []
    for last in reversed(range(NUM_CHANNELS)):
        opening = (previous + 1) % NUM_CHANNELS
        if opening == last:
            opening = (last + 1) % NUM_CHANNELS
        others = [x for x in range(NUM_CHANNELS) if x not in (last, opening)]
        for first in [opening] + others:
            orders.append((first, last))
        previous = last

    # check the order against the round-robin itself
    previous = NUM_CHANNELS - 1
    for first, last in orders:
        if first_taken(previous, {first, last}) != first:
            raise SystemExit(f"pair {first} {last} not taken in order after channel {previous}")
        previous = last
    if len(set(orders)) != NUM_CHANNELS * (NUM_CHANNELS - 1):
        raise SystemExit("ordered pairs missing")

    sets += [set(order) for order in orders]
    return sets


def main():
    parser = argparse.ArgumentParser(description="loop engine bench vectors")
    parser.add_argument("--rounds", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "loop_engine_vectors.hex"))
    args = parser.parse_args()

    rng = random.Random(args.seed)
    state = [(0, 0)] * NUM_CHANNELS
    phase = [0.0] * NUM_CHANNELS
    lines = []
    pending_sets = [set(range(NUM_CHANNELS))] * args.rounds
    pending_sets += directed_sets(random.Random(args.seed))
    pending_sets += pair_sets()
    for round_index, pending in enumerate(pending_sets):
        cfg = make_cfg(rng, round_index)
        directed = round_index >= args.rounds
        if directed:
            cfg["record_en"] = 1
        together = int(directed or round_index % 3 == 0)
        for channel in range(NUM_CHANNELS):
            cfg_word = pack([
                (1, together), (1, channel in pending),
                (5, cfg["pll_kp_shift"]), (5, cfg["pll_ki_shift"]), (5, cfg["fll_kf_shift"]),
                (5, cfg["dll_kp_shift"]), (5, cfg["dll_ki_shift"]), (4, cfg["lock_threshold"]),
                (16, cfg["lock_min_amp"]), (1, cfg["record_en"]),
            ])
            if channel not in pending:
                lines.append(pack([(64, cfg_word), (192, 0), (256, 0)]))
                continue
            dump, phase[channel] = make_dump(rng, phase[channel])
            dump["fresh"] = int(round_index == 0 or rng.random() < 0.05)
            result = loop_engine.step(dump, state[channel][0], state[channel][1], cfg)
            state[channel] = (result["state_a"], result["state_b"])
            dump_word = pack([
                (20, dump["ie"]), (20, dump["qe"]), (20, dump["ip"]), (20, dump["qp"]),
                (20, dump["il"]), (20, dump["ql"]), (32, dump["loop_int"]), (32, dump["code_rate"]),
                (1, dump["aided"]), (1, dump["fresh"]), (1, dump["system"]),
            ])
            expect_word = pack([
                (1, result["int_we"]), (1, result["locked"]), (32, result["loop_int"]),
                (32, result["loop_prop"]), (32, result["code_rate"]), (32, result["state_a"]),
                (32, result["state_b"]), (32, result["prompt_word"]),
            ])
            lines.append(pack([(64, cfg_word), (192, dump_word), (256, expect_word)]))

    command = "python3 tests/unit/loop_engine/gen_vectors.py " + " ".join(
        f"--{name} {getattr(args, name)}" for name in ("rounds", "seed"))
    with open(args.out, "w") as out:
        out.write(f"// generated by: {command}\n")
        for line in lines:
            out.write(f"{line:0128x}\n")
    print(f"{len(lines)} lines written to {args.out}")


if __name__ == "__main__":
    main()
