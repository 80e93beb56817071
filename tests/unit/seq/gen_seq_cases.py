#!/usr/bin/env python3
# ============================================================================
# gen_seq_cases.py : sequencer unit-test script and expected values
# ============================================================================
"""Writes the operation script of the sequencer unit bench and its expected
values, from a reference of the sequencer state built on the project's model
functions (update law, long-term sums, spur results).

Output files (generated; do not edit), in --out:
  ops.hex       128-bit operations, see OP_* below
  sums.hex      104-bit tile read-out words, 32 a window, lane order
  settings.hex  32-bit settings, one a window
  bcast.hex     36-bit broadcast words, 32 a broadcast, lane order
"""

import argparse
import copy
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from tiac_model import (LANES, G_MAX, G_MIN, O_MAX, O_MIN, S_MAX, S_MIN,  # noqa: E402
                        lts_step, measured_lanes, reset_masters,
                        round_master, spur_results, to_field, update_law)

# ----------------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------------

OP_END         = 0
OP_RESET       = 1
OP_WINDOW      = 2
OP_READ        = 3
OP_WRITE       = 4
OP_WAIT        = 5
OP_SPUR_WAIT   = 6
OP_LINK        = 8
OP_EXPECT_BCST = 9
OP_BACKDOOR    = 10

# Window flags
WF_HELD        = 0x01
WF_RESET       = 0x02
WF_READ_B      = 0x04
WF_WRITE_B     = 0x08
WF_BANKS       = 0x10

# Read flags
RF_FAST        = 0x02

# Reset flags
XF_REQ_HIGH    = 0x01

ADDR_CMD       = 0x004
ADDR_STATUS    = 0x005
ADDR_WINDOWS   = 0x006
ADDR_COMMITS   = 0x007
ADDR_OVERLOADS = 0x008

S1_MAX         = (1 << 17) - 1
S2_MAX         = 1 << 26
C_MAX          = (1 << 26) - 1


def coef_address(lane, part):
    return 0x100 + 4 * lane + part


def lts_address(lane, q, word):
    return 0x200 + 16 * lane + 4 * q + word


def spur_address(q, b):
    return 0x400 + 16 * q + b


# ----------------------------------------------------------------------------
# Reference of the sequencer state
# ----------------------------------------------------------------------------

