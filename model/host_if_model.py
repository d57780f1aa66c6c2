#!/usr/bin/env python3
"""Reference model of the host interface register map, and generator of its bench vectors.

The model follows the Interface chapter (address map, global and channel registers, LOS table,
ring entry and the ERROR cases). The other units are stand-ins whose read data is a fixed hash
of the address, so that the bench and the model agree without sharing state.

Vector lines:
  S pd sv le dma             status inputs, hex of the packed structs
  E pd sv le                 one-cycle interrupt events, hex of the packed structs
  T W|R addr size wdata resp rdata effect
  Q irq                      expected interrupt level once the synchronizers have settled
  I cycles                   clk_ahb cycles without a transfer
"""

import argparse
import random
import sys

import loop_engine
import tdcp_params

MASK32 = 0xFFFFFFFF

PD_STATUS = [("epoch", 16), ("dropped_marks", 16), ("last_samples", 17),
             ("last_epoch_valid", 1), ("busy", 1), ("ring_mask", 16)]
SV_STATUS = [("vel_x", 32), ("vel_y", 32), ("vel_z", 32), ("drift", 32), ("chi2", 32),
             ("sol_code", 8), ("used", 8), ("excluded", 8), ("sol_epoch", 16),
             ("vel_cycles", 16), ("solve_cycles", 16), ("front_valid", 1), ("front_index", 1),
             ("commit_pending", 1), ("sol_drops", 16)]
LE_STATUS = [("prompt_drops", 16), ("dumps", 16)]
IRQ_EVENTS = [("solution", 1), ("no_solution", 1), ("mark_dropped", 1), ("epoch_invalid", 1),
              ("fifo_drop", 1)]
IRQ_ORDER = ["solution", "no_solution", "mark_dropped", "epoch_invalid", "fifo_drop"]

REG_ID = 0
REG_VERSION = 1
REG_CONTROL = 2
REG_STATUS = 3
REG_IRQ_ENABLE = 4
REG_IRQ_STATUS = 5
REG_LOS_COMMIT = 6
REG_SAMPLES_EXPECTED = 7
REG_SAMPLES_TOLERANCE = 8
REG_CHI2_THRESHOLD = 9
REG_PIVOT_FLOOR = 10
REG_LOOP_GAINS = 11
REG_LOCK_MIN_AMP = 12

RW_MASKS = {
    REG_CONTROL: 0x1F,
    REG_IRQ_ENABLE: 0x1F,
    REG_SAMPLES_EXPECTED: 0x1FFFF,
    REG_SAMPLES_TOLERANCE: 0xFF,
    REG_CHI2_THRESHOLD: MASK32,
    REG_PIVOT_FLOOR: MASK32,
    REG_LOOP_GAINS: 0x1FFFFFFF,
    REG_LOCK_MIN_AMP: 0xFFFF,
}

RESET_VALUES = {
    REG_CONTROL: 0,
    REG_IRQ_ENABLE: 0,
    REG_SAMPLES_EXPECTED: 27000,
    REG_SAMPLES_TOLERANCE: 2,
    REG_CHI2_THRESHOLD: 0xFFFFFFFF,
    REG_PIVOT_FLOOR: 0x00010000,
    REG_LOOP_GAINS: loop_engine.DEFAULT_GAINS,
    REG_LOCK_MIN_AMP: 0,
}


def pack(fields, values):
    word = 0
    for name, width in fields:
        word = (word << width) | (values[name] & ((1 << width) - 1))
    return word


def width(fields):
    return sum(w for _, w in fields)


def channel_value(channel, offset):
    """Read data of the channel stand-in."""
    return ((channel * 0x01000193) ^ (offset * 0x9E3779B9) ^ 0xA5A50000) & MASK32


def ring_value(address):
    """Read data of the ring stand-in, address being the 11-bit word address."""
    return (address * 0x2545F491 + 0x01234567) & MASK32


