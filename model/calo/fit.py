import numpy as np

from . import pulse
from .fixed import round_shift, saturate

HIGH, MEDIUM, LOW = 0, 1, 2
MIN_CLEAN = 3
MAX_CLEAN = 5
ITERATIONS = 3

STEPS = 256
STEP_NS = pulse.CROSSING_NS / 64
FIRST_STEP_NS = -pulse.CROSSING_NS
TIME_FRACTION = 8
TIME_MAX = ((STEPS - 1) << TIME_FRACTION)

KAPPA_SHIFT = 10
UNIT_SHIFT = 2
WEIGHT_MAX = (1 << 17) - 1
CONDITION_LIMIT = 1e6
A_BITS = 24
B_BITS = 28

RECIPROCAL_BITS = 8
RECIPROCAL_SHIFT = 17

START_FIELD_LAST = 8
START_FIELD_BEFORE = 7
START_ENTRIES = 1 << 11
NOMINAL_GAIN = np.array([1.0, 0.1, 0.01])


def step_time(row):
    """peak time after sample c, ns, of a weights row"""
    return FIRST_STEP_NS + np.asarray(row) * STEP_NS


def sample_offsets(clean):
    """crossings of the clean samples from the first clipped sample c, oldest first"""
    return np.arange(-clean, 0)


def _row_exponent(values):
    largest = np.abs(values).max()
    if largest == 0:
        return 0
    exponent = int(np.floor(np.log2(WEIGHT_MAX / largest)))
    while np.rint(largest * 2.0 ** exponent) > WEIGHT_MAX:
        exponent -= 1
    return exponent


def kappa_table(calibration):
    kappa = np.rint(2.0 ** KAPPA_SHIFT / calibration.gain).astype(np.int64)
    if kappa.max() > WEIGHT_MAX:
        raise ValueError("gain calibration table out of range")
    return kappa


def reciprocal_table():
    index = np.arange(1 << RECIPROCAL_BITS)
    return np.rint(2.0 ** RECIPROCAL_SHIFT / (1.0 + (index + 0.5) / (1 << RECIPROCAL_BITS))).astype(np.int64)


RECIPROCAL = reciprocal_table()


def bit_length(value):
    value = np.asarray(value, dtype=np.int64)
    length = np.zeros(value.shape, dtype=np.int64)
    for bit in range(62):
        length += (value >> bit) > 0
    return length


def reciprocal_divide(numerator, denominator, fraction):
    """numerator / denominator with `fraction` fraction bits, through the normalized reciprocal, denominator > 0"""
    numerator = np.asarray(numerator, dtype=np.int64)
    denominator = np.asarray(denominator, dtype=np.int64)
    exponent = bit_length(denominator) - 1
    index = ((denominator << RECIPROCAL_BITS) >> exponent) & ((1 << RECIPROCAL_BITS) - 1)
    return round_shift(numerator * RECIPROCAL[index], RECIPROCAL_SHIFT + exponent - fraction)


def start_address(y_last, y_before, gain_before):
    """start table address from samples c-1 and c-2, sample c-1 taken as low gain"""
    last = np.clip(np.asarray(y_last, dtype=np.int64), 0, 4095) >> START_FIELD_LAST
    before = np.clip(np.asarray(y_before, dtype=np.int64), 0, 4095) >> START_FIELD_BEFORE
    return (np.asarray(gain_before, dtype=np.int64) << 9) | (before << 4) | last


