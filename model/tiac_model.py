# ============================================================================
# tiac_model.py : bit-exact cycle-level model of the engine
# ============================================================================
"""Bit-exact, cycle-level reference model of Puppis-TIAC at its ports.

The model follows the Puppis-TIAC specification and the register map of the
Puppis-TIAC interface. Cycle n is the clk cycle in which word n of the
stimulus is applied. Sample n is the set of 32 samples presented in cycle n.

Reset timing
------------
The internal compute reset is high in every cycle c in which ``rst_n`` is low
in cycle c, c-1, c-2 or c-3 (asynchronous assertion; release through a
two-flop synchronizer and one distribution register, RESET_SYNC = 3 cycles).
With r the first cycle of ``rst_n`` high, the internal reset is low from cycle
r+3.
Sample n is valid when ``adc_valid`` and ``link_active`` are high in cycle n
and the internal reset is low in cycle n. A sample is lost, and its output
cycle shows 0, when the internal reset is high in any of cycles n+1 to n+9
(the tile registers the reset once more, so a reset first high in cycle n+10
no longer reaches the sample). Sample n is not accepted when the internal
reset is high in cycle n+2, where the time base decides it.
The ring node is taken to be in reset from the fall of ``ring_rst_n`` until
25 cycles after its rise.

Ring access timing
------------------
A ring operation that the bench starts in clk cycle X takes effect in the
compute domain in cycle X + land (64 by default). A write of CTRL, STEP or AVG
reaches the compute-domain copy in cycle X + settle (160 by default). A
``ring_rst_n`` pulse returns the compute-domain copy to the reset values in
cycle release + 40. A spur pass ends spur_cycles (1700) after its start.

The exact cycles depend on the ring and crossing logic, so the vector
generator places every operation where the landing cycle cannot change any
output or compared read value:

- compute-domain accesses are placed so that every landing cycle in X+20 to
  X+160 lies outside W-20 to W+140 of every window end W, outside every
  compute reset, and at least 250 cycles after the previous operation;
- settings writes are placed so that no update start (W+21) falls in X+20 to
  X+300, and a ``ring_rst_n`` pulse so that none falls between its fall and
  160 cycles after its rise;
- a commit request with the link down lands at least 100 cycles after the
  link fell and 150 cycles before it rises; a request with the link up is
  merged into the next window update, and the link stays up until then;
- LTS reads land after the SRAM clear (release + 39 and later, r + 3 + 32
  cycles of clear and 4 of margin);
- SPUR reads land at least 3000 cycles after the pass start;
- no operation meets a ``ring_rst_n`` pulse: it starts at least 250 cycles
  before the fall or at least 26 cycles after the rise.

Responses: a read returns the register value, a write returns the written
16-bit data, and any access that lands while the compute domain is in reset
returns 0 with no effect. A request that names another node is forwarded
unchanged, so its expected data is the data word sent.

The generator checks the rule by running the model with the landing, settle
and pass lengths at both ends of these spans and requiring identical outputs,
compared responses and windows.
"""

import bisect
import heapq
import math
from dataclasses import dataclass

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

LANES           = 32
TAPS            = (117, -45, 18, -5)
LATENCY         = 11
WINDOW_LEN      = 256
COMMIT_DELAY    = 120
UPDATE_START    = 21
UPDATE_END      = 121
RESET_HOLD      = 48
RESET_SYNC      = 3
DRAIN_CYCLES    = 16
CLEAR_CYCLES    = 32

Y_MIN, Y_MAX    = -512, 511
O_MIN, O_MAX    = -512, 511
G_MIN, G_MAX    = 0, 16383
S_MIN, S_MAX    = -2048, 2047
FINE_BITS       = 8
MO_MIN, MO_MAX  = -131072, 131071
MG_MIN, MG_MAX  = 0, 4194303
MS_MIN, MS_MAX  = -524288, 524287
GAIN_ONE        = 8192
MASTER_GAIN_ONE = GAIN_ONE << FINE_BITS

LTS_W           = 46
SPUR_BINS       = 16

ID_VALUE        = 0x7AC1

# Statistics units per tile, as the RTL package sets it
STAT_UNITS      = 2
CTRL_RESET      = 0x0007
STEP_RESET      = 0x0444
AVG_RESET       = 0x0004

