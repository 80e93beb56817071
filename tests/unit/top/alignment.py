# ============================================================================
# alignment.py : per-lane commit and hold samples from recorded outputs
# ============================================================================
"""Commit and estimator-hold alignment of one bench run, from its ports.

    python3 tests/unit/top/alignment.py --run workload \\
        --vectors DIR --outputs FILE [--level rtl]

FILE is the record of alignment_rec.sv: one line a cycle with the cycle,
cor_valid, cor_ovr and cor_data. The output of sample n is read in cycle
n + 11.

Commit: for every commit and lane, the model gives the lane's output under
the old and the new coefficient set for every sample between the previous
and the next commit. The lane's first new-set sample is the sample s for
which every earlier output equals the old set's and every later one the new
set's. Where both sets give the same output the switch can lie anywhere
between two outputs that tell them apart, so s is then an interval.

Hold: a hold edge is a sample at which acceptance starts or stops. For every
edge and every lane measured in its window, the window sums of that lane are
formed again with the edge moved by -2, -1, +1 and +2 samples, the update of
the specification is run on them, and the outputs of the resulting set are
compared with the recorded ones up to the next commit. An edge is fixed at a
lane when every moved edge gives outputs that differ from the record.
"""

import argparse
import copy
import os
import sys
from pathlib import Path

import numpy as np

# The model is read from ALIGN_SRC where set (the ECO's patched copy of the
# tree, build/eco/src), else from the project's root.
ROOT = Path(os.environ.get("ALIGN_SRC") or Path(__file__).resolve().parents[3]).resolve()
sys.path.insert(0, str(ROOT / "model"))

from tiac_model import (COMMIT_DELAY, LANES, LATENCY, RingTiming,  # noqa: E402
                        TiacModel, extend_rows, lane_block, rounded_set,
                        timebase, update_law)
from vectors import (build_stimulus, check_placement, compare_from,  # noqa: E402
                     load_case, resolve_ops)

SHIFTS = (-2, -1, 1, 2)


# ----------------------------------------------------------------------------
# Model with the state before each update
# ----------------------------------------------------------------------------

class SnapshotModel(TiacModel):
    """The model, keeping the masters and the P, Q history before each update."""

    def run(self, stim, ring_ops=(), compare_from=None):
        self.before = {}
        return super().run(stim, ring_ops, compare_from)

    def _update(self, cycle, window, push):
        self.before[window.last] = (copy.deepcopy(self.masters),
                                    copy.deepcopy(self.history))
        super()._update(cycle, window, push)


def model_run(name):
    case = load_case(name)
    stim = build_stimulus(case)
    tb = timebase(stim)
    node_id = case.get("node_id", 0)
    ops, notes = resolve_ops(dict(case, swept=[]), tb, node_id)
    check_placement(ops, notes, tb, stim, node_id)
    model = SnapshotModel(node_id=node_id, timing=RingTiming())
    result = model.run(stim, ops, compare_from(case, tb))
    return stim, model, result


# ----------------------------------------------------------------------------
# Recorded outputs
# ----------------------------------------------------------------------------

def read_outputs(path, cycles):
    """Recorded cor_valid and signed cor_data; seen marks the recorded cycles."""
    seen = np.zeros(cycles, dtype=bool)
    valid = np.zeros(cycles, dtype=bool)
    data = np.zeros((cycles, LANES), dtype=np.int64)
    if not Path(path).exists():
        return seen, valid, data
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 4:
                continue
            cycle = int(fields[0])
            if not 0 <= cycle < cycles or "x" in fields[3].lower():
                continue
            word = int(fields[3], 16)
            seen[cycle] = True
            valid[cycle] = fields[1] == "1"
            for lane in range(LANES):
                value = (word >> (10 * lane)) & 0x3FF
                data[cycle, lane] = value - 1024 if value & 0x200 else value
    return seen, valid, data


# ----------------------------------------------------------------------------
# Commit
# ----------------------------------------------------------------------------

def switch_interval(match_old, match_new, usable):
    """Samples s (as offsets) with old outputs before s and new ones from s."""
    count = len(usable)
    old_ok = ~usable | match_old
    new_ok = ~usable | match_new
    before = np.concatenate([[True], np.cumprod(old_ok).astype(bool)])
    after = np.concatenate([np.cumprod(new_ok[::-1])[::-1].astype(bool), [True]])
    fits = np.flatnonzero(before & after)
    if fits.size == 0:
        return None
    # The fitting offsets form one interval
    assert fits[-1] - fits[0] + 1 == fits.size or count == 0
    return int(fits[0]), int(fits[-1])


