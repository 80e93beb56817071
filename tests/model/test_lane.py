# ============================================================================
# test_lane.py : lane function, widths and differentiator
# ============================================================================

import itertools
import math

import numpy as np

from tiac_model import (TAPS, extend_rows, lane_block, lane_scalar,
                        lane_terms)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def test_identity_coefficients():
    for x in range(-128, 128):
        assert lane_scalar([0, 0, 0, 0, x, 0, 0, 0, 0], 0, 8192, 0) == 4 * x


def test_hand_case_skew():
    # e = 80, u = 655360, d = 117 * 20 = 2340, v = 256 * 2340 = 599040
    # w = 5242880 - 599040 + 32768 = 4676608, w >>> 16 = 71
    taps = [0, 0, 0, 10, 20, 30, 0, 0, 0]
    assert lane_scalar(taps, 0, 8192, 256) == 71


def test_hand_case_all_taps():
    # p = 2, 4, 6, 8; d = 234 - 180 + 108 - 40 = 122
    # e = 20 + 6 = 26, u = 26 * 9011 = 234286, v = -100 * 122 = -12200
    # w = 1874288 + 12200 + 32768 = 1919256, w >>> 16 = 29
    taps = [1, 2, 3, 4, 5, 6, 7, 8, 9]
    assert lane_scalar(taps, -6, 9011, -100) == 29


def test_rounding_half_up():
    # u = 4096 gives 8u = 2^15: exactly half an output step
    assert lane_scalar([0] * 9, -1, 4096, 0) == 1
    assert lane_scalar([0] * 9, 1, 4096, 0) == 0
    # Just below half
    assert lane_scalar([0] * 9, -1, 4095, 0) == 0


def test_saturation_limits():
    assert lane_scalar([0, 0, 0, 0, 127, 0, 0, 0, 0], -512, 16383, 0) == 511
    assert lane_scalar([0, 0, 0, 0, -128, 0, 0, 0, 0], 511, 16383, 0) == -512
    assert lane_scalar([0, 0, 0, 0, 127, 0, 0, 0, 0], 0, 0, 0) == 0


def test_intermediate_widths():
    widths = {"e": 11, "u": 25, "d": 17, "v": 29, "w": 30}
    for taps in itertools.product((-128, 127), repeat=9):
        for offset, gain, skew in itertools.product((-512, 511), (0, 16383),
                                                    (-2048, 2047)):
            terms = lane_terms(list(taps), offset, gain, skew)
            for name, bits in widths.items():
                assert fits_signed(terms[name], bits), (name, taps)
            for p in terms["p"]:
                assert fits_signed(p, 9)


def test_block_matches_scalar_with_wrap():
    rng = np.random.default_rng(3)
    samples = rng.integers(-128, 128, size=(40, 32))
    offset = rng.integers(-512, 512, size=32)
    gain = rng.integers(0, 16384, size=32)
    skew = rng.integers(-2048, 2048, size=32)
    y = lane_block(extend_rows(samples, 0, 40), offset, gain, skew)
    flat = np.concatenate([np.zeros(4, int), samples.reshape(-1),
                           np.zeros(4, int)])
    for n in range(40):
        for k in range(32):
            position = 4 + 32 * n + k
            taps = [int(v) for v in flat[position - 4:position + 5]]
            assert y[n, k] == lane_scalar(taps, int(offset[k]),
                                          int(gain[k]), int(skew[k]))


def test_differentiator_response():
    # Response 2 * sum(c_j sin(j w)) / 128 against the ideal w
    def response(omega):
        return 2 * sum(c * math.sin(j * omega)
                       for j, c in enumerate(TAPS, start=1)) / 128
    assert abs(response(0.5 * math.pi) / (0.5 * math.pi) - 1) < 0.016
    for step in range(1, 76):
        omega = step * 0.01 * math.pi
        assert abs(response(omega) / omega - 1) < 0.07


def test_skew_correction_sign():
    # A subconverter late by s samples sees x(t + s); y = u - s * d removes it
    frequency = 0.05
    late = 0.25
    taps_late = [40 * math.sin(2 * math.pi * frequency * j) for j in range(-4, 5)]
    taps_late[4] = 40 * math.sin(2 * math.pi * frequency * late)
    taps = [round(v) for v in taps_late]
    skew = round(late * 2048)
    corrected = lane_scalar(taps, 0, 8192, skew) / 4
    uncorrected = lane_scalar(taps, 0, 8192, 0) / 4
    assert abs(corrected) < abs(uncorrected)
    assert abs(corrected) < 0.6
