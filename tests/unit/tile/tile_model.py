#!/usr/bin/env python3
# ============================================================================
# tile_model.py : tile stimulus and expected port values
# ============================================================================
"""Writes stimulus and expected values for the tile testbench.

The expected values follow the lane function of the specification
(section Lane function) and the tile timing of the interface document
(section Tile ports). Usage: tile_model.py CASE N_STAT TILE_ID SEED OUTDIR
"""

import os
import random
import sys

# Formats
X_MIN, X_MAX = -128, 127
O_MIN, O_MAX = -512, 511
G_MIN, G_MAX = 0, 16383
S_MIN, S_MAX = -2048, 2047
Y_MIN, Y_MAX = -512, 511
RESET_SET = (0, 8192, 0)

# Tile timing, in cycles after the sample's fd cycle
Q_DELAY = 8
NB_DELAY = Q_DELAY + 2
READ_DELAY = 16

# Stimulus word fields: (name, low bit, width)
STIM_FIELDS = [
    ("fd_data", 0, 96),
    ("fd_ovr", 96, 4),
    ("fd_valid", 100, 1),
    ("fd_accept", 101, 1),
    ("ctl_wend", 102, 1),
    ("ctl_wnum", 103, 1),
    ("ctl_commit", 104, 1),
    ("ctl_clk_en", 105, 1),
    ("cb_valid", 106, 1),
    ("cb_tile", 107, 3),
    ("cb_lane", 110, 2),
    ("cb_data", 112, 36),
    ("rd_lane", 148, 2),
    ("nb_q0_in", 150, 10),
    ("nb_q3_in", 160, 10),
    ("rst_n", 170, 1),
    ("tile_id", 171, 3),
]
STIM_DIGITS = 44

# Expected word fields
EXPECT_FIELDS = [
    ("q_data", 0, 40),
    ("q_valid", 40, 1),
    ("q_ovr", 41, 4),
    ("rd_data", 45, 101),
    ("check_q", 146, 1),
    ("check_rd", 147, 1),
]
EXPECT_DIGITS = 37


def pack(fields, values):
    word = 0
    for name, low, width in fields:
        value = values.get(name, 0) & ((1 << width) - 1)
        word |= value << low
    return word


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def lane_y(x, coef):
    """Lane function; x holds the raw samples of lanes k-4 .. k+4."""
    offset, gain, skew = coef
    e = 4 * x[4] - offset
    u = e * gain
    p = [x[4 + j] - x[4 - j] for j in range(5)]
    d = 117 * p[1] - 45 * p[2] + 18 * p[3] - 5 * p[4]
    v = skew * d
    w = 8 * u - v + (1 << 15)
    return max(Y_MIN, min(Y_MAX, w >> 16))


def coef_word(coef):
    offset, gain, skew = coef
    return ((skew & 0xFFF) << 24) | ((gain & 0x3FFF) << 10) | (offset & 0x3FF)


# ============================================================================
# Stimulus
# ============================================================================

class Stimulus:
    """Per-cycle port values; every field defaults to 0."""

    def __init__(self, cycles, tile_id):
        self.cycles = cycles
        self.tile_id = tile_id
        self.rows = [dict(rst_n=1, ctl_clk_en=1, tile_id=tile_id) for _ in range(cycles)]
        self.x = [[0] * 12 for _ in range(cycles)]

    def set(self, cycle, **values):
        if 0 <= cycle < self.cycles:
            self.rows[cycle].update(values)

    def sample(self, cycle, x, ovr, valid):
        self.x[cycle] = list(x)
        data = 0
        for m, value in enumerate(x):
            data |= (value & 0xFF) << (8 * m)
        self.set(cycle, fd_data=data, fd_ovr=ovr, fd_valid=valid)


def random_coef(rng):
    offset = rng.choice([O_MIN, O_MAX, 0, rng.randint(O_MIN, O_MAX), rng.randint(-40, 40)])
    gain = rng.choice([G_MIN, G_MAX, 8192, rng.randint(G_MIN, G_MAX), rng.randint(7000, 9400)])
    skew = rng.choice([S_MIN, S_MAX, 0, rng.randint(S_MIN, S_MAX), rng.randint(-200, 200)])
    return (offset, gain, skew)