class Tables:
    def __init__(self, calibration=None):
        rows = np.arange(STEPS)
        peak_after = step_time(rows)
        self.weights = {}
        self.exponents = {}
        self.valid = {}
        self.weights_double = {}
        for clean in range(MIN_CLEAN, MAX_CLEAN + 1):
            times = sample_offsets(clean)[None, :] * pulse.CROSSING_NS - peak_after[:, None]
            shape = pulse.shape(times)
            slope = pulse.slope(times) * STEP_NS
            mantissa = np.zeros((STEPS, 2, clean), dtype=np.int64)
            exponent = np.zeros((STEPS, 2), dtype=np.int64)
            valid = np.zeros(STEPS, dtype=bool)
            double = np.zeros((STEPS, 2, clean))
            for row in rows:
                basis = np.stack([shape[row], slope[row]])
                normal = basis @ basis.T
                if np.linalg.cond(normal) >= CONDITION_LIMIT:
                    continue
                # u counts 2^UNIT_SHIFT energy units, so the weights carry that factor
                solution = np.linalg.solve(normal, basis) * (1 << UNIT_SHIFT)
                exponents = [_row_exponent(solution[0]), _row_exponent(solution[1])]
                if min(exponents) < 0:
                    continue
                valid[row] = True
                double[row] = solution
                exponent[row] = exponents
                mantissa[row] = np.rint(solution * 2.0 ** np.array(exponents)[:, None]).astype(np.int64)
            self.weights[clean] = mantissa
            self.exponents[clean] = exponent
            self.valid[clean] = valid
            self.weights_double[clean] = double

        self.start = self._start_table()
        self.reciprocal = RECIPROCAL

        self.kappa = None if calibration is None else kappa_table(calibration)

    def _start_table(self):
        """
        the row whose ratio of samples c-2 and c-1 matches the centre of each address cell,
        searched on the rising edge only and with nominal gains
        """
        rows = np.arange(STEPS)
        peak_after = step_time(rows)
        last = pulse.shape(-pulse.CROSSING_NS - peak_after)
        before = pulse.shape(-2 * pulse.CROSSING_NS - peak_after)
        rising = last > 0.05
        log_ratio = np.log(np.maximum(before, 1e-6) / np.maximum(last, 1e-6))
        table = np.zeros(START_ENTRIES, dtype=np.int64)
        for address in range(START_ENTRIES):
            gain_before, field_before, field_last = address >> 9, (address >> 4) & 31, address & 15
            if gain_before > LOW:
                continue
            energy_last = ((field_last + 0.5) * (1 << START_FIELD_LAST)) / NOMINAL_GAIN[LOW]
            energy_before = ((field_before + 0.5) * (1 << START_FIELD_BEFORE)) / NOMINAL_GAIN[gain_before]
            target = np.log(energy_before / energy_last)
            table[address] = int(np.argmin(np.where(rising, np.abs(log_ratio - target), np.inf)))
        return table


def leading_edge(clipped, error):
    """
    first clipped sample of each history and the count of clean samples just before it, at most
    MAX_CLEAN. histories without a clipped sample give -1.
    """
    clipped = np.asarray(clipped, dtype=bool)
    error = np.asarray(error, dtype=bool)
    first = np.where(clipped.any(axis=-1), np.argmax(clipped, axis=-1), -1)
    clean = np.zeros(first.shape, dtype=np.int64)
    running = np.ones(first.shape, dtype=bool)
    for back in range(1, MAX_CLEAN + 1):
        position = first - back
        inside = (first >= 0) & (position >= 0)
        index = np.clip(position, 0, clipped.shape[-1] - 1)
        ok = inside & ~np.take_along_axis(clipped, index[..., None], -1)[..., 0] & ~np.take_along_axis(error, index[..., None], -1)[..., 0]
        running &= ok
        clean += running
    return first, clean