class Reference:
    def __init__(self, n_stat):
        self.n_stat = n_stat
        self.reset()

    def reset(self):
        self.masters = reset_masters()
        self.banks = [[[0] * LANES for _ in range(3)] for _ in range(2)]
        self.newest = 0
        self.history = {}
        self.spur_active = False
        self.spur_bank = 0
        self.spur_snapshot = None
        self.spur = {(q, b): 0 for q in range(3) for b in range(1, 17)}
        self.commit_pending = False
        self.holding = 0
        self.windows = 0
        self.commits = 0
        self.overloads = 0
        self.index = 0
        self.link = getattr(self, "link", True)

    def update(self, sums, settings):
        """One window update; returns (read bank, write bank, broadcast)."""
        s1, s2, c, cp = sums
        adapt, mu_o, mu_g, mu_s, depth = settings
        measured = measured_lanes(self.n_stat, self.index)

        # Long-term sums and the spur hold rule
        read = self.newest
        write = 1 - read
        if self.spur_active and write == self.spur_bank:
            write = read
        window = (s1, s2, c)
        for q in range(3):
            for k in range(LANES):
                old = self.banks[read][q][k]
                if k in measured:
                    self.banks[write][q][k] = lts_step(old, window[q][k], depth)
                else:
                    self.banks[write][q][k] = old
        self.newest = write

        # With two units the tile's Cp stands for C of the lane before
        c_law = list(c)
        if self.n_stat == 2:
            for k in measured:
                c_law[(k - 1) % LANES] = cp[k]
        update_law(self.masters, (s1, s2, c_law), measured,
                   (adapt, mu_o, mu_g, mu_s), self.n_stat, self.index % 2,
                   self.history)
        self.commit_pending = False
        self.index += 1
        return read, write, self.broadcast()

    def broadcast(self):
        mo, mg, ms = self.masters
        words = []
        for k in range(LANES):
            offset = to_field(round_master(mo[k], O_MIN, O_MAX), 10)
            gain = round_master(mg[k], G_MIN, G_MAX)
            skew = to_field(round_master(ms[k], S_MIN, S_MAX), 12)
            words.append((skew << 24) | (gain << 10) | offset)
        return words

    def status(self):
        value = int(self.link)
        value |= int(self.spur_active) << 2
        value |= self.newest << 4
        value |= self.spur_bank << 5
        value |= int(self.spur_active) << 6
        value |= int(self.commit_pending) << 7
        return value

    def spur_start(self):
        if not self.spur_active:
            self.spur_active = True
            self.spur_bank = self.newest
            self.spur_snapshot = copy.deepcopy(self.banks[self.newest])

    def spur_end(self):
        self.spur = spur_results(self.spur_snapshot)
        self.spur_active = False

    def read(self, address):
        mo, mg, ms = self.masters
        if address == ADDR_WINDOWS:
            return self.windows & 0xFFFF
        if address == ADDR_COMMITS:
            return self.commits & 0xFFFF
        if address == ADDR_OVERLOADS:
            return self.overloads & 0xFFFF
        if 0x100 <= address < 0x180:
            lane = (address >> 2) & 31
            part = address & 3
            if part == 0:
                return to_field(round_master(mo[lane], O_MIN, O_MAX), 10)
            if part == 1:
                return round_master(mg[lane], G_MIN, G_MAX)
            if part == 2:
                return to_field(round_master(ms[lane], S_MIN, S_MAX), 12)
            return 0
        if 0x200 <= address < 0x400:
            lane = (address >> 4) & 31
            q = (address >> 2) & 3
            word = address & 3
            if q == 3 or word == 3:
                return 0
            if word == 0:
                self.holding = self.banks[self.newest][q][lane]
            return (self.holding >> (16 * word)) & 0xFFFF
        if 0x400 <= address < 0x440:
            q = (address - 0x400) >> 4
            b = address & 15
            if b == 0:
                q -= 1
                b = 16
            return self.spur.get((q, b), 0)
        return 0

    def write(self, address, data):
        mo, mg, ms = self.masters
        if address == ADDR_CMD:
            if data & 1:
                self.commit_pending = True
            if data & 2:
                self.spur_start()
        elif 0x100 <= address < 0x180:
            lane = (address >> 2) & 31
            part = address & 3
            value = data & 0xFFFF
            if part == 0:
                value &= 0x3FF
                value -= (value & 0x200) << 1
                mo[lane] = value << 8
            elif part == 1:
                mg[lane] = (value & 0x3FFF) << 8
            elif part == 2:
                value &= 0xFFF
                value -= (value & 0x800) << 1
                ms[lane] = value << 8


# ----------------------------------------------------------------------------
# Script writer
# ----------------------------------------------------------------------------

