import os

import numpy as np
import pytest

from model.calo import cases, vectors

CASES = os.path.join(os.path.dirname(__file__), "..", "cases")


@pytest.fixture(scope="module")
def built():
    cache = {}

    def get(name):
        if name not in cache:
            cache[name] = vectors.build(cases.load(os.path.join(CASES, name + ".yaml")))
        return cache[name]
    return get


def test_smoke_uses_every_gain(built):
    result = built("smoke")["result"]
    assert set(np.unique(result["peak_gain"])) == {0, 1, 2}
    assert not result["error"].any()
    assert len(built("smoke")["result"]["frame"]) <= 400


def test_gain_sweep_keeps_one_scale(built):
    case = built("dr1_gain_sweep")
    result = case["result"]
    gains = set()
    for crossing, channel, energy, _ in case["pulses"]:
        window = crossing + 3
        gains.add(int(result["peak_gain"][window, channel]))
        assert abs(result["A"][window, channel] / energy - 1.0) < 0.01, (crossing, energy)
    assert gains == {0, 1, 2}


def test_full_rate_words_are_distinct(built):
    words = built("dr7_full_rate")["words"]
    for row in words:
        assert len(set(row.tolist())) == 24
    assert (words[:, 3] != np.roll(words[:, 3], 1)).all()
    assert set(np.unique(words >> 12)) == {0, 1, 2}


def test_bin_change_keeps_one_bank_per_train(built):
    case = built("dr10_bin_change")
    result = case["result"]
    bank = result["bank"][:, 0]
    assert set(np.unique(bank)) == {0, 1}
    crossings = len(bank)
    orbit = case["case"]["orbit"]
    offset = case["case"]["bcid_offset"]
    pattern = cases.pattern(case["case"])
    reference = (np.arange(crossings) - 3 - offset) % orbit
    filled = pattern[reference] == 1
    train = np.cumsum(np.concatenate([[0], filled[1:] & ~filled[:-1]]))
    for number in np.unique(train[filled]):
        assert len(set(bank[filled & (train == number)].tolist())) == 1
    assert ((result["A"][:, 0] > 0) & filled).sum() > 100


def test_clipped_pulses_flag_their_tower(built):
    result = built("clipped")["result"]
    flags = (result["frame"] >> 1) & 0xF
    clipped_towers = result["clipped"].reshape(-1, 4, 6).any(axis=2)
    assert clipped_towers.any()
    for k in range(4):
        assert (((flags >> k) & 1) == 1)[clipped_towers[:, k]].all()


def test_lane_errors_set_the_link_error_bit(built):
    case = built("lane_errors")
    frame = case["result"]["frame"]
    expected = np.zeros(len(frame), dtype=bool)
    for crossing, _, _ in case["case"]["errors"]:
        expected[crossing] = True
    assert (((frame >> 5) & 1) == 1).tolist() == expected.tolist()
