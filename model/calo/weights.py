import numpy as np

from . import frontend, pulse
from .frontend import CHANNELS, GAINS

COEF_MAX = (1 << 17) - 1
SHIFT_MAX = 31
PILEUP_FIRST = pulse.KERNEL_FIRST
PILEUP_LAST = pulse.KERNEL_LAST


def pileup_covariance(rate, deposit_mean=frontend.DEPOSIT_MEAN):
    """covariance of the window samples, in energy units squared, for pileup in every crossing"""
    second_moment = 2.0 * deposit_mean ** 2
    times = pulse.sample_times()
    offsets = np.arange(-PILEUP_LAST - 3, 4 - PILEUP_FIRST)
    # sample i sees a deposit k crossings after the reference crossing through shape(t_i - 25 k)
    response = pulse.shape(times[:, None] - offsets[None, :] * pulse.CROSSING_NS)
    return rate * second_moment * response @ response.T


def noise_covariance(calibration, channel, peak_gain, bin_index):
    gain = calibration.gain[channel, peak_gain]
    white = (frontend.NOISE_COUNTS[peak_gain] ** 2 + 1.0 / 12.0) / gain ** 2
    return white * np.eye(6) + pileup_covariance(frontend.PILEUP_RATE[bin_index])


def design_matrix(delay=0.0):
    times = pulse.sample_times(delay)
    return np.stack([pulse.shape(times), pulse.slope(times), np.ones(6)], axis=1)


def optimal_filter(covariance, delay=0.0):
    """rows: amplitude, time term B (energy times ns) and pedestal weights"""
    design = design_matrix(delay)
    inverse = np.linalg.inv(covariance)
    normal = design.T @ inverse @ design
    return np.linalg.solve(normal, design.T @ inverse)


def bank_weights(calibration, bin_index, scale=1.0):
    """
    double coefficients a, b, p [channel, peak gain, own gain, position] in energy units per count.
    entries whose own gain is below the peak gain cannot be addressed and stay zero.
    """
    a = np.zeros((CHANNELS, GAINS, GAINS, 6))
    b = np.zeros_like(a)
    p = np.zeros_like(a)
    for channel in range(CHANNELS):
        for peak_gain in range(GAINS):
            rows = optimal_filter(noise_covariance(calibration, channel, peak_gain, bin_index))
            for own_gain in range(peak_gain + 1):
                # the off-gain rescale r(own -> peak) times c(channel, peak) is 1 / gain(own)
                fold = scale / calibration.gain[channel, own_gain]
                a[channel, peak_gain, own_gain] = rows[0] * fold
                b[channel, peak_gain, own_gain] = rows[1] * fold
                p[channel, peak_gain, own_gain] = rows[2] * fold
    return a, b, p


def choose_shifts(*coefficient_sets):
    shifts = np.zeros(GAINS, dtype=np.int64)
    for peak_gain in range(GAINS):
        largest = max(np.abs(c[:, peak_gain]).max() for c in coefficient_sets)
        shift = int(np.floor(np.log2(COEF_MAX / largest)))
        while shift > 0 and np.rint(largest * 2.0 ** shift) > COEF_MAX:
            shift -= 1
        shifts[peak_gain] = min(max(shift, 0), SHIFT_MAX)
    return shifts


def quantize(coefficients, shifts):
    scaled = coefficients * (2.0 ** shifts)[None, :, None, None]
    q = np.rint(scaled).astype(np.int64)
    if np.abs(q).max() > COEF_MAX:
        raise ValueError("coefficient out of the 18-bit range")
    return q


def autocorrelation_shape(max_lag=5):
    """pileup autocorrelation of the sampled shape per unit deposit variance, lags 0..max_lag"""
    _, values = pulse.kernel(PILEUP_FIRST, PILEUP_LAST)
    return np.array([np.dot(values[:len(values) - lag], values[lag:]) for lag in range(max_lag + 1)])


def pileup_statistic(autocorrelation):
    """
    pileup variance of high-gain samples from the autocorrelation (counts squared) at lags 1 to 5,
    which white electronic noise does not reach
    """
    rho = autocorrelation_shape()[1:]
    return np.asarray(autocorrelation)[..., 1:] @ rho / (rho @ rho)


def bin_thresholds(nominal_gain=1.0):
    expected = frontend.PILEUP_RATE * 2.0 * frontend.DEPOSIT_MEAN ** 2 * nominal_gain ** 2
    return np.sqrt(expected[:-1] * expected[1:]), expected