class HostModel:
    def __init__(self, num_channels, revision):
        self.num_channels = num_channels
        self.revision = revision
        self.integrity = revision == 2
        self.regs = dict(RESET_VALUES)
        self.irq_status = 0
        self.pd = {name: 0 for name, _ in PD_STATUS}
        self.sv = {name: 0 for name, _ in SV_STATUS}
        self.le = {name: 0 for name, _ in LE_STATUS}
        self.dma = 0

    def global_read(self, index):
        pd = self.pd
        sv = self.sv
        le = self.le
        values = {
            REG_ID: 0x54444350,
            REG_VERSION: (self.num_channels << 8) | self.revision,
            REG_STATUS: (sv["commit_pending"] << 4) | (sv["front_index"] << 3)
            | (sv["front_valid"] << 2) | (pd["last_epoch_valid"] << 1) | pd["busy"],
            REG_IRQ_STATUS: self.irq_status,
            REG_LOS_COMMIT: sv["commit_pending"],
            16: pd["epoch"],
            17: pd["dropped_marks"],
            18: pd["last_samples"],
            19: pd["ring_mask"],
            20: sv["vel_x"],
            21: sv["vel_y"],
            22: sv["vel_z"],
            23: sv["drift"],
            24: sv["chi2"],
            25: (sv["sol_code"] << 24) | (sv["used"] << 16) | (sv["excluded"] << 8),
            26: sv["sol_epoch"],
            27: (sv["vel_cycles"] << 16) | sv["solve_cycles"],
            28: sv["sol_drops"],
            29: le["prompt_drops"],
            30: le["dumps"],
            31: self.dma,
        }
        if index in self.regs:
            return self.regs[index]
        return values.get(index, 0)

    def transfer(self, write, address, size, wdata):
        """Returns (error, rdata, effect) for one AHB transfer."""
        if size != 2 or address & 3:
            return 1, 0, "-"
        word = address >> 2
        if address < 0x080:
            index = word & 31
            if not write:
                return 0, self.global_read(index), "-"
            if index in self.regs:
                value = wdata & RW_MASKS[index]
                if index == REG_CONTROL and not self.integrity:
                    value &= ~0x4
                self.regs[index] = value
                return 0, 0, "-"
            if index == REG_IRQ_STATUS:
                self.irq_status &= ~wdata & 0x1F
                return 0, 0, "-"
            if index == REG_LOS_COMMIT:
                return 0, 0, "commit" if wdata & 1 else "-"
            return 1, 0, "-"
        if address < 0x0800:
            return 1, 0, "-"
        if address < 0x1000:
            channel = (address >> 6) & 31
            offset = (address >> 2) & 15
            if channel >= self.num_channels:
                return 1, 0, "-"
            if offset > 10:
                return 0, 0, "-"
            if write:
                return 0, 0, "chw:%x:%x:%08x" % (channel, offset, wdata)
            return 0, channel_value(channel, offset), "-"
        if address < 0x2000:
            channel = (address >> 4) & 0xFF
            if channel >= self.num_channels:
                return 1, 0, "-"
            if not write:
                return 0, 0, "-"
            if self.sv["commit_pending"]:
                return 1, 0, "-"
            return 0, 0, "los:%02x:%08x" % ((address >> 2) & 0xFF, wdata)
        channel = (address >> 4) & 31
        if write or channel >= self.num_channels:
            return 1, 0, "-"
        ring_address = (address >> 2) & 0x7FF
        return 0, ring_value(ring_address), "ring:%03x" % ring_address

    def events(self, pd, sv, le):
        merged = pd | sv | le
        for bit, name in enumerate(IRQ_ORDER):
            position = len(IRQ_EVENTS) - 1 - [n for n, _ in IRQ_EVENTS].index(name)
            if (merged >> position) & 1:
                self.irq_status |= 1 << bit

    def irq(self):
        return int((self.irq_status & self.regs[REG_IRQ_ENABLE]) != 0)