def fit(y, own, channel, clean, tables, kappa=None):
    """
    fixed-point leading-edge fit. y and own hold the `clean` samples before the first clipped
    sample, oldest first, one fit per row. returns the fitted energy (24 bits), the row of t3,
    the time t4 in steps with TIME_FRACTION bits, and whether the fit succeeded. kappa is the
    register table by channel and gain, the calibration's own by default.
    """
    y = np.atleast_2d(np.asarray(y, dtype=np.int64))
    own = np.atleast_2d(np.asarray(own, dtype=np.int64))
    channel = np.atleast_1d(np.asarray(channel, dtype=np.int64))
    count = y.shape[0]

    # rescale to units of four energy units
    kappa = tables.kappa if kappa is None else np.asarray(kappa, dtype=np.int64)
    u = round_shift(y * kappa[channel[:, None], own], KAPPA_SHIFT + UNIT_SHIFT)

    address = start_address(y[:, -1], y[:, -2], own[:, -2])
    time = tables.start[address] << TIME_FRACTION
    ok = np.ones(count, dtype=bool)
    amplitude = np.zeros(count, dtype=np.int64)
    row = np.zeros(count, dtype=np.int64)
    mantissa = tables.weights[clean]
    exponent = tables.exponents[clean]
    valid = tables.valid[clean]
    for _ in range(ITERATIONS):
        row = np.minimum((time + (1 << (TIME_FRACTION - 1))) >> TIME_FRACTION, STEPS - 1)
        ok &= valid[row]
        amplitude = saturate(round_shift((mantissa[row, 0] * u).sum(axis=1), exponent[row, 0]), A_BITS)
        slope_term = saturate(round_shift((mantissa[row, 1] * u).sum(axis=1), exponent[row, 1]), B_BITS)
        ok &= amplitude > 0
        # the step is measured from the row's own time, not from the unrounded time
        delta = reciprocal_divide(-slope_term, np.maximum(amplitude, 1), TIME_FRACTION)
        time = np.clip((row << TIME_FRACTION) + delta, 0, TIME_MAX)
    return {"energy": amplitude, "row": row, "time": time, "ok": ok}


def window_offset(row):
    """crossing r - c nearest the peak at t3, limited to -1..2"""
    return np.minimum((np.asarray(row) + 32) >> 6, 3) - 1


def fit_double(u_energy, clean, start_ns, iterations=ITERATIONS):
    """the same linearized fit with exact shape, time and division, on samples in energy units"""
    offsets = sample_offsets(clean) * pulse.CROSSING_NS
    peak_after = float(start_ns)
    amplitude = 0.0
    for _ in range(iterations):
        times = offsets - peak_after
        basis = np.stack([pulse.shape(times), pulse.slope(times)])
        normal = basis @ basis.T
        if np.linalg.cond(normal) >= CONDITION_LIMIT:
            return None
        amplitude, slope_term = np.linalg.solve(normal, basis @ np.asarray(u_energy, dtype=float))
        if amplitude <= 0:
            return None
        peak_after -= slope_term / amplitude
    return amplitude, peak_after


def fit_history(y, own, clipped, error, channel, tables, limit=MAX_CLEAN):
    """fit of each sample history from the clean samples just before its first clipped sample"""
    y = np.atleast_2d(np.asarray(y, dtype=np.int64))
    own = np.atleast_2d(np.asarray(own, dtype=np.int64))
    first, clean = leading_edge(np.atleast_2d(clipped), np.atleast_2d(error))
    clean = np.minimum(clean, limit)
    channel = np.broadcast_to(np.atleast_1d(channel), first.shape)
    count = len(first)
    out = {"energy": np.zeros(count, dtype=np.int64), "row": np.zeros(count, dtype=np.int64),
           "time": np.zeros(count, dtype=np.int64), "ok": np.zeros(count, dtype=bool), "first": first, "clean": clean}
    for size in range(MIN_CLEAN, MAX_CLEAN + 1):
        chosen = np.flatnonzero((first >= 0) & (clean == size))
        if len(chosen) == 0:
            continue
        index = first[chosen, None] + sample_offsets(size)[None, :]
        result = fit(np.take_along_axis(y[chosen], index, 1), np.take_along_axis(own[chosen], index, 1),
                     channel[chosen], size, tables)
        for key in ("energy", "row", "time", "ok"):
            out[key][chosen] = result[key]
    return out
