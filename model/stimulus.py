# ============================================================================
# stimulus.py : ADC sample streams with injected mismatch
# ============================================================================

import math

import numpy as np

from tiac_model import LANES, Stimulus


def tone_set(rms, count, fmax, seed):
    """Equal-amplitude sines below fmax (fraction of fs) with total rms in LSB."""
    rng = np.random.default_rng(seed)
    amplitude = rms * math.sqrt(2.0 / count)
    tones = []
    for _ in range(count):
        frequency = float(rng.uniform(0.02, fmax))
        phase = float(rng.uniform(0.0, 2.0 * math.pi))
        tones.append((frequency, amplitude, phase))
    return tones


def sample_stream(cycles, tones, offset=None, gain=None, skew=None, start=0):
    """Raw 8-bit samples of every lane; lane k samples at 32n + k + skew_k."""
    offset = np.zeros(LANES) if offset is None else np.asarray(offset, float)
    gain = np.zeros(LANES) if gain is None else np.asarray(gain, float)
    skew = np.zeros(LANES) if skew is None else np.asarray(skew, float)
    n = np.arange(start, start + cycles, dtype=float)[:, None]
    time = 32.0 * n + np.arange(LANES)[None, :] + skew[None, :]
    signal = np.zeros((cycles, LANES))
    for frequency, amplitude, phase in tones:
        signal += amplitude * np.sin(2.0 * math.pi * frequency * time + phase)
    analog = (1.0 + gain[None, :]) * signal + offset[None, :]
    codes = np.floor(analog + 0.5)
    return np.clip(codes, -128, 127).astype(np.int64)


def quiet_stimulus(cycles):
    """All ports idle, both resets released: a base to edit."""
    return Stimulus(
        data=np.zeros((cycles, LANES), dtype=np.int64),
        ovr=np.zeros((cycles, LANES), dtype=bool),
        valid=np.zeros(cycles, dtype=bool),
        link=np.ones(cycles, dtype=bool),
        rst_n=np.ones(cycles, dtype=bool),
        ring_rst_n=np.ones(cycles, dtype=bool),
    )


def traffic(cycles, tones, offset=None, gain=None, skew=None, reset_cycles=60):
    """Continuous valid traffic after a reset of both domains."""
    stim = quiet_stimulus(cycles)
    stim.data[:] = sample_stream(cycles, tones, offset, gain, skew)
    stim.valid[:] = True
    stim.rst_n[:reset_cycles] = False
    stim.ring_rst_n[:reset_cycles] = False
    return stim
