import numpy as np
import pytest

from model.calo import datapath, frontend, tracker

HIGH, MEDIUM, LOW, ILLEGAL = 0, 1, 2, 3


def close_after(t, windows):
    for y in windows:
        t.add_window(y)


def test_power_up_weights_come_from_the_shape():
    assert tracker.shape_weights() == tracker.POWER_UP_WEIGHTS


def test_period_arithmetic_by_hand():
    t = tracker.Tracker(minimum_period=0)
    t.period = 2
    t.weight = [1, 2, 3, 4, 5]
    windows = [[1, 2, 3, 4, 5, 6], [0, 0, 0, 0, -1, 7], [3, 0, 0, 0, 0, -2], [0, 0, 0, 0, 0, 0]]
    close_after(t, windows)
    sums = [sum(w[5] * w[5 - lag] for w in windows) for lag in range(6)]
    assert sums == [36 + 49 + 4, 30 - 7, 24, 18, 12, 6 - 6]
    assert t.acf == [s >> 2 for s in sums]
    total = sum(weight * s for weight, s in zip([1, 2, 3, 4, 5], sums[1:]))
    assert t.stat == total >> (2 + 8)
    assert t.periods == 1 and t.count == 0 and t.sums == [0] * 6


def test_negative_sums_shift_toward_minus_infinity():
    t = tracker.Tracker(minimum_period=0)
    t.period = 0
    t.weight = [256, 0, 0, 0, 0]
    t.add_window([0, 0, 0, 0, 3, -1])
    assert t.acf[1] == -3 and t.stat == -3
    t.weight = [1, 0, 0, 0, 0]
    t.add_window([0, 0, 0, 0, 3, -1])
    assert t.stat == -1


def test_statistic_and_acf_saturate_at_32_bits():
    t = tracker.Tracker(minimum_period=0)
    t.period = 0
    t.weight = [4095] * 5
    t.add_window([4095] * 6)
    assert t.acf[0] == 4095 * 4095
    assert t.stat == (5 * 4095 * 4095 * 4095) >> 8
    t.sums = [1 << 40] * 6
    t.count = 0
    t.add_window([0] * 6)
    assert t.acf == [(1 << 31) - 1] * 6 and t.stat == (1 << 31) - 1
    t.sums = [-(1 << 40)] * 6
    t.add_window([0] * 6)
    assert t.acf == [-(1 << 31)] * 6 and t.stat == -(1 << 31)


def test_sums_wrap_at_48_bits():
    t = tracker.Tracker()
    t.period = 20
    t.sums = [(1 << 47) - 1] * 6
    t.add_window([0, 0, 0, 0, 0, 1])
    assert t.sums[0] == -(1 << 47)


def test_visit_order_splits_a_period_inside_a_visit():
    t = tracker.Tracker(minimum_period=0)
    t.period = 1
    t.weight = [0] * 5
    windows = [[0] * 5 + [10], [0] * 5 + [20], [0] * 5 + [30]]
    t.visit(windows, [True, True, True])
    # channels 3g and 3g+1 close the period, 3g+2 starts the next one
    assert t.periods == 1 and t.acf[0] == (100 + 400) >> 1
    assert t.count == 1 and t.sums[0] == 900
    assert t.group == 1


def test_group_advances_on_every_visit_and_unused_windows_do_not_count():
    t = tracker.Tracker()
    for visit in range(10):
        t.visit(np.ones((3, 6), dtype=np.int64), [False, visit % 2 == 0, False])
    assert t.group == 10 % tracker.GROUPS
    assert t.count == 5
    t.loss_reset()
    assert (t.group, t.count, t.sums) == (0, 0, [0] * 6)


def test_usable_needs_six_clean_high_gain_samples():
    regs = datapath.RegisterFile()
    words = np.zeros((5, 6), dtype=np.int64) + 1000
    words[1, 3] = (MEDIUM << 12) | 1000
    words[2, 0] = (ILLEGAL << 12) | 5
    words[3, 5] = (LOW << 12) | 4095
    words[4, 2] = (LOW << 12) | 100
    y, own, _, clipped, error = datapath.normalize(words, np.zeros(5, dtype=np.int64), regs)
    assert tracker.usable(own, clipped, error).tolist() == [True, False, False, False, False]


def decisions(stats, dwell=3, up=(100, 200, 300), down=(50, 150, 250), automatic=False, start=0):
    t = tracker.Tracker()
    t.dwell = dwell
    t.up = list(up)
    t.down = list(down)
    t.automatic = automatic
    t.chosen = start
    chosen = []
    for stat in stats:
        t.stat = stat
        t.periods += 1
        t.decide()
        chosen.append(t.chosen)
    return chosen, t