def commit_table(model, result, observed, usable):
    """One row a commit: W, per-lane first new-set samples, verdict."""
    starts = model.starts
    schedule = model.schedule
    rows = []
    for window in result.windows:
        first = window.last + COMMIT_DELAY
        if first not in starts:
            continue
        slot = starts.index(first)
        # Halfway to the neighbouring commits, so that a lane that switched
        # late at the previous commit does not count against this one
        low = (starts[slot - 1] + first) // 2 if slot > 0 else 0
        high = (first + starts[slot + 1]) // 2 if slot + 1 < len(starts) else len(usable)
        high = min(high, len(usable))
        if not usable[first:high].any():
            continue
        ext = extend_rows(model.samples, low, high)
        old = lane_block(ext, *schedule[slot - 1][1:])
        new = lane_block(ext, *schedule[slot][1:])
        seen = observed[low:high]
        use = usable[low:high]
        lanes = []
        for lane in range(LANES):
            fit = switch_interval(seen[:, lane] == old[:, lane],
                                  seen[:, lane] == new[:, lane], use)
            lanes.append(None if fit is None else (low + fit[0], low + fit[1]))
        same = [k for k in range(LANES)
                if all(schedule[slot - 1][1 + part][k] == schedule[slot][1 + part][k]
                       for part in range(3))]
        rows.append({"W": window.last, "first": first, "lanes": lanes, "same": same})
    return rows


def judge_commits(rows):
    """Prints one line a commit; exact lanes are fixed to one sample."""
    failed = False
    print(f"{'commit':>6} {'W':>6} {'model':>6} {'fixed':>5} {'min':>6} {'max':>6} "
          f"{'spread':>6} {'W to':>5} {'range':>5} {'same':>4}  note")
    for number, row in enumerate(rows):
        lanes = row["lanes"]
        exact = [fit[0] for fit in lanes if fit is not None and fit[0] == fit[1]]
        lost = [k for k, fit in enumerate(lanes) if fit is None]
        outside = [k for k, fit in enumerate(lanes)
                   if fit is not None and not fit[0] <= row["first"] <= fit[1]]
        ranged = [fit[1] - fit[0] + 1 for k, fit in enumerate(lanes)
                  if fit is not None and fit[0] != fit[1] and k not in row["same"]]
        widest = max(ranged, default=1)
        note = ""
        if lost:
            note = f"no split fits lanes {lost}"
        elif outside:
            note = "; ".join(f"lane {k} switches in {lanes[k][0]}..{lanes[k][1]}" for k in outside)
        if exact:
            low, high = min(exact), max(exact)
            spread = high - low
            figures = f"{low:6d} {high:6d} {spread:6d} {low - row['W']:5d}"
        else:
            spread = 0
            figures = f"{'-':>6} {'-':>6} {'-':>6} {'-':>5}"
        print(f"{number:6d} {row['W']:6d} {row['first']:6d} {len(exact):5d} {figures} "
              f"{widest:5d} {len(row['same']):4d}  {note}")
        if lost or outside or spread != 0 or (exact and exact[0] != row["first"]):
            failed = True
    return failed


# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

def lane_sums(y, mask, lane, low, high):
    """S1, S2, C and Cp of one lane over samples low..high with its own mask."""
    rows = y[low:high + 2].astype(np.int64)
    take = mask[low:high + 1]
    own = rows[:high - low + 1, lane]
    s1 = int(own[take].sum())
    s2 = int((own[take] ** 2).sum())
    pair = take[:-1] & take[1:]
    here = rows[:high - low]
    after = rows[1:high - low + 1]
    if lane < LANES - 1:
        c = int((here[pair, lane] * here[pair, lane + 1]).sum())
    else:
        c = int((here[pair, lane] * after[pair, 0]).sum())
    if lane > 0:
        cp = int((here[pair, lane - 1] * here[pair, lane]).sum())
    else:
        cp = int((here[pair, LANES - 1] * after[pair, 0]).sum())
    return s1, s2, c, cp


def hold_kind(stim, tb, start, end, window_ends):
    """Names the cause of a run of samples start..end that are not accepted."""
    kinds = []
    if start - 1 in window_ends:
        kinds.append("commit")
    span = range(max(start - 1, 0), min(end + 2, stim.cycles))
    if any(tb.valid[n] and not tb.good[n] for n in span):
        kinds.append("overload")
    if any(not tb.valid[n] and not tb.reset_high[n] for n in range(start, end + 1)):
        kinds.append("valid gap")
    if any(tb.reset_high[n] for n in span):
        kinds.append("reset")
    return "+".join(kinds) or "other"