def random_x(rng):
    if rng.random() < 0.1:
        return rng.choice([X_MIN, X_MAX])
    return rng.randint(X_MIN, X_MAX)


# ============================================================================
# Model
# ============================================================================

def run_model(stim, n_stat):
    """Returns the expected words and the number of commit boundary samples
    whose output tells the old set from the new one."""
    cycles = stim.cycles
    rows = stim.rows
    tile_id = stim.tile_id

    # Coefficient set of each sample, by fd cycle
    shadow = [RESET_SET] * 4
    current = [RESET_SET] * 4
    sample_set = [None] * cycles
    previous_set = [None] * cycles
    commit_samples = []
    for c in range(cycles):
        rst_q = c > 0 and rows[c - 1]["rst_n"] == 0
        sample_set[c] = list(current)
        if rst_q:
            shadow = [RESET_SET] * 4
            current = [RESET_SET] * 4
            continue
        row = rows[c]
        if row.get("ctl_commit", 0):
            previous = list(current)
            current = list(shadow)
            commit_samples.append(c + 1)
            if c + 1 < cycles:
                previous_set[c + 1] = previous
        if row.get("cb_valid", 0) and row.get("cb_tile", 0) == tile_id:
            word = row["cb_data"]
            coef = (signed(word, 10), (word >> 10) & 0x3FFF, signed(word >> 24, 12))
            shadow[row["cb_lane"]] = coef

    def sample_y(s, coefs):
        x = stim.x[s]
        return [lane_y(x[l:l + 9], coefs[l]) for l in range(4)]

    # T1 .. L7 and the q register (L8), advancing on enabled root edges
    q = [None] * cycles
    slots = [None] * (Q_DELAY - 1)
    q_now = (0, 0, 0)
    for c in range(cycles):
        q[c] = q_now
        rst_q = c > 0 and rows[c - 1]["rst_n"] == 0
        en_q = c > 0 and rows[c - 1]["ctl_clk_en"] == 1
        if not (rst_q or en_q):
            continue
        if rst_q:
            slots = [None] * (Q_DELAY - 1)
            q_now = (0, 0, 0)
            continue
        last = slots[-1]
        slots = [c if rows[c].get("fd_valid", 0) else None] + slots[:-1]
        if last is None:
            q_now = (0, 0, 0)
        else:
            ys = sample_y(last, sample_set[last])
            data = 0
            for l, y in enumerate(ys):
                data |= (y & 0x3FF) << (10 * l)
            q_now = (data, 1, rows[last].get("fd_ovr", 0))

    # Commit sensitivity: boundary samples whose y differs between sets
    sensitive = 0
    for s in commit_samples:
        if s < cycles and previous_set[s] is not None and rows[s].get("fd_valid", 0):
            if sample_y(s, previous_set[s]) != sample_y(s, sample_set[s]):
                sensitive += 1

    # Window sums, in sample terms
    def q_lane(cycle, lane):
        if cycle >= cycles:
            return 0
        return signed(q[cycle][0] >> (10 * lane), 10)

    def flag(cycle, name):
        return rows[cycle].get(name, 0) if cycle < cycles else 0

    def nb(cycle, name):
        return signed(flag(cycle, name), 10)

    def accepted(s):
        return s >= 0 and flag(s + 1, "fd_accept") == 1

    zero = dict(s1=0, s2=0, c=0, cp=0)
    sums = [dict(zero) for _ in range(4)]
    measured_live = 0
    visible_events = []
    reset_cycles = [c for c in range(1, cycles) if rows[c - 1]["rst_n"] == 0]
    for s in range(cycles):
        if s in reset_cycles:
            sums = [dict(zero) for _ in range(4)]
        if flag(s + 1, "ctl_wend"):
            closed = [dict(item) for item in sums]
            if n_stat == 2:
                for lane in range(4):
                    if lane % 2 != measured_live:
                        closed[lane] = dict(zero)
            visible_events.append((s + 1 + READ_DELAY, closed))
            sums = [dict(zero) for _ in range(4)]
        if not accepted(s):
            continue
        wnum = flag(s + 1, "ctl_wnum")
        measured_live = wnum
        pair = accepted(s + 1)
        y = [nb(s + NB_DELAY, "nb_q3_in")] + [q_lane(s + Q_DELAY, l) for l in range(4)]
        y += [nb(s + NB_DELAY, "nb_q0_in")]
        for lane in range(4):
            if n_stat == 2 and lane % 2 != wnum:
                continue
            own = y[lane + 1]
            entry = sums[lane]
            entry["s1"] += own
            entry["s2"] += own * own
            if pair:
                entry["c"] += own * y[lane + 2]
            if lane == 0 and tile_id == 0:
                prev_pair = accepted(s - 1)
            else:
                prev_pair = pair
            if prev_pair:
                entry["cp"] += own * y[lane]

    # Read-out register
    def rd_word(entry):
        word = (entry["s1"] & ((1 << 18) - 1)) | ((entry["s2"] & ((1 << 27) - 1)) << 18)
        word |= (entry["c"] & ((1 << 28) - 1)) << 45
        if n_stat == 2:
            word |= (entry["cp"] & ((1 << 28) - 1)) << 73
        return word

    visible = [dict(zero) for _ in range(4)]
    event_index = 0
    expect = []
    for c in range(cycles):
        while event_index < len(visible_events) and visible_events[event_index][0] <= c:
            visible = visible_events[event_index][1]
            event_index += 1
        if c >= 2 and rows[c - 2]["rst_n"] == 0:
            visible = [dict(zero) for _ in range(4)]
            rd = 0
        else:
            rd = rd_word(visible[rows[c - 1].get("rd_lane", 0)]) if c > 0 else 0
        data, valid, ovr = q[c]
        check = 1 if c >= 2 else 0
        expect.append(dict(q_data=data, q_valid=valid, q_ovr=ovr, rd_data=rd,
                           check_q=check, check_rd=check))
    return expect, sensitive