def test_move_needs_dwell_consecutive_proposals():
    chosen, _ = decisions([150, 150, 99, 150, 150, 150, 150])
    assert chosen == [0, 0, 0, 0, 0, 1, 1]
    chosen, _ = decisions([150] * 4, dwell=1)
    assert chosen == [1, 1, 1, 1]
    chosen, _ = decisions([1000] * 9, dwell=3)
    assert chosen == [0, 0, 1, 1, 1, 2, 2, 2, 3]


def test_hysteresis_band_holds_the_bin():
    # in bin 1 the band is DOWN[0] = 50 to UP[1] = 200
    chosen, _ = decisions([60, 199, 51, 120] * 3, dwell=1, start=1)
    assert chosen == [1] * 12
    chosen, _ = decisions([49, 49], dwell=2, start=1)
    assert chosen == [1, 0]


def test_opposite_proposal_restarts_the_count():
    chosen, _ = decisions([10, 10, 500, 10, 10, 10], dwell=3, start=1)
    assert chosen == [1, 1, 1, 1, 1, 0]


def test_power_up_thresholds_never_move_up():
    chosen, _ = decisions([0, 5000, (1 << 31) - 1, -5], dwell=1, up=[tracker.MASK32] * 3, down=[0] * 3)
    assert chosen == [0, 0, 0, 0]
    chosen, _ = decisions([(1 << 31) - 1, 0, -1], dwell=1, up=[tracker.MASK32] * 3, down=[0] * 3, start=2)
    assert chosen == [2, 2, 1]


def test_negative_statistic_compares_as_an_integer():
    chosen, _ = decisions([-100], dwell=1, up=(100, 200, 300))
    assert chosen == [0]
    chosen, _ = decisions([-100], dwell=1, up=(100, 200, 300), down=(0, 0, 0), start=3)
    assert chosen == [2]


def test_period_below_seven_acts_as_seven():
    t = tracker.Tracker()
    t.period = 3
    for _ in range(127):
        t.add_window([1] * 6)
    assert t.periods == 0
    t.add_window([1] * 6)
    assert t.periods == 1 and t.acf == [1] * 6 and t.stat == sum(tracker.POWER_UP_WEIGHTS) >> 8


def test_loss_reset_clears_the_dwell_count():
    _, t = decisions([150, 150], dwell=3)
    t.loss_reset()
    t.stat = 150
    t.decide()
    t.decide()
    assert t.chosen == 0
    t.decide()
    assert t.chosen == 1


def test_automatic_mode_requests_the_new_bin():
    _, t = decisions([1000] * 6, dwell=2, automatic=True)
    assert t.requests == [(2, 1), (4, 2), (6, 3)]
    _, t = decisions([1000] * 6, dwell=2, automatic=False)
    assert t.requests == [] and t.chosen == 3


def test_register_writes_and_reads():
    t = tracker.Tracker()
    assert t.write(tracker.TRACKER_PERIOD, 0xFF) and t.period == 31
    assert t.write(tracker.TRACKER_WEIGHT + 4, 0x1234) and t.weight[4] == 0x234
    assert t.write(tracker.TRACKER_DWELL, 0x1FF) and t.dwell == 0xFF
    assert t.write(tracker.TRACKER_UP + 2, 7) and t.up == [tracker.MASK32, tracker.MASK32, 7]
    assert t.write(tracker.TRACKER_DOWN + 1, 9) and t.down == [0, 9, 0]
    assert t.write(tracker.BIN_CTRL, 3) and t.automatic
    assert not t.write(tracker.TRACKER_STAT, 1)
    assert not t.write(tracker.TRACKER_UP + 3, 1)
    t.stat = -2
    assert t.read(tracker.TRACKER_STAT) == 0xFFFFFFFE


def brute_force(words, bcr, orbit, pattern, pedestal, period):
    """one crossing at a time, without the vector helpers"""
    sums = [0] * 6
    count = group = 0
    history = []
    bcid = 0
    for j in range(len(words)):
        bcid = 0 if bcr[j] else (bcid + 1) % orbit
        if pattern[(bcid - 3) % orbit]:
            continue
        for slot in range(3):
            channel = 3 * group + slot
            window = [words[max(k, 0), channel] for k in range(j - 5, j + 1)]
            if any(w >> 12 != HIGH for w in window):
                continue
            y = [(w & 0xFFF) - pedestal[channel] for w in window]
            for lag in range(6):
                sums[lag] += y[5] * y[5 - lag]
            count += 1
            if count == 1 << period:
                history.append([s >> period for s in sums])
                sums = [0] * 6
                count = 0
        group = (group + 1) % 8
    return history