class Generator:
    def __init__(self, model, rng):
        self.model = model
        self.rng = rng
        self.lines = []

    def status(self, commit_pending=None):
        rng = self.rng
        pd = {name: rng.getrandbits(w) for name, w in PD_STATUS}
        sv = {name: rng.getrandbits(w) for name, w in SV_STATUS}
        le = {name: rng.getrandbits(w) for name, w in LE_STATUS}
        if commit_pending is not None:
            sv["commit_pending"] = commit_pending
        dma = rng.getrandbits(16)
        self.model.pd, self.model.sv, self.model.le, self.model.dma = pd, sv, le, dma
        self.lines.append("S %x %x %x %x" % (pack(PD_STATUS, pd), pack(SV_STATUS, sv),
                                              pack(LE_STATUS, le), dma))

    def event(self, pd, sv, le):
        self.model.events(pd, sv, le)
        self.lines.append("E %x %x %x" % (pd, sv, le))

    def check_irq(self):
        self.lines.append("Q %d" % self.model.irq())

    def idle(self, cycles):
        self.lines.append("I %d" % cycles)

    def transfer(self, write, address, wdata=0, size=2):
        error, rdata, effect = self.model.transfer(write, address, size, wdata)
        self.lines.append("T %s %04x %d %08x %d %08x %s" % ("W" if write else "R", address, size,
                                                             wdata, error, rdata, effect))

    def random_address(self):
        rng = self.rng
        n = self.model.num_channels
        kind = rng.choice(["global", "global", "global", "channel", "channel", "los", "ring",
                           "hole", "misaligned"])
        if kind == "global":
            return rng.randrange(32) * 4
        if kind == "channel":
            channel = rng.randrange(n) if rng.random() < 0.85 else rng.randrange(32)
            return 0x0800 + 0x40 * channel + 4 * rng.randrange(16)
        if kind == "los":
            channel = rng.randrange(n) if rng.random() < 0.85 else rng.randrange(256)
            return 0x1000 + 16 * channel + 4 * rng.randrange(4)
        if kind == "ring":
            channel = rng.randrange(n) if rng.random() < 0.85 else rng.randrange(32)
            return 0x2000 + 4 * (128 * rng.randrange(16) + 4 * channel + rng.randrange(4))
        if kind == "hole":
            return rng.randrange(0x080, 0x0800, 4)
        return rng.randrange(0x4000) | rng.choice([1, 2, 3])

    def random_data(self):
        rng = self.rng
        return rng.choice([0, MASK32, 1, rng.getrandbits(32), rng.getrandbits(32)])

    def directed(self):
        n = self.model.num_channels
        # reset values and every global offset
        for index in range(32):
            self.transfer(False, 4 * index)
        self.status()
        for index in range(32):
            self.transfer(False, 4 * index)
        # writes of every offset, ones then zeros, each read back
        for value in (MASK32, 0x5A5A5A5A, 0):
            for index in range(32):
                self.transfer(True, 4 * index, value)
                self.transfer(False, 4 * index)
        # channel registers, first and last channel and the first one out of range
        for channel in (0, n - 1, n, 31):
            for offset in range(16):
                self.transfer(False, 0x0800 + 0x40 * channel + 4 * offset)
                self.transfer(True, 0x0800 + 0x40 * channel + 4 * offset, self.random_data())
        # los buffer with and without a commit pending
        for pending in (0, 1):
            self.status(commit_pending=pending)
            for channel in (0, n - 1, n, 63, 255):
                for word in range(4):
                    self.transfer(True, 0x1000 + 16 * channel + 4 * word, self.random_data())
                self.transfer(False, 0x1000 + 16 * channel)
        self.status(commit_pending=0)
        self.transfer(True, 4 * REG_LOS_COMMIT, 0)
        self.transfer(True, 4 * REG_LOS_COMMIT, 1)
        self.transfer(True, 4 * REG_LOS_COMMIT, MASK32)
        # ring, every slot and word of the first and last channel, and the errors
        for slot in range(16):
            for channel in (0, n - 1):
                for word in range(4):
                    self.transfer(False, 0x2000 + 4 * (128 * slot + 4 * channel + word))
        self.transfer(False, 0x2000 + 4 * (4 * n))
        self.transfer(False, 0x3FFC)
        self.transfer(True, 0x2000, 1)
        # holes, size and alignment
        for address in (0x080, 0x400, 0x7FC):
            self.transfer(False, address)
            self.transfer(True, address, 1)
        for size in (0, 1, 3, 4, 7):
            self.transfer(False, 0, 0, size)
            self.transfer(True, 4 * REG_CHI2_THRESHOLD, 0x1234, size)
        for offset in (1, 2, 3):
            self.transfer(False, offset)
            self.transfer(True, 4 * REG_CHI2_THRESHOLD + offset, 0x1234)
        self.transfer(False, 4 * REG_CHI2_THRESHOLD)
        # interrupts, each bit from each unit
        self.transfer(True, 4 * REG_IRQ_STATUS, 0x1F)
        self.transfer(True, 4 * REG_IRQ_ENABLE, 0x1F)
        self.check_irq()
        for unit in range(3):
            for bit in range(5):
                pd, sv, le = [1 << bit if u == unit else 0 for u in range(3)]
                self.event(pd, sv, le)
                self.check_irq()
                self.transfer(False, 4 * REG_IRQ_STATUS)
                self.transfer(True, 4 * REG_IRQ_ENABLE, 0x1F & ~self.model.irq_status)
                self.check_irq()
                self.transfer(True, 4 * REG_IRQ_ENABLE, 0x1F)
                self.check_irq()
                self.transfer(True, 4 * REG_IRQ_STATUS, 0x1F)
                self.check_irq()

    def random(self, count):
        rng = self.rng
        for _ in range(count):
            choice = rng.random()
            if choice < 0.03:
                self.status(commit_pending=rng.getrandbits(1))
            elif choice < 0.06:
                self.event(rng.getrandbits(5), rng.getrandbits(5), rng.getrandbits(5))
                self.check_irq()
            elif choice < 0.08:
                self.idle(rng.randrange(1, 20))
            else:
                address = self.random_address()
                size = 2 if rng.random() < 0.95 else rng.choice([0, 1, 3])
                self.transfer(rng.random() < 0.5, address, self.random_data(), size)
        self.check_irq()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--revision", choices=["base", "final"], default="base")
    parser.add_argument("--channels", type=int, default=tdcp_params.num_channels())
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=1500)
    args = parser.parse_args()

    model = HostModel(args.channels, 1 if args.revision == "base" else 2)
    generator = Generator(model, random.Random(args.seed))
    generator.directed()
    generator.random(args.count)

    command = ("python3 model/host_if_model.py --revision %s --channels %d --seed %d --count %d"
               " > tests/cases/host_if_%s.txt" % (args.revision, args.channels, args.seed,
                                                  args.count, args.revision))
    sys.stdout.write("# generated by: %s\n" % command)
    for line in generator.lines:
        sys.stdout.write(line + "\n")


if __name__ == "__main__":
    main()
