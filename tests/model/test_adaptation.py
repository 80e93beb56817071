# ============================================================================
# test_adaptation.py : update law, convergence and review cases
# ============================================================================

import numpy as np
import pytest

from support import adapt_run, errors, mismatch
from tiac_model import LANES, MASTER_GAIN_ONE

LONG_RUN = 115000   # about 300 windows
SHORT_RUN = 40000   # about 100 windows


@pytest.fixture(scope="module")
def default_run():
    offset, gain, skew = mismatch()
    result = adapt_run(LONG_RUN, offset, gain, skew)
    return result, (offset, gain, skew)


def test_default_steps_converge(default_run):
    result, injected = default_run
    assert len(result.updates) > 290
    start = errors(([0] * 32, [MASTER_GAIN_ONE] * 32, [0] * 32), *injected)
    after_30 = errors(result.updates[30]["masters"], *injected)
    final = errors(result.masters, *injected)

    # Offset and gain settle within tens of windows
    assert after_30[0] < 0.4 and after_30[1] < 0.005
    assert final[0] < 0.25 and final[1] < 0.003

    # Skew: its slowest lane patterns take hundreds of windows
    assert final[2] < start[2] / 3


def test_recentring_holds_mean(default_run):
    result, _ = default_run
    for record in result.updates:
        mo, mg, ms = record["masters"]
        assert 0 <= sum(mg) - LANES * MASTER_GAIN_ONE < LANES
        assert 0 <= sum(ms) < LANES


def test_loop_level_independent():
    offset, gain, skew = mismatch()
    shifts = {}
    residual = {}
    for rms in (16.0, 32.0, 45.0):
        result = adapt_run(SHORT_RUN, offset, gain, skew, rms=rms, tones=8)
        shifts[rms] = result.updates[-1]["sh_g"]
        history = [errors(r["masters"], offset, gain, skew)[1]
                   for r in result.updates]
        residual[rms] = history

        # No oscillation or divergence at any level
        assert history[20] < history[0] / 4
        assert max(history[40:]) < 0.005

    # Four times the power moves the gain shift by two
    assert shifts[32.0] - shifts[16.0] == 2
    assert shifts[16.0] <= shifts[32.0] <= shifts[45.0]

    # The decay over 10 windows is the same within a factor of two
    decay = {rms: h[10] / h[0] for rms, h in residual.items()}
    assert max(decay.values()) < 2 * min(decay.values())


def test_skew_sign():
    skew = np.zeros(LANES)
    skew[5] = 0.02
    result = adapt_run(SHORT_RUN, np.zeros(LANES), np.zeros(LANES), skew)
    estimate = np.array(result.masters[2]) / 2.0 ** 19
    assert estimate[5] > 0.01
    assert estimate[5] == estimate.max()
    assert abs(estimate[5] - (0.02 - 0.02 / LANES)) < 0.005


def test_offset_residual():
    offset, gain, skew = mismatch(seed=11, offset=1.0)
    for step in (0x0442, 0x0446):
        result = adapt_run(LONG_RUN if step == 0x0446 else SHORT_RUN,
                           offset, gain, skew, step=step)
        assert errors(result.masters, offset, gain, skew)[0] < 0.25


def test_nstat2_measured_only():
    offset, gain, skew = mismatch()
    result = adapt_run(8000, offset, gain, skew, n_stat=2)
    previous = None
    for record in result.updates:
        parity = record["index"] % 2
        assert record["measured"] == [k for k in range(LANES) if k % 2 == parity]
        mo = record["masters"][0]
        if previous is not None:
            for k in range(LANES):
                if k % 2 != parity:
                    assert mo[k] == previous[k]
        previous = list(mo)


def test_nstat2_converges():
    offset, gain, skew = mismatch()
    result = adapt_run(LONG_RUN, offset, gain, skew, n_stat=2)
    final = errors(result.masters, offset, gain, skew)
    assert final[0] < 0.25 and final[1] < 0.003
    assert final[2] < 0.01


def test_nstat2_even_odd_gain():
    gain = np.array([0.02 if k % 2 == 0 else -0.02 for k in range(LANES)])
    zero = np.zeros(LANES)
    result = adapt_run(SHORT_RUN, zero, gain, zero, n_stat=2)
    masters = np.array(result.masters[1]) / 2.0 ** 21
    effective = masters * (1 + gain)
    gap = effective[0::2].mean() / effective[1::2].mean() - 1
    assert abs(gap) < 0.003

    # Pref averages the latest even and odd windows
    for before, record in zip(result.updates, result.updates[1:]):
        assert record["Pref"] == (record["P"] + before["P"]) >> 1
