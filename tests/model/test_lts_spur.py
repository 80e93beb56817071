# ============================================================================
# test_lts_spur.py : long-term sums, bank hold and spur monitor
# ============================================================================

import math

import numpy as np

from stimulus import tone_set, traffic
from support import mismatch
from tiac_model import (ADDR_AVG, ADDR_CMD, ADDR_CTRL, ADDR_SPUR, RingOp, TiacModel,
                        lts_step, spur_energy_code, spur_results, timebase)

TONES = tone_set(32.0, 6, 0.35, 1)


def workload(cycles):
    offset, gain, skew = mismatch()
    return traffic(cycles, TONES, offset, gain, skew)


def test_lts_leaky_sum():
    stim = workload(4000)
    result = TiacModel(n_stat=4).run(stim)
    previous = [[0] * 32 for _ in range(3)]
    for record in result.updates:
        for q in range(3):
            for k in range(32):
                expected = lts_step(previous[q][k], record["sums"][q][k], 4)
                assert record["lts"][q][k] == expected
        previous = record["lts"]


def test_lts_depth_zero_holds_window():
    stim = workload(3000)
    ops = [RingOp(100, True, ADDR_AVG, 0)]
    result = TiacModel(n_stat=4).run(stim, ops)
    for record in result.updates:
        assert record["lts"] == list(record["sums"])


def test_spur_hold_keeps_windows():
    # Strong gain pattern held by CTRL = 0, deep averaging for visible sums
    gain = 0.2 * np.cos(2 * np.pi * 5 * np.arange(32) / 32)
    stim = traffic(9000, tone_set(60.0, 8, 0.35, 2), gain=gain)
    windows = timebase(stim).windows
    start = windows[8].last + 150
    read = start + 3200
    ops = [RingOp(100, True, ADDR_AVG, 15), RingOp(350, True, ADDR_CTRL, 0)]
    ops += [RingOp(start, True, ADDR_CMD, 2)]
    ops += [RingOp(read + 250 * i, False, ADDR_SPUR + 16 * q + b)
            for i, (q, b) in enumerate([(1, 1), (1, 5), (2, 5), (0, 4)])]
    held = TiacModel().run(stim, ops)
    plain = TiacModel().run(stim, ops[:2])

    # The newest long-term sums match a run without the pass, window by window
    assert len(held.updates) == len(plain.updates)
    for a, b in zip(held.updates, plain.updates):
        assert a["lts"] == b["lts"]
        if a["held"] is not None:
            assert a["write_bank"] != a["held"]
    assert any(r["held"] is not None for r in held.updates)
    assert any(r["read_bank"] == r["write_bank"] for r in held.updates)

    # The pass reports the bank that was newest at its start
    before = [r for r in held.updates if r["W"] + 21 < start + 64][-1]
    results = spur_results(before["lts"])
    expected = [results[(1, 1)], results[(1, 5)], results[(2, 5)],
                results[(0, 4)]]
    assert held.responses[3:] == expected
    assert expected[1] > expected[0] and expected[2] > 0


def test_spur_energy_code():
    assert spur_energy_code(0) == 0
    assert spur_energy_code(1) == 0
    assert spur_energy_code(3) == (1 << 10) | 0x200
    assert spur_energy_code(1024) == 10 << 10
    assert spur_energy_code(0x7FF) == (10 << 10) | 0x3FF
    assert spur_energy_code((1 << 48) + (1 << 47)) == (48 << 10) | 0x200


def test_spur_single_bin():
    # A cosine of bin 3 over the lanes, in v = L >>> 22 units of 1000
    bank = [[0] * 32 for _ in range(3)]
    for k in range(32):
        bank[1][k] = round(1000 * math.cos(2 * math.pi * 3 * k / 32)) << 22
    results = spur_results(bank)
    codes = [results[(1, b)] for b in range(1, 17)]
    assert codes.index(max(codes)) == 2
    # |R| = 16 * 1000 * 16384 >>> 14 = 16000, E = 2.56e8
    energy = 16000 ** 2
    assert abs((codes[2] >> 10) - int(math.log2(energy))) <= 0
    assert all(results[(0, b)] == 0 for b in range(1, 17))
