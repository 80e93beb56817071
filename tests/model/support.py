# ============================================================================
# support.py : shared stimulus and error measures for tests
# ============================================================================

import numpy as np

from stimulus import tone_set, traffic
from tiac_model import ADDR_CTRL, ADDR_STEP, RingOp, TiacModel

SEED_MISMATCH = 5


def mismatch(seed=SEED_MISMATCH, offset=2.0, gain=0.03, skew=0.02):
    rng = np.random.default_rng(seed)
    return (rng.uniform(-offset, offset, 32), rng.uniform(-gain, gain, 32),
            rng.uniform(-skew, skew, 32))


def settings_ops(step=None, ctrl=None):
    """Settings written while the first window fills."""
    ops = []
    if step is not None:
        ops.append(RingOp(100, True, ADDR_STEP, step))
    if ctrl is not None:
        ops.append(RingOp(110 if ops else 100, True, ADDR_CTRL, ctrl))
    return ops


def adapt_run(cycles, offset, gain, skew, rms=32.0, n_stat=4, step=None,
              ctrl=None, tones=6, seed=1):
    stim = traffic(cycles, tone_set(rms, tones, 0.35, seed), offset, gain, skew)
    model = TiacModel(n_stat=n_stat)
    return model.run(stim, settings_ops(step, ctrl))


def errors(masters, offset, gain, skew):
    """Largest residual of offset (LSB), relative gain and relative skew (periods)."""
    mo, mg, ms = (np.array(m, dtype=float) for m in masters)
    residual_offset = np.abs(mo / 1024.0 - offset).max()
    effective = mg / 2.0 ** 21 * (1.0 + gain)
    residual_gain = np.abs(effective / effective.mean() - 1.0).max()
    skew_left = ms / 2.0 ** 19 - skew
    residual_skew = np.abs(skew_left - skew_left.mean()).max()
    return residual_offset, residual_gain, residual_skew
