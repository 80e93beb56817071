# ============================================================================
# vectors.py : bench vector generator for every run
# ============================================================================
"""Writes the bench vectors of the Puppis-TIAC verification plan, section 3.

    python3 model/vectors.py --out build/vectors            every run
    python3 model/vectors.py --out build/vectors --run ring one run

Each run is described by tests/cases/NAME.toml. The generator builds the
stimulus, places the ring operations, runs the model at the nominal ring
timing and at both ends of its spans (see the tiac_model docstring), and
stops with an error when a placement rule is broken or a compared value
depends on the ring timing.
"""

import argparse
import sys
import time
import tomllib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from stimulus import quiet_stimulus, sample_stream, tone_set  # noqa: E402
from tiac_model import (STAT_UNITS, ADDR_AVG, ADDR_CTRL, ADDR_LTS, ADDR_SPUR,  # noqa: E402
                        ADDR_STEP, CLEAR_CYCLES, COMMIT_DELAY, LANES, MEETS_NONE,
                        MEETS_RING_HELD, MEETS_RING_RESET, MEETS_RST, RESET_SYNC,
                        UPDATE_START, RingOp, RingTiming, TiacModel, ring_reset_spans,
                        timebase)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
RUNS = ["workload", "linkdown", "overload", "ring", "reset", "saturation",
        "scan", "smallsignal", "anticorr", "resets"]

# Ring timing spans, in clk cycles after the start of an operation
LAND_EARLY      = 20
LAND_LATE       = 160
SETTLE_LATE     = 300
RING_RESET_LATE = 160
OP_SPACING      = 250
ZONE_BEFORE     = 20
ZONE_AFTER      = 140
SPUR_READ_AFTER = 3000
COMMIT_LINK_FELL = 100
COMMIT_LINK_RISE = 150

TIMINGS = {
    "nominal": RingTiming(),
    "early":   RingTiming(land=LAND_EARLY, settle=LAND_EARLY,
                          ring_reset_settle=-10 ** 9, spur_cycles=1550),
    "late":    RingTiming(land=LAND_LATE, settle=SETTLE_LATE,
                          ring_reset_settle=RING_RESET_LATE,
                          spur_cycles=3000),
}

SETTINGS_ADDRESSES = (ADDR_CTRL, ADDR_STEP, ADDR_AVG)

MEETS = {"rst_n": MEETS_RST, "ring_rst_n": MEETS_RING_RESET,
         "ring_reset_held": MEETS_RING_HELD}


class PlacementError(Exception):
    pass


# ----------------------------------------------------------------------------
# Case file to stimulus
# ----------------------------------------------------------------------------

def lane_list(values, name):
    values = list(values)
    if len(values) != LANES:
        raise ValueError(f"{name} needs {LANES} values")
    return values


def build_stimulus(case):
    cycles = case["cycles"]
    stim = quiet_stimulus(cycles)

    # Signal and mismatch
    signal = case.get("signal", {})
    if "tones" in signal:
        tones = [tuple(t) for t in signal["tones"]]
    else:
        tones = tone_set(signal.get("rms", 32.0), signal.get("count", 6),
                         signal.get("fmax", 0.35), signal.get("seed", 1))
    mismatch = case.get("mismatch", {})
    offset = lane_list(mismatch.get("offset", [0.0] * LANES), "offset")
    gain = lane_list(mismatch.get("gain", [0.0] * LANES), "gain")
    skew = lane_list(mismatch.get("skew", [0.0] * LANES), "skew")
    stim.data[:] = sample_stream(cycles, tones, offset, gain, skew)
    stim.valid[:] = True

    # Explicit sample rows
    for row in case.get("rows", []):
        stim.data[row["cycle"]] = lane_list(row["data"], "row")

    # Port events as [start, end) spans
    events = case.get("events", {})
    for start, end in events.get("rst_n_low", []):
        stim.rst_n[start:end] = False
    for start, end in events.get("ring_rst_n_low", []):
        stim.ring_rst_n[start:end] = False
    for start, end in events.get("valid_low", []):
        stim.valid[start:end] = False
    for start, end in events.get("link_low", []):
        stim.link[start:end] = False
    for burst in case.get("overload", []):
        start = burst["start"]
        end = start + burst.get("length", 1)
        for lane in burst["lanes"]:
            stim.ovr[start:end, lane] = True
    return stim


