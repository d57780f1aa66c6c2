#!/usr/bin/env python3
"""Reference model of the phase-delta unit: sample count check, delta and validity rules,
ring entries and status. Writes the vector file that the unit testbench replays."""

import argparse
import random
import sys
import tdcp_params

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1
COUNT_MAX = (1 << 17) - 1
SLOTS = 16


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def samples_check(count, expected, tolerance):
    """Return (valid, n - N) for an epoch of `count` samples."""
    count = min(count, COUNT_MAX)
    diff = count - expected
    return abs(diff) <= tolerance, diff


def phase_delta(phase, prev_phase):
    """Return (delta, fits): the low 48 bits of the 64-bit difference and whether it fits."""
    diff = signed(phase - prev_phase, 64)
    return diff & MASK48, -(1 << 47) <= diff < (1 << 47)


def entry_words(phase, delta, tag, valid, snap, samples_ok):
    word3 = (tag << 28) | (valid << 27) | (snap["track_ok"] << 26) | (samples_ok << 25)
    word3 |= (snap["system"] << 24) | (snap["aided"] << 23) | (snap["enabled"] << 22)
    word3 |= delta >> 32
    return [phase & MASK32, phase >> 32, delta & MASK32, word3]


class PhaseDelta:
    def __init__(self, channels):
        self.channels = channels
        self.ring = {}
        self.reset()

    def reset(self):
        """Core reset: flops clear, the ring keeps its contents."""
        self.epoch = None
        self.mask = 0
        self.dropped = 0
        self.last_samples = 0
        self.last_valid = 0

    def word(self, slot, channel, index):
        return self.ring.get((slot, channel), [0, 0, 0, 0])[index]

    def poke(self, slot, channel, index, value):
        words = list(self.ring.get((slot, channel), [0, 0, 0, 0]))
        words[index] = value & MASK32
        self.ring[(slot, channel)] = words

    def drop(self):
        self.dropped = min(self.dropped + 1, MASK16)

    def accept(self, count, snaps, expected, tolerance):
        """One accepted epoch. Returns the header, the delta stream and the new entries."""
        number = 0 if self.epoch is None else (self.epoch + 1) & MASK16
        previous = (number - 1) & MASK16
        prev_slot = previous % SLOTS
        slot = number % SLOTS
        samples_ok, diff = samples_check(count, expected, tolerance)
        samples_ok = int(samples_ok)
        prev_masked = (self.mask >> prev_slot) & 1
        stream = []
        entries = []
        for channel, snap in enumerate(snaps):
            prev = self.ring.get((prev_slot, channel), [0, 0, 0, 0])
            # a slot outside the ring mask may hold anything, so its phase counts as 0
            prev_phase = (prev[0] | (prev[1] << 32)) if prev_masked else 0
            prev_ok = prev_masked and (prev[3] >> 28) == ((previous >> 4) & 0xF) \
                and (prev[3] >> 22) & 1
            delta, fits = phase_delta(snap["phase"], prev_phase)
            valid = int(bool(samples_ok and snap["track_ok"] and prev_ok and fits))
            words = entry_words(snap["phase"], delta, (number >> 4) & 0xF, valid, snap, samples_ok)
            stream.append((channel, delta, valid, snap["system"]))
            entries.append((slot, channel, words))
        for _, channel, words in entries:
            self.ring[(slot, channel)] = words
        self.mask |= 1 << slot
        self.epoch = number
        self.last_samples = min(count, COUNT_MAX)
        self.last_valid = samples_ok
        header = (number, samples_ok, diff)
        return header, stream, entries