class Script:
    def __init__(self, n_stat, seed):
        self.n_stat = n_stat
        self.random = random.Random(seed)
        self.ref = Reference(n_stat)
        self.ops = []
        self.sums = []
        self.settings = []
        self.bcasts = []

    def op(self, code, flags=0, a=0, b=0, c=0, value=0):
        word = (code << 120) | (flags << 112) | (a << 96) | (b << 80) | (c << 64) | value
        self.ops.append(word)

    # Window sums, as the stand-in tiles present them
    def make_sums(self, kind):
        rnd = self.random
        s1, s2, c, cp = [], [], [], []
        for _ in range(LANES):
            if kind == "extreme":
                s1.append(rnd.choice([-S1_MAX - 1, S1_MAX, rnd.randint(-S1_MAX, S1_MAX)]))
                s2.append(rnd.choice([0, S2_MAX, rnd.randint(0, S2_MAX)]))
                c.append(rnd.choice([-C_MAX, C_MAX, rnd.randint(-C_MAX, C_MAX)]))
                cp.append(rnd.choice([-C_MAX, C_MAX, rnd.randint(-C_MAX, C_MAX)]))
            else:
                sigma = rnd.uniform(8.0, 300.0)
                mean = rnd.uniform(-12.0, 12.0)
                power = min(S2_MAX, int(256 * (sigma * sigma + mean * mean)))
                s1.append(int(256 * mean) + rnd.randint(-200, 200))
                s2.append(power)
                c.append(int(power * rnd.uniform(0.2, 0.9)))
                cp.append(int(power * rnd.uniform(0.2, 0.9)))
        return s1, s2, c, cp

    def make_settings(self, kind):
        rnd = self.random
        if kind == "extreme":
            return (7, rnd.randint(0, 2), rnd.randint(0, 2), rnd.randint(0, 2), rnd.choice([0, 15]))
        return (rnd.choice([7, 7, 7, 1, 2, 4, 3, 5, 6, 0]), rnd.randint(2, 8),
                rnd.randint(2, 8), rnd.randint(2, 8), rnd.randint(0, 15))

    def add_window(self, kind="normal", flags=0, access=None, overloads=0,
                   check_banks=None, reset=False):
        sums = self.make_sums(kind)
        settings = self.make_settings(kind)
        index = self.ref.index
        measured = measured_lanes(self.n_stat, index)

        # Stand-in read-out: an unmeasured lane reads zero sums
        for k in range(LANES):
            if k in measured:
                word = (sums[0][k] & 0x3FFFF) | (sums[1][k] << 18) | ((sums[2][k] & 0xFFFFFFF) << 45)
                if self.n_stat == 2:
                    word |= (sums[3][k] & 0xFFFFFFF) << 73
            else:
                word = 0
            self.sums.append(word)
        adapt, mu_o, mu_g, mu_s, depth = settings
        self.settings.append(adapt | (mu_o << 4) | (mu_g << 8) | (mu_s << 12) | (depth << 16))
        window_number = len(self.settings) - 1

        if reset:
            flags |= WF_RESET
            self.op(OP_WINDOW, flags, window_number, 0, 0, ((index & 1) << 32))
            self.ref.reset()
            return

        # Sums of unmeasured lanes are zero at the reference too
        full = tuple([v if k in measured else 0 for k, v in enumerate(field)]
                     for field in sums)
        self.ref.windows += 1
        self.ref.overloads += overloads
        read, write, words = self.ref.update(full, settings)
        self.ref.commits += 1
        self.bcasts.extend(words)
        bcast_number = len(self.bcasts) // LANES - 1
        if check_banks is not None:
            assert (read, write) == check_banks, (read, write, check_banks)
            flags |= WF_BANKS
        flags |= (WF_READ_B if read else 0) | (WF_WRITE_B if write else 0)
        expected = 0
        address = 0
        if access is not None:
            flags |= WF_HELD
            address = access
            expected = self.ref.read(address)
        value = ((index & 1) << 32) | (overloads << 16) | expected
        self.op(OP_WINDOW, flags, window_number, bcast_number, address, value)

    def read(self, address, mask=0xFFFF, fast=False, expected=None):
        value = self.ref.read(address) if expected is None else expected
        self.op(OP_READ, RF_FAST if fast else 0, address, value & mask, mask)

    def write(self, address, data):
        self.ref.write(address, data)
        self.op(OP_WRITE, 0, address, data)

    def status(self, mask=0xFF):
        self.op(OP_READ, 0, ADDR_STATUS, self.ref.status() & mask, mask)

    def link(self, up):
        self.ref.link = up
        self.op(OP_LINK, 0, 0 if up else 1)

    def reset(self, cycles=24, request_high=False):
        self.ref.reset()
        self.op(OP_RESET, XF_REQ_HIGH if request_high else 0, cycles, ADDR_WINDOWS)

    def link_commit(self):
        self.ref.commits += 1
        self.ref.commit_pending = False
        self.bcasts.extend(self.ref.broadcast())
        self.op(OP_EXPECT_BCST, 0, 0, len(self.bcasts) // LANES - 1)

    def check_all_lts(self):
        for k in range(LANES):
            for q in range(3):
                for word in range(3):
                    self.read(lts_address(k, q, word))

    def check_some(self, count=6):
        rnd = self.random
        for _ in range(count):
            self.read(lts_address(rnd.randrange(32), rnd.randrange(3), 0))
            self.read(lts_address(rnd.randrange(32), rnd.randrange(3), 0) + rnd.randint(1, 2))
        for _ in range(count):
            self.read(coef_address(rnd.randrange(32), rnd.randrange(3)))

    def check_spur(self):
        for q in range(3):
            for b in range(1, 17):
                self.read(spur_address(q, b))


# ----------------------------------------------------------------------------
# Test script
# ----------------------------------------------------------------------------

def build(n_stat, seed):
    s = Script(n_stat, seed)
    rnd = s.random

    # Reset, clear, first access after the clear
    s.reset(request_high=True)
    s.status()
    s.read(ADDR_WINDOWS)
    s.check_all_lts()

    # Windows 0..9 with ping-pong, steps and re-centring
    for index in range(10):
        kind = "extreme" if index in (4, 7) else "normal"
        banks = (index % 2, 1 - index % 2)
        s.add_window(kind, overloads=index % 3, check_banks=banks)
        s.check_some()
        if index == 3:
            s.check_all_lts()
    for address in (ADDR_WINDOWS, ADDR_COMMITS, ADDR_OVERLOADS, 0x009, 0x0FF, 0x180, 0x103):
        s.read(address)

    # Review case: window 10 writes B, pass on B, 11 reads B writes A,
    # 12 updates A in place
    s.add_window(check_banks=(0, 1))
    s.write(ADDR_CMD, 2)
    s.status()
    s.add_window(check_banks=(1, 0))
    s.read(lts_address(9, 1, 0), fast=True)
    s.read(lts_address(9, 1, 2), fast=True)
    s.add_window(check_banks=(0, 0))
    s.write(ADDR_CMD, 2)
    s.status()
    s.op(OP_SPUR_WAIT)
    s.ref.spur_end()
    s.check_spur()
    s.status()
    s.add_window(check_banks=(0, 1))
    s.check_all_lts()

    # COEF writes reach the masters and the next update
    s.write(coef_address(5, 0), 0x1FF)
    s.write(coef_address(6, 0), 0x3F0)
    s.write(coef_address(7, 1), 0x3FFF)
    s.write(coef_address(8, 2), 0x800)
    s.write(coef_address(9, 3), 0x1234)
    for lane in range(5, 10):
        for part in range(4):
            s.read(coef_address(lane, part))

    # Accesses during an update are held until the commit
    s.add_window(access=coef_address(5, 1))
    s.add_window(access=lts_address(3, 2, 0))
    s.read(lts_address(3, 2, 1))
    s.read(lts_address(3, 2, 2))
    s.add_window(access=coef_address(30, 2))

    # Commit request with the link up: pending, merged into the next update
    s.write(ADDR_CMD, 1)
    s.status()
    s.add_window()
    s.status()

    # Commit request with the link down: at once
    s.link(False)
    s.write(coef_address(12, 1), 0x1000)
    s.write(ADDR_CMD, 1)
    s.link_commit()
    s.status()
    s.link(True)

    # Pending request carried out when the link goes down
    s.write(coef_address(13, 2), 0x7FF)
    s.write(ADDR_CMD, 1)
    s.status()
    s.link(False)
    s.link_commit()
    s.link(True)
    s.status()
    s.read(ADDR_COMMITS)

    # More windows at random settings
    for index in range(6):
        s.add_window("extreme" if index == 2 else "normal")
    s.check_all_lts()
    for lane in range(32):
        for part in range(3):
            s.read(coef_address(lane, part))

    # Reset in mid-update: sums, masters and spur results return to zero
    s.write(ADDR_CMD, 2)
    s.add_window(reset=True)
    s.status()
    s.check_all_lts()
    for lane in range(32):
        s.read(coef_address(lane, 1))
    s.check_spur()
    s.read(ADDR_WINDOWS)

    # Spur energies of known sequences, loaded into bank A
    amplitude = 3000000
    for k in range(LANES):
        v0 = int(round(amplitude * math.cos(2 * math.pi * 3 * k / 32 + 0.4)))
        v1 = (1 << 23) - 1 if k == 5 else 0
        v2 = -(1 << 23) if k % 2 else (1 << 23) - 1
        for q, v in enumerate((v0, v1, v2)):
            word = (v << 22) | rnd.getrandbits(22)
            s.ref.banks[0][q][k] = word
            s.op(OP_BACKDOOR, 0, 2 * q, k, 0, word & ((1 << 46) - 1))
    s.write(ADDR_CMD, 2)
    s.op(OP_SPUR_WAIT)
    s.ref.spur_end()
    s.check_spur()

    # Bin 3 holds the cosine; the impulse is flat over the bins
    codes = s.ref.spur
    assert max(range(1, 17), key=lambda b: codes[(0, b)]) == 3
    energies = [decode(codes[(1, b)]) for b in range(1, 17)]
    assert max(energies) < 1.01 * min(energies)
    assert max(range(1, 17), key=lambda b: codes[(2, b)]) == 16

    # Updates after the spur pass
    for index in range(3):
        s.add_window()
    s.check_some()
    s.op(OP_END)
    return s


def decode(code):
    return (1024 + (code & 1023)) * 2.0 ** ((code >> 10) - 10)


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write(f"// Generated by tests/unit/seq/gen_seq_cases.py; do not edit.\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--n-stat", type=int, choices=(2, 4), default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    s = build(args.n_stat, args.seed)
    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "ops.hex"), s.ops, 32)
    write_hex(os.path.join(args.out, "sums.hex"), s.sums, 26)
    write_hex(os.path.join(args.out, "settings.hex"), s.settings, 8)
    write_hex(os.path.join(args.out, "bcast.hex"), s.bcasts, 9)
    print(f"{len(s.ops)} operations, {len(s.settings)} windows, "
          f"{len(s.bcasts) // LANES} broadcasts")


if __name__ == "__main__":
    main()