# ----------------------------------------------------------------------------
# Reset sweeps
# ----------------------------------------------------------------------------
# A sweep asserts one reset at every offset of a ring transfer: event i
# starts a read in cycle X_i and pulls the reset low from X_i + offset + i.
# A compute sweep is placed on absolute cycles, because its resets move the
# window ends. A ring sweep is placed after window ends (a ring reset leaves
# them where they are), one event every second window, with a settings write
# in the window between, so that each ring reset also returns a changed
# setting to its reset value.

def compute_sweep(sweep, stim):
    entries = []
    for i in range(sweep["count"]):
        start = sweep["start"] + i * sweep["spacing"]
        fall = start + sweep.get("offset", 0) + i
        stim.rst_n[fall:fall + sweep["length"]] = False
        entries.append({"cycle": start, "address": sweep["address"],
                        "expect": sweep["expect"], "meets": "rst_n"})
    return entries


def ring_sweep(sweep, tb, stim):
    entries = []
    windows = [w.last for w in tb.windows]
    first = next(i for i, w in enumerate(windows) if w > sweep["from_cycle"])
    for i in range(sweep["count"]):
        index = first + 2 * i
        if index + 1 >= len(windows):
            raise PlacementError(f"ring sweep event {i} needs window {index + 1}")
        setting = sweep["setting"]
        entries.append({"cycle": windows[index] + setting["after"],
                        "write": True, "address": setting["address"],
                        "data": setting["data"]})
        start = windows[index + 1] + sweep["after"]
        fall = start + sweep.get("offset", 0) + i * sweep.get("step", 1)
        stim.ring_rst_n[fall:fall + sweep["length"]] = False
        entries.append({"cycle": start, "address": sweep["address"],
                        "meets": "ring_rst_n"})
    return entries


def resolve_ops(case, tb, node_id):
    ops = []
    notes = []
    windows = tb.windows
    for entry in case.get("ring", []) + case.get("swept", []):
        if "window" in entry:
            index = entry["window"]
            if index >= len(windows):
                raise PlacementError(f"ring op names window {index}, "
                                     f"the run has {len(windows)}")
            cycle = windows[index].last + entry.get("offset", 150)
        else:
            cycle = entry["cycle"]
        ops.append(RingOp(cycle=cycle,
                          write=bool(entry.get("write", False)),
                          address=entry["address"],
                          data=entry.get("data", 0),
                          node=entry.get("node", node_id),
                          compare=bool(entry.get("compare", True)),
                          meets=MEETS[entry.get("meets", "none")]
                          if "meets" in entry else MEETS_NONE))
        if ops[-1].meets in (MEETS_RST, MEETS_RING_RESET) and ops[-1].write:
            raise PlacementError(f"ring op at {ops[-1].cycle}: only a read "
                                 "may meet a reset")
        notes.append(entry)

    # The bench plays the operations in cycle order
    order = sorted(range(len(ops)), key=lambda i: ops[i].cycle)
    return [ops[i] for i in order], [notes[i] for i in order]


# ----------------------------------------------------------------------------
# Placement rules
# ----------------------------------------------------------------------------

def overlaps(low, high, zone_low, zone_high):
    return low <= zone_high and zone_low <= high