class Scenario:
    """Random channel histories with the corner cases of the delta rules."""

    def __init__(self, seed, channels):
        self.rng = random.Random(seed)
        self.channels = channels
        self.phase = [self.rng.getrandbits(64) for _ in range(channels)]
        self.rate = [self.rng.randint(-(1 << 31), (1 << 31) - 1) for _ in range(channels)]
        self.enabled = [1] * channels
        self.system = [self.rng.getrandbits(1) for _ in range(channels)]

    def snapshots(self, count):
        rng = self.rng
        snaps = []
        for channel in range(self.channels):
            if rng.random() < 0.05:
                self.enabled[channel] ^= 1
            advance = self.rate[channel] * count + rng.randint(-5000, 5000)
            roll = rng.random()
            if roll < 0.03:
                advance = (1 << 47) - 1
            elif roll < 0.06:
                advance = 1 << 47
            elif roll < 0.09:
                advance = -(1 << 47)
            elif roll < 0.12:
                advance = -(1 << 47) - 1
            elif roll < 0.14:
                advance = rng.getrandbits(64)
            self.phase[channel] = (self.phase[channel] + advance) & MASK64
            enabled = self.enabled[channel]
            snaps.append({
                "phase": self.phase[channel],
                "track_ok": int(enabled and rng.random() < 0.85),
                "enabled": enabled,
                "aided": int(enabled and rng.random() < 0.5),
                "system": self.system[channel],
            })
        return snaps

    def count(self, expected, tolerance):
        roll = self.rng.random()
        if roll < 0.75:
            return max(0, expected + self.rng.randint(-tolerance, tolerance))
        if roll < 0.85:
            return max(0, expected + self.rng.choice([-1, 1]) * (tolerance + 1))
        return self.rng.randint(0, 2 * expected)


def generate(seed, channels, epochs, saturate):
    scenario = Scenario(seed, channels)
    rng = scenario.rng
    model = PhaseDelta(channels)
    lines = []
    expected, tolerance = 120, 2
    lines.append(f"config {expected} {tolerance}")
    invalid = 0
    for index in range(epochs):
        if index in (epochs // 3, 2 * epochs // 3):
            lines.append("reset")
            model.reset()
            # entries in the first previous slot that pass every check but the ring mask
            for channel in range(0, channels, 3):
                phase = scenario.phase[channel]
                words = [phase & MASK32, phase >> 32, 0, (0xF << 28) | (1 << 22)]
                for word, value in enumerate(words):
                    lines.append(f"poke {SLOTS - 1} {channel} {word} {value:08x}")
                    model.poke(SLOTS - 1, channel, word, value)
        if index == epochs // 2:
            expected, tolerance = 90, 0
            lines.append(f"config {expected} {tolerance}")
        if model.epoch is not None and rng.random() < 0.2:
            slot = model.epoch % SLOTS
            channel = rng.randrange(channels)
            word3 = model.word(slot, channel, 3)
            word3 ^= rng.choice([1 << 28, 1 << 31, 1 << 22])
            lines.append(f"poke {slot} {channel} 3 {word3:08x}")
            model.poke(slot, channel, 3, word3)
        count = scenario.count(expected, tolerance)
        if saturate and index == epochs - 2:
            count = COUNT_MAX + 40
        drops = rng.choice([0, 0, 0, 1, 2])
        replay = int(rng.random() < 0.4)
        snaps = scenario.snapshots(count)
        header, stream, entries = model.accept(count, snaps, expected, tolerance)
        invalid += int(not header[1])
        lines.append(f"epoch {count} {drops} {replay}")
        for channel, snap in enumerate(snaps):
            lines.append(f"snap {channel} {snap['phase']:016x} {snap['track_ok']} "
                         f"{snap['enabled']} {snap['aided']} {snap['system']}")
        lines.append(f"start {header[0]} {header[1]} {header[2]}")
        for channel, delta, valid, system in stream:
            lines.append(f"delta {channel} {delta:012x} {valid} {system}")
        for slot, channel, words in entries:
            lines.append(f"entry {slot} {channel} " + " ".join(f"{w:08x}" for w in words))
        for _ in range(drops):
            model.drop()
        lines.append(f"status {model.epoch} {model.last_samples} {model.last_valid} "
                     f"{model.mask:04x} {model.dropped}")
    lines.append(f"end {invalid}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--channels", type=int, default=tdcp_params.num_channels())
    parser.add_argument("--epochs", type=int, default=60)
    parser.add_argument("--saturate", action="store_true",
                        help="make one epoch long enough to saturate the sample counter")
    parser.add_argument("-o", "--output", default="-")
    args = parser.parse_args()
    command = "python3 model/phase_delta.py " + " ".join(sys.argv[1:])
    lines = [f"# generated by: {command}"]
    lines += generate(args.seed, args.channels, args.epochs, args.saturate)
    text = "\n".join(lines) + "\n"
    if args.output == "-":
        sys.stdout.write(text)
    else:
        with open(args.output, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