# ============================================================================
# Cases
# ============================================================================

def start_reset(stim, length=4):
    for c in range(length):
        stim.set(c, rst_n=0)


def write_set(stim, cycle, lane, coef, tile=None):
    stim.set(cycle, cb_valid=1, cb_tile=stim.tile_id if tile is None else tile,
             cb_lane=lane, cb_data=coef_word(coef))


def case_random(rng, tile_id):
    """Random samples, coefficients at and inside their limits, commits,
    writes to other tiles, valid gaps, clock gating and a reset."""
    cycles = 3000
    stim = Stimulus(cycles, tile_id)
    start_reset(stim)
    gate_closed = set(range(1400, 1430))
    for c in range(cycles):
        valid = 1 if rng.random() < 0.9 else 0
        x = [random_x(rng) for _ in range(12)]
        stim.sample(c, x, rng.randint(0, 15) if valid else 0, valid)
        stim.set(c, rd_lane=rng.randint(0, 3), nb_q0_in=rng.randint(0, 1023),
                 nb_q3_in=rng.randint(0, 1023))
        if c in gate_closed:
            stim.set(c, ctl_clk_en=0)
    # Writes and commits every 20 to 60 cycles
    c = 10
    while c < cycles - 40:
        # The root gate is closed in 1400..1430; writes and commits need it open
        if 1380 <= c + 6 <= 1440:
            c += 50
            continue
        for lane in range(4):
            if rng.random() < 0.8:
                write_set(stim, c + lane, lane, random_coef(rng))
        other = (tile_id + rng.randint(1, 7)) % 8
        write_set(stim, c + 4, rng.randint(0, 3), random_coef(rng), tile=other)
        if 2200 <= c + 6 <= 2240:
            c += 50
            continue
        stim.set(c + 6, ctl_commit=1)
        c += rng.randint(20, 60)
    # Reset in mid-traffic
    for c in range(2210, 2215):
        stim.set(c, rst_n=0)
    return stim