ADDR_ID         = 0x000
ADDR_CTRL       = 0x001
ADDR_STEP       = 0x002
ADDR_AVG        = 0x003
ADDR_CMD        = 0x004
ADDR_STATUS     = 0x005
ADDR_WINDOWS    = 0x006
ADDR_COMMITS    = 0x007
ADDR_OVERLOADS  = 0x008
ADDR_COEF       = 0x100
ADDR_LTS        = 0x200
ADDR_SPUR       = 0x400

RING_MASKS      = {ADDR_CTRL: 0x0007, ADDR_STEP: 0x0FFF, ADDR_AVG: 0x000F}
RING_RESETS     = {ADDR_CTRL: CTRL_RESET, ADDR_STEP: STEP_RESET,
                   ADDR_AVG: AVG_RESET}
RING_RESET_TAIL = 25

# Ring operations that a reset meets (RingOp.meets)
MEETS_NONE       = 0
MEETS_RST        = 1
MEETS_RING_RESET = 2
MEETS_RING_HELD  = 3

# Spur bin coefficients, round(16384 cos) and round(16384 sin)
SPUR_COS = [math.floor(16384 * math.cos(2 * math.pi * m / 32) + 0.5)
            for m in range(32)]
SPUR_SIN = [math.floor(16384 * math.sin(2 * math.pi * m / 32) + 0.5)
            for m in range(32)]


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def sat(value, low, high):
    return max(low, min(high, value))


def lead1(value):
    if value <= 0:
        return 0
    return value.bit_length() - 1


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def round_master(master, low, high):
    return sat((master + 128) >> FINE_BITS, low, high)


# ----------------------------------------------------------------------------
# Lane function
# ----------------------------------------------------------------------------

def lane_scalar(taps9, offset, gain, skew):
    """One lane's corrected sample from raw samples of lanes k-4..k+4."""
    x = taps9[4]
    e = 4 * x - offset
    u = e * gain
    d = 0
    for j, tap in enumerate(TAPS, start=1):
        d += tap * (taps9[4 + j] - taps9[4 - j])
    v = skew * d
    w = 8 * u - v + (1 << 15)
    return sat(w >> 16, Y_MIN, Y_MAX)


def lane_terms(taps9, offset, gain, skew):
    """Every intermediate of the lane function, for width checks."""
    x = taps9[4]
    e = 4 * x - offset
    u = e * gain
    p = [taps9[4 + j] - taps9[4 - j] for j in range(1, 5)]
    d = sum(tap * pj for tap, pj in zip(TAPS, p))
    v = skew * d
    w = 8 * u - v + (1 << 15)
    y = sat(w >> 16, Y_MIN, Y_MAX)
    return {"e": e, "u": u, "p": p, "d": d, "v": v, "w": w, "y": y}


def extend_rows(samples, low, high):
    """Rows low..high-1 with lanes -4..35; neighbour rows wrap into n-1, n+1."""
    count = high - low
    total = samples.shape[0]
    ext = np.zeros((count, LANES + 8), dtype=np.int64)
    ext[:, 4:36] = samples[low:high]

    # Lanes 28..31 of the previous sample
    first = max(low, 1)
    ext[first - low:, 0:4] = samples[first - 1:high - 1, 28:32]

    # Lanes 0..3 of the next sample
    last = min(high, total - 1)
    if last > low:
        ext[:last - low, 36:40] = samples[low + 1:last + 1, 0:4]
    return ext


def lane_block(ext, offset, gain, skew):
    """Corrected samples of rows of lanes -4..35 with one coefficient set."""
    x = ext[:, 4:36]
    e = 4 * x - offset
    u = e * gain
    d = np.zeros_like(x)
    for j, tap in enumerate(TAPS, start=1):
        d += tap * (ext[:, 4 + j:36 + j] - ext[:, 4 - j:36 - j])
    v = skew * d
    w = 8 * u - v + (1 << 15)
    return np.clip(w >> 16, Y_MIN, Y_MAX)


# ----------------------------------------------------------------------------
# Stimulus and ring operations
# ----------------------------------------------------------------------------

@dataclass
class Stimulus:
    data: np.ndarray
    ovr: np.ndarray
    valid: np.ndarray
    link: np.ndarray
    rst_n: np.ndarray
    ring_rst_n: np.ndarray

    @property
    def cycles(self):
        return self.data.shape[0]


