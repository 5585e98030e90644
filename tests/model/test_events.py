import numpy as np
import pytest

from model.calo import events, fit, frontend, pulse, weights

CHANNEL = 4


@pytest.fixture(scope="module")
def setup():
    calibration = frontend.Calibration()
    return calibration, events.TimeQuality(calibration, [1, 1])


def window(calibration, energy, delay):
    signal = energy * pulse.shape(pulse.sample_times(delay))
    gain, code = frontend.digitize(signal, np.full(6, CHANNEL), calibration, np.random.default_rng(1))
    y = code - calibration.pedestal[CHANNEL, gain]
    peak_gain = int(gain.max())
    a = weights.bank_weights(calibration, 1)[0]
    amplitude = int(np.rint((a[CHANNEL, peak_gain, gain, np.arange(6)] * y).sum()))
    return y, gain, peak_gain, amplitude


@pytest.mark.parametrize("energy, delay", [(1000, 0.0), (1500, 3.0), (20000, -4.0), (200000, 2.5)])
def test_time_of_a_delayed_pulse(setup, energy, delay):
    calibration, tables = setup
    y, gain, peak_gain, amplitude = window(calibration, energy, delay)
    record = events.channel_record(CHANNEL, y, gain, amplitude, peak_gain, 0, False, False, tables)
    assert record["time_valid"]
    assert abs(record["time"] * pulse.CROSSING_NS / 1024 - delay) < 0.4
    assert not record["quality"]


def test_time_divide_bit_exact():
    index = ((1000 << 8) >> 9) & 255
    reciprocal = int(np.rint(2 ** 17 / (1 + (index + 0.5) / 256)))
    expected = (-(-3000) * reciprocal + (1 << 21)) >> 22
    assert events.time(1000, -3000) == (expected, True)
    assert events.time(0, 50) == (0, False)
    assert events.time(-7, 50) == (0, False)
    assert events.time(1, -(1 << 20)) == ((1 << 15) - 1, False)


def test_time_term_bit_exact(setup):
    _, tables = setup
    y = np.array([5, 120, 900, 700, 300, -40])
    own = np.array([0, 0, 0, 0, 0, 0])
    b = tables.b[0][CHANNEL, 0, 0]
    total = int((b * y).sum())
    shift = int(tables.shift_b[0])
    assert events.time_term(y, own, CHANNEL, 0, 0, tables) == (total + (1 << (shift - 1))) >> shift


def test_quality_sum_bit_exact(setup):
    _, tables = setup
    own = np.array([0, 0, 1, 1, 0, 0])
    y = np.array([10, 300, 95, 80, 600, -20])
    amplitude, slope_term = 1234, -5678
    total = 0
    for i in range(6):
        g = int(tables.g[CHANNEL, own[i], i])
        h = int(tables.h[CHANNEL, own[i], i])
        expected = ((g * amplitude + (1 << 15)) >> 16) + ((h * slope_term + (1 << 21)) >> 22)
        total += (int(y[i]) - expected) ** 2
    assert events.quality(y, own, CHANNEL, amplitude, slope_term, tables) == total


def test_quality_limit_boundary(setup):
    _, tables = setup
    amplitude, peak_gain = 40000, 1
    scaled = amplitude >> 3
    limit = int(tables.alpha[0, CHANNEL, peak_gain]) + ((int(tables.beta[CHANNEL, peak_gain]) * scaled * scaled + (1 << 23)) >> 24)
    assert events.quality_limit(amplitude, CHANNEL, peak_gain, 0, tables) == limit
    assert events.quality_limit(1 << 19, CHANNEL, 0, 0, tables) == int(tables.alpha[0, CHANNEL, 0]) + (
        (int(tables.beta[CHANNEL, 0]) * 8191 * 8191 + (1 << 23)) >> 24)