def hold_edges(stim, tb, windows):
    """Every edge of one window's acceptance, with the cause of its hold."""
    accepted = tb.accepted
    ends = {w.last for w in windows}
    edges = []
    for window in windows:
        own = np.zeros(stim.cycles, dtype=bool)
        own[window.first:window.last + 1] = accepted[window.first:window.last + 1]
        for n in range(max(window.first, 1), window.last + 2):
            if own[n] == own[n - 1]:
                continue
            rising = bool(own[n])
            if rising:
                start = n - 1
                while start > 0 and not accepted[start - 1]:
                    start -= 1
                kind = hold_kind(stim, tb, start, n - 1, ends)
            else:
                end = n
                while end + 1 < stim.cycles and not accepted[end + 1]:
                    end += 1
                kind = hold_kind(stim, tb, n, end, ends)
            edges.append((window, own, n, rising, kind))
    return edges


def moved_mask(accepted, edge, rising, shift):
    mask = accepted.copy()
    if rising and shift < 0:
        mask[edge + shift:edge] = True
    elif rising:
        mask[edge:edge + shift] = False
    elif shift > 0:
        mask[edge:edge + shift] = True
    else:
        mask[edge + shift:edge] = False
    return mask


def trial_outputs(model, record, masters, history, lane, mask, window, ext):
    """Outputs up to the next commit when one lane sums over its own mask."""
    s1, s2, c, cp = lane_sums(model.y, mask, lane, window.first - 2, window.last + 2)
    sums = [list(part) for part in record["sums"]]
    sums[0][lane] = s1
    sums[1][lane] = s2
    sums[2][lane] = c
    if model.n_stat == 2:
        sums[2][lane - 1] = cp
    trial_masters = copy.deepcopy(masters)
    trial_history = copy.deepcopy(history)
    update_law(trial_masters, sums, record["measured"], record["settings"],
               model.n_stat, record["index"] % 2, trial_history)
    trial = rounded_set(trial_masters)
    return trial, lane_block(ext, *trial)


def late_lanes(model, record, masters, history, own, edges, window, ext, seen, use):
    """Moves of one lane's edges (one edge, or the whole window) that give the record."""
    found = []
    for lane in record["measured"]:
        for shift in SHIFTS:
            trials = [("window", np.roll(own, shift))]
            for edge, rising in edges:
                trials.append((f"edge {edge}", moved_mask(own, edge, rising, shift)))
            for name, mask in trials:
                _, outputs = trial_outputs(model, record, masters, history, lane, mask,
                                           window, ext)
                if not ((outputs != seen) & use[:, None]).any():
                    found.append(f"lane {lane} {name} {shift:+d}")
    return found


def hold_table(model, result, observed, usable):
    tb = result.timebase
    stim = model.stim
    starts = model.starts
    updates = {u["W"]: u for u in result.updates}
    committed = [w for w in result.windows if w.last in model.before]
    diagnosed = set()
    rows = []
    all_edges = hold_edges(stim, tb, committed)
    edges = {}
    for window, _, edge, rising, _ in all_edges:
        edges.setdefault(window.last, []).append((edge, rising))
    for window, own, edge, rising, kind in all_edges:
        record = updates[window.last]
        first = window.last + COMMIT_DELAY
        slot = starts.index(first)
        end = starts[slot + 1] if slot + 1 < len(starts) else len(usable)
        end = min(end, len(usable))
        use = usable[first:end]
        if not use.any():
            continue
        actual = model.schedule[slot][1:]
        seen = observed[first:end]
        ext = extend_rows(model.samples, first, end)
        base = lane_block(ext, *actual)
        differs = (base != seen) & use[:, None]
        masters, history = model.before[window.last]
        if differs.any():
            if window.last in diagnosed:
                continue
            diagnosed.add(window.last)
            rows.append({"W": window.last, "edge": edge, "rising": rising, "kind": kind,
                         "measured": record["measured"], "base_fails": True,
                         "first_diff": first + int(np.flatnonzero(differs.any(axis=1))[0]),
                         "explained": late_lanes(model, record, masters, history, own,
                                                 edges[window.last], window, ext, seen, use),
                         "fixed": [], "one_side": [], "open": []})
            continue
        fixed, one_side, unresolved = [], [], []
        for lane in record["measured"]:
            rejected = []
            for shift in SHIFTS:
                mask = moved_mask(own, edge, rising, shift)
                trial, outputs = trial_outputs(model, record, masters, history, lane,
                                               mask, window, ext)
                if ((outputs != seen) & use[:, None]).any():
                    rejected.append(shift)
            if len(rejected) == len(SHIFTS):
                fixed.append(lane)
            elif rejected:
                one_side.append(lane)
            else:
                unresolved.append(lane)
        rows.append({"W": window.last, "edge": edge, "rising": rising, "kind": kind,
                     "measured": record["measured"], "base_fails": False,
                     "fixed": fixed, "one_side": one_side, "open": unresolved})
    return rows