@dataclass
class RingOp:
    cycle: int
    write: bool
    address: int
    data: int = 0
    node: int = 0
    compare: bool = True
    # 0: normal; 1: a compute reset meets the transfer; 2: a ring reset
    # meets the transfer; 3: sent while the ring node is in reset
    meets: int = 0


@dataclass
class RingTiming:
    land: int = 64
    settle: int = 160
    ring_reset_settle: int = 40
    spur_cycles: int = 1700


@dataclass
class Window:
    index: int
    epoch: int
    first: int
    last: int


@dataclass
class TimeBase:
    reset_high: np.ndarray
    valid: np.ndarray
    good: np.ndarray
    lost: np.ndarray
    accepted: np.ndarray
    windows: list
    releases: list
    assertions: list
    epoch: np.ndarray


def reset_high(rst_n):
    """Internal compute reset per cycle: asynchronous assert, release after
    RESET_SYNC cycles of rst_n high."""
    port = np.asarray(rst_n, dtype=bool)
    cycles = port.shape[0]
    settled = np.ones(cycles, dtype=bool)
    for back in range(RESET_SYNC + 1):
        settled[back:] &= port[:cycles - back]
        settled[:back] = False
    return ~settled


def ring_reset_spans(ring_rst_n):
    """(fall, rise) of every ring reset pulse; a pulse open at the end rises at the end."""
    port = np.asarray(ring_rst_n, dtype=bool)
    spans = []
    start = None
    for cycle, level in enumerate(port):
        if not level and start is None:
            start = cycle
        if level and start is not None:
            spans.append((start, cycle))
            start = None
    if start is not None:
        spans.append((start, port.shape[0]))
    return spans


def timebase(stim):
    """Valid, good, accepted samples and window ends, from the stimulus alone."""
    cycles = stim.cycles
    high = reset_high(stim.rst_n)
    valid = np.asarray(stim.valid, bool) & np.asarray(stim.link, bool) & ~high
    good = valid & ~np.asarray(stim.ovr, bool).any(axis=1)

    # Samples in flight when the reset rises are lost
    running = np.concatenate([[0], np.cumsum(high)])
    index = np.arange(cycles)
    ahead = running[np.minimum(index + LATENCY - 1, cycles)]
    lost = ahead - running[np.minimum(index + 1, cycles)] > 0

    port = np.asarray(stim.rst_n, dtype=bool)
    releases = [c for c in range(1, cycles) if port[c] and not port[c - 1]]
    assertions = [0] + [c for c in range(1, cycles) if high[c] and not high[c - 1]]
    epoch = np.cumsum(np.isin(np.arange(cycles), assertions))

    accepted = np.zeros(cycles, dtype=bool)
    windows = []
    release = None
    count = 0
    index = 0
    first = 0
    blackout_end = -1
    good_list = good.tolist()
    for n in range(cycles):
        if high[n]:
            count = 0
            index = 0
            blackout_end = -1
            if port[n] and (n == 0 or not port[n - 1]):
                release = n
            continue
        if release is None or n < release + RESET_HOLD or n <= blackout_end:
            continue
        if n + 1 >= cycles:
            continue
        if not (good_list[n - 1] and good_list[n] and good_list[n + 1]):
            continue
        if n + 2 < cycles and high[n + 2]:
            continue
        accepted[n] = True
        if count == 0:
            first = n
        count += 1
        if count == WINDOW_LEN:
            windows.append(Window(index, int(epoch[n]), first, n))
            index += 1
            count = 0
            blackout_end = n + COMMIT_DELAY - 1
    return TimeBase(high, valid, good, lost, accepted, windows, releases,
                    assertions, epoch)


# ----------------------------------------------------------------------------
# Adaptation
# ----------------------------------------------------------------------------

def window_sums(y, accepted, first, last):
    """S1, S2, C of every lane over one window (C of lane 31 wraps to n+1)."""
    rows = y[first:last + 1].astype(np.int64)
    acc = accepted[first:last + 1]
    s1 = rows[acc].sum(axis=0)
    s2 = (rows[acc] ** 2).sum(axis=0)

    # Pair index n counts when samples n and n+1 are both accepted
    pair = acc[:-1] & acc[1:]
    here = rows[:-1][pair]
    nxt = rows[1:][pair]
    c = np.zeros(LANES, dtype=np.int64)
    c[:31] = (here[:, :31] * here[:, 1:32]).sum(axis=0)
    c[31] = (here[:, 31] * nxt[:, 0]).sum()
    return [int(v) for v in s1], [int(v) for v in s2], [int(v) for v in c]