def check_placement(ops, notes, tb, stim, node_id):
    starts = [w.last for w in tb.windows]
    update_starts = [w + UPDATE_START for w in starts]
    ring_spans = ring_reset_spans(stim.ring_rst_n)
    link = np.asarray(stim.link, bool)
    spur_starts = []
    previous = None
    for op, note in zip(ops, notes):
        where = f"ring op at cycle {op.cycle} (address {op.address:#05x})"
        # A packet sent into a ring reset ends with the reset
        if op.meets == MEETS_RING_HELD:
            continue
        if previous is not None and op.cycle - previous < OP_SPACING:
            raise PlacementError(f"{where}: less than {OP_SPACING} cycles "
                                 "after the previous operation")
        previous = op.cycle
        low = op.cycle + LAND_EARLY
        high = op.cycle + LAND_LATE
        if high >= stim.cycles:
            raise PlacementError(f"{where}: lands after the end of the run")

        # An operation that a reset meets on purpose is checked by its own
        # rule in the bench
        if op.meets != MEETS_NONE:
            continue

        # Ring node out of reset for the whole transaction
        for fall, rise in ring_spans:
            if overlaps(op.cycle, op.cycle + OP_SPACING, fall, rise + 25):
                raise PlacementError(f"{where}: meets a ring reset")
        if op.node != node_id:
            continue

        # Settings writes: no update start while the copy travels
        if op.address in SETTINGS_ADDRESSES:
            if op.write:
                for u in update_starts:
                    if low <= u <= op.cycle + SETTLE_LATE:
                        raise PlacementError(f"{where}: update start {u} "
                                             "while the setting travels")
            continue

        # Compute-domain accesses
        in_reset = tb.reset_high[low:high + 1]
        if note.get("in_reset", False):
            if not in_reset.all():
                raise PlacementError(f"{where}: marked in_reset but lands "
                                     "outside the reset")
            continue
        if in_reset.any() or tb.reset_high[high + 1:high + 3].any():
            raise PlacementError(f"{where}: lands near a compute reset")

        # Long-term sums are readable once the SRAM clear has ended
        if ADDR_LTS <= op.address < ADDR_SPUR:
            for r in tb.releases:
                if overlaps(low, high, r, r + RESET_SYNC + CLEAR_CYCLES + 4):
                    raise PlacementError(f"{where}: LTS read during the "
                                         "SRAM clear")
        for w in starts:
            # A compute reset ends the update of its window
            end = w + ZONE_AFTER
            for a in tb.assertions:
                if w < a < end:
                    end = a
            if overlaps(low, high, w - ZONE_BEFORE, end):
                raise PlacementError(f"{where}: lands near window end {w}")
        if op.write and op.address == 0x004 and op.data & 1:
            if link[low - COMMIT_LINK_FELL:high + COMMIT_LINK_RISE].any():
                raise PlacementError(f"{where}: commit request needs the "
                                     "link down around it")
        if op.write and op.address == 0x004 and op.data & 2:
            # A start that surely lands inside a running pass is ignored
            running = False
            for s in spur_starts:
                if high < s + LAND_EARLY + TIMINGS["early"].spur_cycles:
                    running = True
                elif low <= s + LAND_LATE + TIMINGS["late"].spur_cycles:
                    raise PlacementError(f"{where}: spur start near the end "
                                         f"of the pass started at {s}")
            if not running:
                spur_starts.append(op.cycle)
        if not op.write and ADDR_SPUR <= op.address < ADDR_SPUR + 48:
            for s in spur_starts:
                if op.cycle - s < SPUR_READ_AFTER:
                    raise PlacementError(f"{where}: spur read too soon "
                                         f"after the pass start at {s}")
    for fall, rise in ring_spans:
        for u in update_starts:
            if fall <= u <= rise + RING_RESET_LATE:
                raise PlacementError(f"ring reset at {fall}: update start "
                                     f"{u} while the settings copy travels")


# ----------------------------------------------------------------------------
# Model runs
# ----------------------------------------------------------------------------

def compare_from(case, tb):
    scan = case.get("scan")
    if scan is None:
        return None
    end = scan["start"] + scan["length"]
    later = [r for r in tb.releases if r > end]
    if not later:
        raise PlacementError("scan run needs a reset after the shift")
    return later[0]


def run_case(case, n_stat):
    node_id = case.get("node_id", 0)
    stim = build_stimulus(case)
    swept = []
    for sweep in case.get("sweep", []):
        if sweep["reset"] == "rst_n":
            swept += compute_sweep(sweep, stim)
    tb = timebase(stim)
    for sweep in case.get("sweep", []):
        if sweep["reset"] == "ring_rst_n":
            swept += ring_sweep(sweep, tb, stim)
    case = dict(case, swept=swept)
    ops, notes = resolve_ops(case, tb, node_id)
    check_placement(ops, notes, tb, stim, node_id)
    start = compare_from(case, tb)

    results = {}
    for name, timing in TIMINGS.items():
        model = TiacModel(n_stat=n_stat, node_id=node_id, timing=timing)
        results[name] = model.run(stim, ops, start)
    nominal = results["nominal"]

    # Outputs and compared responses must not depend on the ring timing
    mask = nominal.compare
    for name, other in results.items():
        same = (np.array_equal(nominal.cor_data[mask], other.cor_data[mask])
                and np.array_equal(nominal.cor_valid[mask], other.cor_valid[mask])
                and np.array_equal(nominal.cor_ovr[mask], other.cor_ovr[mask]))
        if not same:
            cycle = int(np.flatnonzero(mask & (
                (nominal.cor_data != other.cor_data).any(axis=1)
                | (nominal.cor_valid != other.cor_valid)))[0])
            raise PlacementError(f"outputs depend on ring timing ({name}), "
                                 f"first at cycle {cycle}")
        for op, a, b in zip(ops, nominal.responses, other.responses):
            if op.compare and op.meets == MEETS_NONE and a != b:
                raise PlacementError(f"response of ring op at {op.cycle} "
                                     f"depends on ring timing ({name})")
        if [w.last for w in nominal.windows] != [w.last for w in other.windows]:
            raise PlacementError(f"commits depend on ring timing ({name})")

    # Stated expectations in the case file. A compute reset that meets a read
    # leaves two answers, the stated value and 0; the bench takes either.
    for number, (op, note, value) in enumerate(zip(ops, notes, nominal.responses)):
        if op.meets == MEETS_RST:
            if value not in (note["expect"], 0):
                raise PlacementError(f"ring op at {op.cycle}: model gives "
                                     f"{value:#06x}, case states {note['expect']:#06x} or 0")
            nominal.responses[number] = note["expect"]
            continue
        if "expect" in note and note["expect"] != value:
            raise PlacementError(f"ring op at {op.cycle}: model gives "
                                 f"{value:#06x}, case states {note['expect']:#06x}")
    return stim, ops, nominal


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def stim_word(stim, n):
    word = 0
    for lane in range(LANES):
        word |= (int(stim.data[n, lane]) & 0xFF) << (8 * lane)
        word |= int(bool(stim.ovr[n, lane])) << (256 + lane)
    word |= int(bool(stim.valid[n])) << 288
    word |= int(bool(stim.link[n])) << 289
    word |= int(bool(stim.rst_n[n])) << 290
    word |= int(bool(stim.ring_rst_n[n])) << 291
    return word