def test_quality_flags_a_distorted_pulse(setup):
    calibration, tables = setup
    for energy in (1500, 30000, 250000):
        y, gain, peak_gain, amplitude = window(calibration, energy, 1.0)
        clean = events.channel_record(CHANNEL, y, gain, amplitude, peak_gain, 0, False, False, tables)
        assert not clean["quality"], energy
        distorted = y.copy()
        distorted[4] += distorted[4] // 4
        record = events.channel_record(CHANNEL, distorted, gain, amplitude, peak_gain, 0, False, False, tables)
        assert record["quality"], energy


def test_fitted_time_from_the_fit_steps():
    # peak exactly on sample c, window of c: zero; a quarter crossing later: 256
    assert events.fitted_time(64 << fit.TIME_FRACTION, 0) == 0
    assert events.fitted_time(80 << fit.TIME_FRACTION, 0) == 256
    assert events.fitted_time(128 << fit.TIME_FRACTION, 1) == 0
    assert events.fitted_time(0, -1) == 0


def record(channel, **fields):
    base = {"channel": channel, "peak_gain": 0, "quality": False, "clipped": False, "error": False, "fitted": False,
            "time_valid": True, "time": 0, "A": 0, "q": 0}
    base.update(fields)
    return base


def test_event_bytes(setup):
    _, tables = setup
    records = [
        record(2, A=300, time=-5, q=17),
        record(0, A=-3, peak_gain=1),
        record(23, A=(1 << 19) - 1, clipped=True, fitted=True, peak_gain=2, time=1000, quality=False, q=0),
        record(9, A=150, peak_gain=2, quality=True, error=True, time_valid=False, q=70000),
    ]
    data = events.pack_event(0x01020304, 0x1122334455667788, 0b10, records, tables)
    header = "01020304" "1122334455667788" "800204" "02"
    first = (2 << 59) | (1 << 52) | ((-5 & 0xFFFF) << 36) | (300 << 16) | 17
    second = (9 << 59) | (2 << 57) | (1 << 56) | (1 << 54) | (150 << 16) | 0xFFFF
    third = (23 << 59) | (2 << 57) | (1 << 55) | (1 << 53) | (1 << 52) | (1000 << 36) | (((1 << 19) - 1) << 16)
    assert data.hex() == header + "".join(f"{w:016x}" for w in (first, second, third))
    assert len(data) == events.HEADER_BYTES + 3 * events.RECORD_BYTES


def test_event_round_trip_and_suppression(setup):
    _, tables = setup
    rng = np.random.default_rng(4)
    records = []
    for channel in range(24):
        records.append(record(channel, A=int(rng.integers(-500, 1 << 19)), time=int(rng.integers(-30000, 30000)),
                              peak_gain=int(rng.integers(0, 3)), quality=bool(rng.integers(0, 2)),
                              clipped=channel in (5, 17), q=int(rng.integers(0, 65536))))
    records[5]["A"] = 0
    data = events.pack_event(77, 1 << 40, 0, records, tables)
    event = events.unpack_event(data)
    kept = [r for r in records if r["A"] > tables.threshold[r["channel"]] or r["clipped"]]
    assert event["mask"] == sum(1 << r["channel"] for r in kept)
    assert event["records"] == kept
    assert (event["trigger"], event["timestamp"], event["status"]) == (77, 1 << 40, 0)

    overflow = events.pack_event(78, 5, 1 << events.STATUS_OVERFLOW, records, tables)
    assert len(overflow) == events.HEADER_BYTES and events.unpack_event(overflow)["mask"] == 0
    with pytest.raises(ValueError):
        events.unpack_event(data[:-1])


def test_status_bits():
    assert events.status() == 0
    assert events.status(overflow=True) == 1 << events.STATUS_OVERFLOW
    assert events.status(bank=1, clipped=True, clock_lost=True) == (1 << events.STATUS_BANK) | (1 << events.STATUS_CLIPPED) | (1 << events.STATUS_CLOCK_LOST)
    assert events.status(error=True, fit_missing=True) == (1 << events.STATUS_ERROR) | (1 << events.STATUS_FIT_MISSING)