def measured_lanes(n_stat, index):
    if n_stat == 4:
        return list(range(LANES))
    parity = index % 2
    return [k for k in range(LANES) if k % 2 == parity]


def update_law(masters, sums, measured, settings, n_stat, parity, history):
    """One window update of the masters (specification 5.4); returns a record."""
    s1, s2, c = sums
    adapt, mu_o, mu_g, mu_s = settings
    mo, mg, ms = masters
    shift = int(math.log2(len(measured)))
    p = sum(s2[k] for k in measured) >> shift
    q = sum(s2[k] - c[k] for k in measured) >> shift
    if n_stat == 2:
        p_other, q_other = history.get(1 - parity, (p, q))
        p_ref = (p + p_other) >> 1
        q_ref = (q + q_other) >> 1
        history[parity] = (p, q)
    else:
        p_ref = p
        q_ref = q
    sh_g = max(0, lead1(p_ref) + mu_g - 20)
    sh_s = max(0, lead1(q_ref) + mu_s - 17)

    # Steps of the measured lanes
    for k in measured:
        if adapt & 1:
            mo[k] = sat(mo[k] + (s1[k] >> mu_o), MO_MIN, MO_MAX)
        if adapt & 2:
            mg[k] = sat(mg[k] + ((p_ref - s2[k]) >> sh_g), MG_MIN, MG_MAX)
        if adapt & 4:
            c_prev = c[k - 1] if k > 0 else c[31]
            ms[k] = sat(ms[k] + ((c[k] - c_prev) >> sh_s), MS_MIN, MS_MAX)

    # Re-centring of the mean gain and skew
    if adapt & 2:
        correction = (sum(mg) >> 5) - MASTER_GAIN_ONE
        for k in range(LANES):
            mg[k] = sat(mg[k] - correction, MG_MIN, MG_MAX)
    if adapt & 4:
        correction = sum(ms) >> 5
        for k in range(LANES):
            ms[k] = sat(ms[k] - correction, MS_MIN, MS_MAX)
    return {"P": p, "Q": q, "Pref": p_ref, "Qref": q_ref,
            "sh_g": sh_g, "sh_s": sh_s}


def rounded_set(masters):
    mo, mg, ms = masters
    offset = np.array([round_master(m, O_MIN, O_MAX) for m in mo], np.int64)
    gain = np.array([round_master(m, G_MIN, G_MAX) for m in mg], np.int64)
    skew = np.array([round_master(m, S_MIN, S_MAX) for m in ms], np.int64)
    return offset, gain, skew


def reset_masters():
    return ([0] * LANES, [MASTER_GAIN_ONE] * LANES, [0] * LANES)


def lts_step(old, window_sum, depth):
    return wrap_signed(old + window_sum - (old >> depth), LTS_W)


def spur_energy_code(energy):
    """16-bit float: leading-one position over ten bits below it."""
    if energy == 0:
        return 0
    top = lead1(energy)
    if top >= 10:
        mantissa = (energy >> (top - 10)) & 0x3FF
    else:
        mantissa = (energy << (10 - top)) & 0x3FF
    return (top << 10) | mantissa


def spur_results(bank):
    """SPUR(q, b) codes of one bank of long-term sums (specification 6)."""
    results = {}
    limit = (1 << 23) - 1
    for q in range(3):
        v = [bank[q][k] >> 22 for k in range(LANES)]
        for b in range(1, SPUR_BINS + 1):
            real = sum(v[k] * SPUR_COS[(b * k) % 32] for k in range(LANES))
            imag = sum(v[k] * SPUR_SIN[(b * k) % 32] for k in range(LANES))
            r = sat(real >> 14, -limit - 1, limit)
            i = sat(imag >> 14, -limit - 1, limit)
            results[(q, b)] = spur_energy_code(r * r + i * i)
    return results


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

# Event kinds, in the order they act within one cycle
EV_RESET        = 0
EV_RING_RESET   = 1
EV_SETTINGS     = 2
EV_SPUR_END     = 3
EV_RING         = 4
EV_UPDATE       = 5
EV_COMMIT       = 6