def case_commit(rng, tile_id):
    """Commits that change one quantity at a time, with random samples."""
    cycles = 1500
    stim = Stimulus(cycles, tile_id)
    start_reset(stim)
    for c in range(cycles):
        stim.sample(c, [random_x(rng) for _ in range(12)], 0, 1)
    coefs = [list(RESET_SET) for _ in range(4)]
    c = 12
    step = 0
    while c < cycles - 30:
        quantity = step % 3
        for lane in range(4):
            coef = random_coef(rng)
            coefs[lane][quantity] = coef[quantity]
            write_set(stim, c + lane, lane, tuple(coefs[lane]))
        stim.set(c + 5 + step % 4, ctl_commit=1)
        # Writes right after a commit must not reach the committed set
        for lane in range(4):
            scratch = random_coef(rng)
            write_set(stim, c + 6 + step % 4 + lane, lane, scratch)
            if rng.random() < 0.5:
                write_set(stim, c + 16 + lane, lane, tuple(coefs[lane]))
            else:
                coefs[lane] = list(scratch)
        step += 1
        c += rng.randint(22, 35)
    return stim


def case_window(rng, tile_id, n_stat):
    """Windows of random length with random accept, blackouts, window
    numbers, neighbour samples, and one window at the sums' limits."""
    cycles = 4000
    stim = Stimulus(cycles, tile_id)
    start_reset(stim, 6)
    limits_start, limits_end = 2000, 2500
    for c in range(cycles):
        if limits_start <= c < limits_end:
            stim.sample(c, [X_MIN] * 12, 0, 1)
            stim.set(c, nb_q0_in=0x200, nb_q3_in=0x200)
        else:
            stim.sample(c, [random_x(rng) for _ in range(12)], rng.randint(0, 15), 1)
            stim.set(c, nb_q0_in=rng.randint(0, 1023), nb_q3_in=rng.randint(0, 1023))
        stim.set(c, rd_lane=rng.randint(0, 3))
    # Coefficient sets, committed in the blackouts
    for lane in range(4):
        write_set(stim, 10 + lane, lane, random_coef(rng))
    stim.set(16, ctl_commit=1)
    for lane in range(4):
        write_set(stim, limits_start - 100 + lane, lane, (O_MAX, G_MAX, 0))
    stim.set(limits_start - 90, ctl_commit=1)
    # Windows: accept in fd cycle s + 1 for the sample of fd cycle s
    s = 60
    window = 0
    while s < cycles - 200:
        if s < limits_start <= s + 400:
            s = limits_start
            length = 256
            density = 1.0
        else:
            length = rng.randint(20, 80)
            density = 0.8
        count = 0
        while count < length and s < cycles - 200:
            take = rng.random() < density
            stim.set(s + 1, fd_accept=1 if take else 0, ctl_wnum=window % 2)
            count += 1 if take else 0
            s += 1
        # s is W+1, the first sample after the window
        stim.set(s + 1, ctl_wend=1, ctl_wnum=(window + 1) % 2)
        window += 1
        blackout = rng.choice([8, 20, 119])
        for b in range(blackout):
            stim.set(s + 1 + b, ctl_wnum=window % 2)
        s += blackout
    return stim


# ============================================================================
# Output
# ============================================================================

def write_case(stim, expect, outdir, n_stat):
    os.makedirs(outdir, exist_ok=True)
    with open(os.path.join(outdir, "stim.hex"), "w") as out:
        for row in stim.rows:
            out.write("%0*x\n" % (STIM_DIGITS, pack(STIM_FIELDS, row)))
    with open(os.path.join(outdir, "expect.hex"), "w") as out:
        for row in expect:
            out.write("%0*x\n" % (EXPECT_DIGITS, pack(EXPECT_FIELDS, row)))
    with open(os.path.join(outdir, "params.hex"), "w") as out:
        out.write("%08x\n%08x\n" % (stim.cycles, n_stat))


def main():
    case, n_stat, tile_id, seed, outdir = sys.argv[1:6]
    n_stat = int(n_stat)
    tile_id = int(tile_id)
    rng = random.Random(int(seed))
    if case == "random":
        stim = case_random(rng, tile_id)
    elif case == "commit":
        stim = case_commit(rng, tile_id)
    elif case == "window":
        stim = case_window(rng, tile_id, n_stat)
    else:
        sys.exit("unknown case " + case)
    expect, sensitive = run_model(stim, n_stat)
    write_case(stim, expect, outdir, n_stat)
    print("MODEL %s n_stat=%d tile=%d cycles=%d commit_sensitive=%d"
          % (case, n_stat, tile_id, stim.cycles, sensitive))


if __name__ == "__main__":
    main()