def expect_word(result, n):
    word = 0
    for lane in range(LANES):
        word |= (int(result.cor_data[n, lane]) & 0x3FF) << (10 * lane)
        word |= int(bool(result.cor_ovr[n, lane])) << (320 + lane)
    word |= int(bool(result.cor_valid[n])) << 352
    word |= int(bool(result.compare[n])) << 353
    return word


def ring_word(op, response):
    word = (op.meets & 3) << 80
    word |= (op.cycle & 0xFFFFFFFF) << 48
    word |= int(op.write) << 47
    word |= int(op.compare) << 46
    word |= (op.node & 3) << 44
    word |= (op.address & 0xFFF) << 32
    word |= (op.data & 0xFFFF) << 16
    word |= response & 0xFFFF
    return word


def write_hex(path, words, digits, source):
    lines = [f"// generated by model/vectors.py from {source}"]
    lines += [f"{w:0{digits}x}" for w in words]
    path.write_text("\n".join(lines) + "\n")


def write_run(name, case, stim, ops, result, folder):
    folder.mkdir(parents=True, exist_ok=True)
    source = f"tests/cases/{name}.toml"
    cycles = stim.cycles
    scan = case.get("scan")
    scan_word = 0
    if scan is not None:
        scan_word = (scan["start"] << 16) | scan["length"]
    shown = [w for w in result.windows if w.last + COMMIT_DELAY < cycles]
    params = [cycles, len(ops), len(shown), case.get("node_id", 0),
              result.first_valid, scan_word]
    write_hex(folder / "params.hex", params, 8, source)
    write_hex(folder / "stim.hex", (stim_word(stim, n) for n in range(cycles)),
              73, source)
    write_hex(folder / "expect.hex",
              (expect_word(result, n) for n in range(cycles)), 89, source)
    write_hex(folder / "ring.hex",
              (ring_word(op, r) for op, r in zip(ops, result.responses)),
              21, source)
    windows = [(w.last << 32) | (w.last + COMMIT_DELAY) for w in result.windows
               if w.last + COMMIT_DELAY < cycles]
    write_hex(folder / "windows.hex", windows, 16, source)

    # Every window end whose update starts, committed or ended by a reset
    updates = [w.last for w in result.timebase.windows if w.last < cycles]
    write_hex(folder / "updates.hex", updates, 8, source)


def load_case(name):
    with open(CASES / f"{name}.toml", "rb") as handle:
        return tomllib.load(handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/vectors")
    parser.add_argument("--run", action="append", choices=RUNS)
    parser.add_argument("--n-stat", type=int, default=STAT_UNITS, choices=(2, 4))
    parser.add_argument("--windows", action="store_true",
                        help="print the window ends of each run and stop")
    args = parser.parse_args()

    out = Path(args.out)
    for name in args.run or RUNS:
        began = time.time()
        case = load_case(name)
        if args.windows:
            tb = timebase(build_stimulus(case))
            print(name, [w.last for w in tb.windows])
            continue
        try:
            stim, ops, result = run_case(case, args.n_stat)
        except PlacementError as error:
            print(f"{name}: FAIL: {error}")
            return 1
        write_run(name, case, stim, ops, result, out / name)
        shown = int(result.cor_valid.sum())
        print(f"{name}: {stim.cycles} cycles, {len(result.windows)} windows, "
              f"{len(ops)} ring operations, {shown} valid output cycles, "
              f"{time.time() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