@dataclass
class Result:
    cor_data: np.ndarray
    cor_valid: np.ndarray
    cor_ovr: np.ndarray
    compare: np.ndarray
    y: np.ndarray
    responses: list
    windows: list
    updates: list
    timebase: TimeBase
    masters: tuple
    banks: list
    newest: int
    spur: dict
    first_valid: int


class TiacModel:
    """Whole engine at its ports; run() plays one stimulus with its ring operations."""

    def __init__(self, n_stat=None, node_id=0, timing=None):
        if n_stat is None:
            n_stat = STAT_UNITS
        if n_stat not in (2, 4):
            raise ValueError("N_STAT must be 2 or 4")
        self.n_stat = n_stat
        self.node_id = node_id
        self.timing = timing or RingTiming()

    # Compute-domain state cleared by rst_n
    def _clear_compute(self):
        self.masters = reset_masters()
        self.banks = [[[0] * LANES for _ in range(3)] for _ in range(2)]
        self.newest = 0
        self.holding = 0
        self.history = {}
        self.count_windows = 0
        self.count_commits = 0
        self.commit_pending = False
        self.spur = {(q, b): 0 for q in range(3) for b in range(1, 17)}
        self.spur_active = False
        self.spur_bank = 0
        self.spur_snapshot = None
        self.spur_serial += 1
        self.busy_until = -1

    def run(self, stim, ring_ops=(), compare_from=None):
        tb = timebase(stim)
        cycles = stim.cycles
        self.tb = tb
        self.stim = stim
        self.spur_serial = 0
        self._clear_compute()
        self.ring_regs = dict(RING_RESETS)
        self.settings = dict(RING_RESETS)
        self.epoch_now = 0

        # Samples with invalid cycles zeroed, as feeder stage 1 does
        self.samples = np.where(tb.valid[:, None], stim.data, 0).astype(np.int64)
        self.y = np.zeros((cycles, LANES), dtype=np.int64)
        self.done = 0
        self.schedule = [(0,) + rounded_set(reset_masters())]
        self.starts = [0]

        # Overload cycles counted on valid samples
        ovr_any = np.asarray(stim.ovr, bool).any(axis=1) & tb.valid
        self.ovr_cum = np.concatenate([[0], np.cumsum(ovr_any)])
        self.epoch_start = 0

        # Ring node reset spans
        self.ring_spans = ring_reset_spans(stim.ring_rst_n)

        events = []
        serial = 0

        def push(cycle, kind, payload=None):
            nonlocal serial
            heapq.heappush(events, (cycle, kind, serial, payload))
            serial += 1

        for a in tb.assertions:
            push(a, EV_RESET, a)
        for fall, rise in self.ring_spans:
            push(fall, EV_RING_RESET, (fall, rise))
            effect = max(fall, rise + self.timing.ring_reset_settle)
            push(effect, EV_SETTINGS, ("reset", None))
        for number, op in enumerate(ring_ops):
            push(op.cycle + self.timing.land, EV_RING, (number, op))
        for window in tb.windows:
            push(window.last + UPDATE_START, EV_UPDATE, window)

        self.responses = [None] * len(ring_ops)
        self.updates = []
        self.committed = []
        while events:
            cycle, kind, _, payload = heapq.heappop(events)
            if cycle >= cycles:
                continue
            if kind == EV_RESET:
                self._reset(cycle)
            elif kind == EV_RING_RESET:
                self.ring_regs = dict(RING_RESETS)
            elif kind == EV_SETTINGS:
                action, value = payload
                if action == "reset":
                    self.settings = dict(RING_RESETS)
                else:
                    self.settings[action] = value
            elif kind == EV_SPUR_END:
                if payload == self.spur_serial and self.spur_active:
                    self.spur = spur_results(self.spur_snapshot)
                    self.spur_active = False
            elif kind == EV_RING:
                number, op = payload
                self.responses[number] = self._ring(cycle, op, push)
            elif kind == EV_UPDATE:
                if payload.epoch == self.epoch_now:
                    self._update(cycle, payload, push)
            elif kind == EV_COMMIT:
                window, epoch, coef = payload
                if epoch == self.epoch_now:
                    self._apply(cycle, coef)
                    self.count_commits += 1
                    self.committed.append(window)

        self._compute_y(cycles - 1)
        return self._outputs(tb, stim, compare_from)

    # Coefficient schedule and corrected samples
    def _apply(self, first_sample, coef):
        if first_sample < self.done:
            raise RuntimeError("coefficient change after its samples were used")
        self.schedule.append((first_sample,) + tuple(coef))
        self.starts.append(first_sample)

    def _compute_y(self, upto):
        cycles = self.samples.shape[0]
        upto = min(upto, cycles - 1)
        while self.done <= upto:
            slot = bisect.bisect_right(self.starts, self.done) - 1
            end = upto + 1
            if slot + 1 < len(self.starts):
                end = min(end, self.starts[slot + 1])
            _, offset, gain, skew = self.schedule[slot]
            ext = extend_rows(self.samples, self.done, end)
            self.y[self.done:end] = lane_block(ext, offset, gain, skew)
            self.done = end

    # Compute reset
    def _reset(self, cycle):
        self.epoch_now = int(self.tb.epoch[cycle])
        self._clear_compute()
        self._apply(max(cycle, self.done), rounded_set(reset_masters()))
        self.epoch_start = cycle

    def _in_reset(self, cycle):
        if cycle >= self.tb.reset_high.shape[0]:
            return False
        return bool(self.tb.reset_high[cycle])

    # Window update
    def _update(self, cycle, window, push):
        self._compute_y(window.last)
        sums = window_sums(self.y, self.tb.accepted, window.first, window.last)
        measured = measured_lanes(self.n_stat, window.index)
        ctrl = self.settings[ADDR_CTRL] & 0x7
        step = self.settings[ADDR_STEP]
        depth = self.settings[ADDR_AVG] & 0xF
        settings = (ctrl, step & 0xF, (step >> 4) & 0xF, (step >> 8) & 0xF)

        # Long-term sums, with the spur hold rule
        read = self.newest
        write = 1 - read
        if self.spur_active and write == self.spur_bank:
            write = read
        for q in range(3):
            for k in range(LANES):
                old = self.banks[read][q][k]
                if k in measured:
                    self.banks[write][q][k] = lts_step(old, sums[q][k], depth)
                else:
                    self.banks[write][q][k] = old
        self.newest = write

        record = update_law(self.masters, sums, measured, settings,
                            self.n_stat, window.index % 2, self.history)
        record.update({"W": window.last, "index": window.index,
                       "sums": sums, "measured": measured,
                       "settings": settings,
                       "masters": tuple(list(m) for m in self.masters),
                       "read_bank": read, "write_bank": write,
                       "held": self.spur_bank if self.spur_active else None,
                       "lts": [list(self.banks[write][q]) for q in range(3)]})
        self.updates.append(record)
        self.count_windows += 1
        self.commit_pending = False
        self.busy_until = window.last + UPDATE_END
        coef = rounded_set(self.masters)
        push(window.last + COMMIT_DELAY, EV_COMMIT,
             (window, self.epoch_now, coef))

    # Ring operation landing in cycle t
    def _ring(self, t, op, push):
        if op.node != self.node_id:
            return op.data & 0xFFFF
        # The node ignores a packet that arrives while it is in reset
        if op.meets == MEETS_RING_HELD:
            return 0
        for fall, rise in self.ring_spans:
            if op.meets == MEETS_RING_RESET:
                break
            if fall <= t <= rise + RING_RESET_TAIL:
                raise RuntimeError(f"ring operation at {op.cycle} meets a ring reset")
        address = op.address
        if address in RING_MASKS:
            if op.write:
                value = op.data & RING_MASKS[address]
                self.ring_regs[address] = value
                push(op.cycle + self.timing.settle, EV_SETTINGS, (address, value))
                return op.data & 0xFFFF
            return self.ring_regs[address]
        # ID lives in the ring domain and answers during a compute reset
        if address == ADDR_ID and not op.write:
            return ID_VALUE
        if self._in_reset(t):
            return 0
        if op.write:
            self._ring_write(t, address, op.data & 0xFFFF, push)
            return op.data & 0xFFFF
        return self._ring_read(t, address)

    def _ring_write(self, t, address, data, push):
        mo, mg, ms = self.masters
        if address == ADDR_CMD:
            if data & 1:
                self._commit_request(t)
            if data & 2 and not self.spur_active:
                self.spur_active = True
                self.spur_bank = self.newest
                self.spur_snapshot = [list(self.banks[self.newest][q])
                                      for q in range(3)]
                push(t + self.timing.spur_cycles, EV_SPUR_END, self.spur_serial)
        elif ADDR_COEF <= address < ADDR_COEF + 4 * LANES:
            lane = (address - ADDR_COEF) >> 2
            part = address & 3
            if part == 0:
                mo[lane] = wrap_signed(data, 10) << FINE_BITS
            elif part == 1:
                mg[lane] = (data & 0x3FFF) << FINE_BITS
            elif part == 2:
                ms[lane] = wrap_signed(data, 12) << FINE_BITS

    def _commit_request(self, t):
        link = np.asarray(self.stim.link, bool)
        drained = DRAIN_CYCLES <= t < link.shape[0]
        drained = drained and not link[t - DRAIN_CYCLES:t + 1].any()
        if drained and t > self.busy_until:
            self._apply(t + 1, rounded_set(self.masters))
            self.count_commits += 1
            self.busy_until = t + 40
        else:
            self.commit_pending = True

    def _ring_read(self, t, address):
        mo, mg, ms = self.masters
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_STATUS:
            return self._status(t)
        if address == ADDR_WINDOWS:
            return self.count_windows & 0xFFFF
        if address == ADDR_COMMITS:
            return self.count_commits & 0xFFFF
        if address == ADDR_OVERLOADS:
            start = self.epoch_start
            count = self.ovr_cum[min(t, len(self.ovr_cum) - 1)] - self.ovr_cum[start]
            return int(count) & 0xFFFF
        if ADDR_COEF <= address < ADDR_COEF + 4 * LANES:
            lane = (address - ADDR_COEF) >> 2
            part = address & 3
            if part == 0:
                return to_field(round_master(mo[lane], O_MIN, O_MAX), 10)
            if part == 1:
                return round_master(mg[lane], G_MIN, G_MAX)
            if part == 2:
                return to_field(round_master(ms[lane], S_MIN, S_MAX), 12)
            return 0
        if ADDR_LTS <= address < ADDR_LTS + 16 * LANES:
            lane = (address - ADDR_LTS) >> 4
            q = (address >> 2) & 3
            word = address & 3
            if q == 3 or word == 3:
                return 0
            if word == 0:
                self.holding = self.banks[self.newest][q][lane]
                return self.holding & 0xFFFF
            if word == 1:
                return (self.holding >> 16) & 0xFFFF
            return (self.holding >> 32) & 0xFFFF
        if ADDR_SPUR <= address < ADDR_SPUR + 48:
            q = (address - ADDR_SPUR) >> 4
            b = address & 15
            return self.spur.get((q, b), 0)
        return 0

    def _status(self, t):
        link = bool(self.stim.link[min(t, self.stim.cycles - 1)])
        busy = t <= self.busy_until
        release = max([r for r in self.tb.releases if r <= t], default=-100)
        clear = release + RESET_SYNC <= t < release + RESET_SYNC + CLEAR_CYCLES
        value = int(link)
        value |= int(busy) << 1
        value |= int(self.spur_active) << 2
        value |= int(clear) << 3
        value |= self.newest << 4
        value |= self.spur_bank << 5
        value |= int(self.spur_active) << 6
        value |= int(self.commit_pending) << 7
        return value

    # Port values of every cycle
    def _outputs(self, tb, stim, compare_from):
        cycles = stim.cycles
        shown = tb.valid & ~tb.lost
        cor_data = np.zeros((cycles, LANES), dtype=np.int64)
        cor_ovr = np.zeros((cycles, LANES), dtype=bool)
        cor_valid = np.zeros(cycles, dtype=bool)
        source = np.arange(cycles - LATENCY)
        keep = shown[source]
        cor_valid[LATENCY:] = keep
        cor_data[LATENCY:] = np.where(keep[:, None], self.y[source], 0)
        cor_ovr[LATENCY:] = keep[:, None] & np.asarray(stim.ovr, bool)[source]

        # Compare from the first release of rst_n unless told otherwise
        compare = np.zeros(cycles, dtype=bool)
        if compare_from is None and tb.releases:
            compare_from = tb.releases[0]
        if compare_from is not None:
            compare[compare_from:] = True
        valid_cycles = np.flatnonzero(tb.valid)
        first_valid = int(valid_cycles[0]) if valid_cycles.size else 0
        return Result(cor_data, cor_valid, cor_ovr, compare, self.y,
                      self.responses, list(self.committed), self.updates, tb,
                      self.masters, self.banks, self.newest, self.spur,
                      first_valid)
