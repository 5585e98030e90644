import numpy as np
import pytest

from model.calo import fit, frontend, pulse

CHANNEL = 7


@pytest.fixture(scope="module")
def setup():
    calibration = frontend.Calibration()
    return calibration, fit.Tables(calibration)


def history(calibration, multiple, delay, noise=False, seed=0):
    """low-gain style history of crossings -6..5 around a pulse peaking at position 2"""
    energy = multiple * calibration.clip_energy(CHANNEL)
    times = (np.arange(-6, 6) - 2) * pulse.CROSSING_NS - delay
    signal = energy * pulse.shape(times)
    if noise:
        gain, code = frontend.digitize(signal, np.full(12, CHANNEL), calibration, np.random.default_rng(seed))
    else:
        analog = signal * calibration.gain[CHANNEL, frontend.HIGH]
        gain = np.where(analog <= 2900, 0, np.where(analog * 0.1 <= 2900, 1, 2))
        code = np.clip(np.rint(calibration.pedestal[CHANNEL, gain] + signal * calibration.gain[CHANNEL, gain]), 0, 4095).astype(np.int64)
    y = code - calibration.pedestal[CHANNEL, gain]
    clipped = (gain == frontend.LOW) & (code == 4095)
    return energy, times, y, gain, clipped


@pytest.mark.parametrize("multiple, delay", [(1.02, 0.0), (1.1, -3.0), (1.2, 4.5), (1.4, -5.0), (1.69, 5.0), (2.4, 1.0)])
def test_fit_recovers_a_noiseless_clipped_pulse(setup, multiple, delay):
    calibration, tables = setup
    energy, times, y, gain, clipped = history(calibration, multiple, delay)
    result = fit.fit_history(y, gain, clipped, np.zeros(12, bool), CHANNEL, tables)
    assert result["ok"][0]
    first = int(result["first"][0])
    assert abs(result["energy"][0] / energy - 1.0) < 0.002
    peak_after = -times[first]
    time_ns = fit.FIRST_STEP_NS + result["time"][0] * fit.STEP_NS / (1 << fit.TIME_FRACTION)
    assert abs(time_ns - peak_after) < 0.3
    assert int(fit.window_offset(result["row"][0])) == int(np.rint(peak_after / pulse.CROSSING_NS))


def test_fit_reads_only_samples_before_the_clip(setup):
    calibration, tables = setup
    _, _, y, gain, clipped = history(calibration, 1.3, 2.0)
    reference = fit.fit_history(y, gain, clipped, np.zeros(12, bool), CHANNEL, tables)
    first = int(reference["first"][0])
    later = y.copy()
    later[first:] -= 700
    changed = fit.fit_history(later, gain, clipped, np.zeros(12, bool), CHANNEL, tables)
    assert changed["energy"][0] == reference["energy"][0] and changed["time"][0] == reference["time"][0]
    earlier = y.copy()
    earlier[first - 1] -= 40
    changed = fit.fit_history(earlier, gain, clipped, np.zeros(12, bool), CHANNEL, tables)
    assert changed["energy"][0] != reference["energy"][0]


def test_clean_run_before_the_clip():
    clipped = np.zeros((5, 12), dtype=bool)
    error = np.zeros((5, 12), dtype=bool)
    clipped[0, 8:10] = True
    clipped[1, [4, 8]] = True
    clipped[2, 8] = True
    error[2, 6] = True
    clipped[3, 2] = True
    first, clean = fit.leading_edge(clipped, error)
    assert first.tolist() == [8, 4, 8, 2, -1]
    assert clean.tolist() == [5, 4, 1, 2, 0]


def test_fit_refuses_fewer_than_three_clean_samples(setup):
    calibration, tables = setup
    _, _, y, gain, clipped = history(calibration, 1.2, 0.0)
    error = np.zeros(12, bool)
    first = int(np.argmax(clipped))
    error[first - 4] = True
    result = fit.fit_history(y, gain, clipped, error, CHANNEL, tables)
    assert int(result["clean"][0]) == 3 and result["ok"][0]
    error[first - 4] = False
    error[first - 3] = True
    result = fit.fit_history(y, gain, clipped, error, CHANNEL, tables)
    assert int(result["clean"][0]) == 2 and not result["ok"][0]


def test_start_is_a_lookup_within_reach(setup):
    calibration, tables = setup
    assert int(fit.start_address(3000, 1000, 2)) == (2 << 9) | ((1000 >> 7) << 4) | (3000 >> 8)
    assert int(fit.start_address(-5, -20, 0)) == 0
    worst = 0.0
    for multiple in np.linspace(1.01, 1.7, 24):
        for delay in np.linspace(-5, 5, 11):
            _, times, y, gain, clipped = history(calibration, multiple, delay)
            first = int(np.argmax(clipped))
            row = tables.start[fit.start_address(y[first - 1], y[first - 2], gain[first - 2])]
            worst = max(worst, abs(float(fit.step_time(row)) + times[first]))
    # three iterations converge from 4 ns
    assert worst < 3.5, worst


def test_fixed_point_follows_double_precision(setup):
    calibration, tables = setup
    for multiple, delay in ((1.05, 1.0), (1.5, -2.0)):
        _, times, y, gain, clipped = history(calibration, multiple, delay, noise=True, seed=3)
        result = fit.fit_history(y, gain, clipped, np.zeros(12, bool), CHANNEL, tables)
        first = int(result["first"][0])
        samples = slice(first - 5, first)
        energy = y[samples] / calibration.gain[CHANNEL, gain[samples]]
        start = fit.step_time(tables.start[fit.start_address(y[first - 1], y[first - 2], gain[first - 2])])
        double, _ = fit.fit_double(energy, 5, start)
        assert abs(result["energy"][0] / double - 1.0) < 5e-4


def test_reciprocal_divide():
    numerator = np.array([1000, -1000, 123456, 5])
    denominator = np.array([3, 7, 999, 1 << 20])
    exact = numerator / denominator * 2 ** 8
    got = fit.reciprocal_divide(numerator, denominator, 8)
    assert np.all(np.abs(got - exact) <= np.abs(exact) * 2.0 ** -8 + 1)
    index = ((1000 << 8) >> 9) & 255
    assert int(fit.reciprocal_divide(-77, 1000, 4)) == int(np.right_shift(-77 * int(fit.RECIPROCAL[index]) + (1 << 21), 22))
