from math import ceil, factorial

import numpy as np

CROSSING_NS = 25.0
ORDER = 5
TAU_NS = 21.0
DRIFT_NS = 450.0


def _step(t):
    x = np.maximum(t, 0.0) / TAU_NS
    return x ** ORDER / factorial(ORDER) * np.exp(-x)


def _step_slope(t):
    x = np.maximum(t, 0.0) / TAU_NS
    return (x ** (ORDER - 1) / factorial(ORDER - 1) - x ** ORDER / factorial(ORDER)) * np.exp(-x) / TAU_NS


def _ramp(t):
    x = np.maximum(t, 0.0) / TAU_NS
    partial = sum(x ** k / factorial(k) for k in range(ORDER + 1))
    return TAU_NS * (1.0 - np.exp(-x) * partial)


def _raw(t):
    return _step(t) - _ramp(t) / DRIFT_NS + _ramp(t - DRIFT_NS) / DRIFT_NS


def _raw_slope(t):
    return _step_slope(t) - _step(t) / DRIFT_NS + _step(t - DRIFT_NS) / DRIFT_NS


def _find_peak():
    low, high = 1.0, ORDER * TAU_NS + 10.0
    for _ in range(80):
        middle = 0.5 * (low + high)
        if _raw_slope(middle) > 0:
            low = middle
        else:
            high = middle
    return 0.5 * (low + high)


PEAK_NS = _find_peak()
PEAK_VALUE = float(_raw(PEAK_NS))

# crossings from the peak at which a pulse starts and has decayed to 2.5e-4 of its peak
KERNEL_FIRST = -int(ceil(PEAK_NS / CROSSING_NS))
KERNEL_LAST = 28


def shape(s):
    """pulse of unit peak, s in ns from the peak"""
    return _raw(np.asarray(s, dtype=float) + PEAK_NS) / PEAK_VALUE


def slope(s):
    return _raw_slope(np.asarray(s, dtype=float) + PEAK_NS) / PEAK_VALUE


def sample_times(delay=0.0):
    """times of window positions 0..5 from the peak of a pulse in the reference crossing"""
    return (np.arange(6) - 2) * CROSSING_NS - delay


def kernel(first=KERNEL_FIRST, last=KERNEL_LAST, delay=0.0):
    offsets = np.arange(first, last + 1)
    return offsets, shape(offsets * CROSSING_NS - delay)