def test_run_matches_a_plain_loop():
    calibration = frontend.Calibration()
    rng = np.random.default_rng(3)
    pattern = tracker.short_pattern()
    crossings = 3000
    words = tracker.stream(pattern, np.full(crossings, frontend.PILEUP_RATE[2]), crossings, calibration, rng)
    words[rng.integers(0, crossings, 40), rng.integers(0, 24, 40)] = (ILLEGAL << 12) | 7
    words[rng.integers(0, crossings, 40), rng.integers(0, 24, 40)] = (MEDIUM << 12) | 1100
    bcr = (np.arange(crossings) % len(pattern) == 0).astype(int)
    t = tracker.Tracker()
    t.period = 7
    tracker.run(words, bcr, tracker.registers(calibration, pattern), t)
    expected = brute_force(words, bcr, len(pattern), pattern, calibration.pedestal[:, HIGH], 7)
    assert len(t.history) == len(expected) > 15
    assert [h["acf"] for h in t.history] == expected


def test_register_events_take_effect_from_their_crossing():
    calibration = frontend.Calibration()
    rng = np.random.default_rng(4)
    pattern = tracker.short_pattern()
    words = tracker.stream(pattern, np.full(4000, 0.4), 4000, calibration, rng)
    bcr = (np.arange(4000) % 100 == 0).astype(int)
    t = tracker.Tracker()
    t.period = 7
    tracker.run(words, bcr, tracker.registers(calibration, pattern), t, events=[(1500, tracker.TRACKER_PERIOD, 9)])
    early = [h for h in t.history if h["crossing"] < 1500]
    late = [h for h in t.history if h["crossing"] >= 1500]
    gaps = np.diff([h["crossing"] for h in late[1:]])
    assert early and late and gaps.min() > np.diff([h["crossing"] for h in early]).max()


@pytest.mark.parametrize("bin_index", [1, 3])
def test_statistic_on_empty_crossings_matches_its_expectation(bin_index):
    calibration = frontend.Calibration()
    pattern = tracker.short_pattern()
    gain = np.sqrt((calibration.gain[:, HIGH] ** 2).mean())
    expected, _ = tracker.expected_statistic(pattern, frontend.PILEUP_RATE[bin_index], gain)
    stats, _ = tracker.simulate(pattern, frontend.PILEUP_RATE[bin_index], 12, 9, calibration, np.random.default_rng(8))
    assert abs(stats.mean() / expected - 1) < 0.1


def test_thresholds_separate_the_bins_with_hysteresis():
    levels = [tracker.expected_statistic(tracker.nominal_pattern(), rate)[0] for rate in frontend.PILEUP_RATE]
    up, down = tracker.thresholds(levels)
    assert (np.diff(levels) > 0).all()
    for b in range(3):
        assert levels[b] < down[b] < up[b] < levels[b + 1]


def test_nominal_pattern_fills_2808_crossings():
    pattern = tracker.nominal_pattern()
    assert len(pattern) == 3564 and pattern.sum() == 2808
    assert pattern[-152:].sum() == 0


def test_loss_reset_clears_sums_count_and_group_only():
    calibration = frontend.Calibration()
    rng = np.random.default_rng(9)
    pattern = tracker.short_pattern()
    words = tracker.stream(pattern, np.full(1200, 0.4), 1200, calibration, rng)
    bcr = (np.arange(1200) % 100 == 0).astype(int)
    whole = tracker.Tracker()
    whole.period = 6
    tracker.run(words, bcr, tracker.registers(calibration, pattern), whole)
    cut = tracker.Tracker()
    cut.period = 6
    tracker.run(words, bcr, tracker.registers(calibration, pattern), cut, losses=[(510, 600)])
    before = [h for h in cut.history if h["crossing"] < 510]
    assert before == [h for h in whole.history if h["crossing"] < 510]

    # the loss restarts the sums at window 600, the periods count on
    restart = tracker.Tracker()
    restart.period = 6
    restart.periods = len(before)
    tracker.run(words[600:], bcr[600:], tracker.registers(calibration, pattern), restart)
    after = [h for h in cut.history if h["crossing"] >= 600]
    assert [(h["stat"], h["period"]) for h in after] == [(h["stat"], h["period"]) for h in restart.history]


def test_period_is_limited_to_the_sum_width():
    t = tracker.Tracker()
    for period, bits in ((0, 7), (7, 7), (14, 14), (23, 23), (24, 23), (31, 23)):
        t.period = period
        assert t.period_bits() == bits
    # 2^23 windows of full-scale products stay inside the 48-bit sums
    assert (1 << 23) * 4095 * 4095 < (1 << 47)
