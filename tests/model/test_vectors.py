# ============================================================================
# test_vectors.py : case files, placement rules and determinism
# ============================================================================

import pytest

import vectors
from tiac_model import MG_MAX, MO_MAX, MS_MAX, MS_MIN, update_law


@pytest.mark.parametrize("name", vectors.RUNS)
def test_case_builds(name):
    case = vectors.load_case(name)
    stim, ops, result = vectors.run_case(case, 4)
    assert stim.cycles == case["cycles"]
    assert all(r is not None for r in result.responses)
    assert result.compare.any()


def test_workload_figures():
    case = vectors.load_case("workload")
    stim, ops, result = vectors.run_case(case, 4)
    assert 11000 <= stim.cycles <= 13000
    assert 28 <= len(result.windows) <= 34
    for window in result.windows:
        assert window.last + 120 == window.last + vectors.COMMIT_DELAY


def test_deterministic():
    case = vectors.load_case("overload")
    first = vectors.run_case(case, 4)[2]
    second = vectors.run_case(case, 4)[2]
    assert (first.cor_data == second.cor_data).all()
    assert first.responses == second.responses


def test_placement_rejects_window_end():
    case = vectors.load_case("workload")
    case["ring"] = [{"window": 3, "offset": 0, "address": 0x100}]
    with pytest.raises(vectors.PlacementError):
        vectors.run_case(case, 4)


def test_placement_rejects_close_operations():
    case = vectors.load_case("workload")
    case["ring"] = [{"window": 3, "address": 0x100},
                    {"window": 3, "offset": 200, "address": 0x101}]
    with pytest.raises(vectors.PlacementError):
        vectors.run_case(case, 4)


def test_n_stat_2_vectors():
    case = vectors.load_case("linkdown")
    stim, ops, result = vectors.run_case(case, 2)
    assert result.updates[0]["measured"] == list(range(0, 32, 2))


def test_master_saturation():
    masters = ([MO_MAX - 10] * 32, [MG_MAX - 10] * 32, [MS_MIN + 10] * 32)
    s1 = [(1 << 17) - 1] * 32
    s2 = [0] * 31 + [1 << 26]
    c = [0] * 31 + [-(1 << 27)]
    update_law(masters, (s1, s2, c), list(range(32)), (1, 0, 0, 0), 4, 0, {})
    assert masters[0] == [MO_MAX] * 32
    update_law(masters, (s1, s2, c), list(range(32)), (6, 0, 0, 0), 4, 0, {})
    assert max(masters[1]) <= MG_MAX and min(masters[2]) >= MS_MIN
    assert MS_MAX in masters[2]