def judge_holds(rows):
    failed = False
    print(f"{'window W':>8} {'edge':>6} {'side':>5} {'cause':<16} {'lanes':>5} "
          f"{'fixed':>5} {'bound':>5} {'open':>4}  note")
    for row in rows:
        side = "end" if row["rising"] else "start"
        note = ""
        if row["base_fails"]:
            note = f"outputs after the commit differ from the model from sample {row['first_diff']}"
            if row["explained"]:
                note += f"; the record fits {', '.join(row['explained'])}"
            failed = True
        print(f"{row['W']:8d} {row['edge']:6d} {side:>5} {row['kind']:<16} "
              f"{len(row['measured']):5d} {len(row['fixed']):5d} {len(row['one_side']):5d} "
              f"{len(row['open']):4d}  {note}")
    return failed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True)
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--outputs", required=True)
    parser.add_argument("--level", default="rtl")
    args = parser.parse_args()

    stim, model, result = model_run(args.run)
    cycles = stim.cycles

    # The vectors the bench played must be this model's
    params = [int(line, 16) for line in open(Path(args.vectors) / "params.hex")
              if not line.startswith("//")]
    if params[0] != cycles:
        print(f"alignment {args.run}: vectors hold {params[0]} cycles, the model {cycles}")
        return 1

    seen, valid, data = read_outputs(args.outputs, cycles)
    print(f"alignment {args.run} ({args.level}): {int(seen.sum())} of {cycles} cycles recorded")

    # Sample n is read in cycle n + LATENCY, where the model shows it valid
    observed = np.zeros((cycles, LANES), dtype=np.int64)
    usable = np.zeros(cycles, dtype=bool)
    source = np.arange(cycles - LATENCY)
    observed[source] = data[source + LATENCY]
    usable[source] = (seen[source + LATENCY] & valid[source + LATENCY]
                      & result.cor_valid[source + LATENCY])

    print(f"\ncommits of run {args.run}: first new-set sample of each lane")
    rows = commit_table(model, result, observed, usable)
    failed = judge_commits(rows)
    if not rows:
        print("no commit was recorded")
        failed = True
    exact = [fit[0] for row in rows for fit in row["lanes"] if fit and fit[0] == fit[1]]
    lanes_total = LANES * len(rows)
    worst = max((max(f[0] for f in row["lanes"] if f and f[0] == f[1])
                 - min(f[0] for f in row["lanes"] if f and f[0] == f[1])
                 for row in rows if any(f and f[0] == f[1] for f in row["lanes"])),
                default=0)
    delays = sorted({row["first"] - row["W"] for row in rows})

    # A lane late by a fixed number of cycles is late at every commit, so the
    # commits that fix a lane to one sample are counted per lane
    per_lane = [[fit[0] - row["first"] for row in rows
                 for fit in [row["lanes"][lane]] if fit and fit[0] == fit[1]]
                for lane in range(LANES)]
    never = [lane for lane in range(LANES) if not per_lane[lane]]
    offsets = sorted({offset for lane in per_lane for offset in lane})
    counts = [len(lane) for lane in per_lane]
    print(f"lanes fixed at one commit or more: {LANES - len(never)} of {LANES} "
          f"(fewest commits {min(counts)}, most {max(counts)}); offsets from the "
          f"model's sample {offsets}")
    if never:
        print(f"lanes never fixed: {never}")
    print(f"commits {len(rows)}; lanes fixed to one sample {len(exact)} of {lanes_total}; "
          f"worst spread {worst} samples; window end to first new-set sample {delays} cycles")

    print(f"\nestimator holds of run {args.run}: hold edges fixed at each measured lane")
    holds = hold_table(model, result, observed, usable)
    failed |= judge_holds(holds)
    counted = [row for row in holds if not row["base_fails"]]
    for kind in sorted({row["kind"] for row in counted}):
        group = [row for row in counted if row["kind"] == kind]
        lanes = sum(len(row["measured"]) for row in group)
        fixed = sum(len(row["fixed"]) for row in group)
        bound = sum(len(row["one_side"]) for row in group)
        print(f"holds by {kind}: {len(group)} edges, {fixed} of {lanes} lane edges fixed, "
              f"{bound} bounded on one side, spread 0 over the fixed lanes")

    per_kind = {}
    for row in counted:
        side = "end" if row["rising"] else "start"
        for lane in row["fixed"]:
            per_kind.setdefault((row["kind"], side), set()).add(lane)
    for (kind, side), lanes in sorted(per_kind.items()):
        print(f"holds by {kind}, {side}: {len(lanes)} of {LANES} lanes fixed at one edge or more")

    verdict = "FAIL" if failed else "PASS"
    print(f"\nALIGNMENT {args.run} {args.level} {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
