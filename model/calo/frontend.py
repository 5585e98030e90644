import numpy as np

from . import pulse

CHANNELS = 24
GAINS = 3
HIGH, MEDIUM, LOW, ILLEGAL = 0, 1, 2, 3
FULL_SCALE = 4095
SWITCH_CODE = 3900
NOISE_COUNTS = np.array([2.0, 1.2, 1.0])
NOMINAL_GAIN = np.array([1.0, 0.1, 0.01])
CALIBRATION_SEED = 1

# four luminosity bins: mean minimum-bias deposits per channel per filled crossing
PILEUP_RATE = np.array([0.02, 0.1, 0.4, 1.6])
DEPOSIT_MEAN = 20.0


class Calibration:
    """per-channel gains (counts per energy unit) and pedestals (counts)"""

    def __init__(self, seed=CALIBRATION_SEED):
        rng = np.random.default_rng(seed)
        high = 1.0 + 0.03 * rng.standard_normal(CHANNELS)
        to_medium = 0.1 * (1.0 + 0.02 * rng.standard_normal(CHANNELS))
        to_low = 0.1 * (1.0 + 0.02 * rng.standard_normal(CHANNELS))
        self.gain = np.stack([high, high * to_medium, high * to_medium * to_low], axis=1)
        self.pedestal = np.rint(1000.0 + 40.0 * rng.uniform(-1.0, 1.0, (CHANNELS, GAINS))).astype(np.int64)

    def clip_energy(self, channel):
        """energy whose peak sample reaches full scale in low gain"""
        return (FULL_SCALE - self.pedestal[channel, LOW]) / self.gain[channel, LOW]


def digitize(signal, channels, calibration, rng):
    signal = np.asarray(signal, dtype=float)
    gain = calibration.gain[channels]
    pedestal = calibration.pedestal[channels]
    codes = []
    for g in range(GAINS):
        analog = pedestal[..., g] + signal * gain[..., g] + NOISE_COUNTS[g] * rng.standard_normal(signal.shape)
        codes.append(np.clip(np.rint(analog), 0, FULL_SCALE).astype(np.int64))
        if g == HIGH:
            high_ok = (analog >= 0) & (analog <= SWITCH_CODE)
        elif g == MEDIUM:
            medium_ok = (analog >= 0) & (analog <= SWITCH_CODE)

    # highest gain that is neither above the switch point nor below zero
    selected = np.where(high_ok, HIGH, np.where(medium_ok, MEDIUM, LOW))
    code = np.choose(selected, codes)
    return selected, code


def pileup(shape, rate, rng, filled=None):
    count = rng.poisson(rate, shape)
    energy = rng.gamma(np.maximum(count, 1), DEPOSIT_MEAN) * (count > 0)
    if filled is not None:
        energy = energy * filled
    return energy


def stream(deposits, kernel_first, kernel):
    crossings = deposits.shape[0]
    out = np.zeros_like(deposits, dtype=float)
    for index, offset in enumerate(range(kernel_first, kernel_first + len(kernel))):
        if offset >= 0:
            out[offset:] += kernel[index] * deposits[:crossings - offset]
        else:
            out[:offset] += kernel[index] * deposits[-offset:]
    return out


def add_pulse(signal, crossing, channel, energy, delay=0.0):
    offsets, values = pulse.kernel(delay=delay)
    for offset, value in zip(offsets, values):
        j = crossing + offset
        if 0 <= j < signal.shape[0]:
            signal[j, channel] += energy * value


def word(gain, code):
    return (np.asarray(gain, dtype=np.int64) << 12) | np.asarray(code, dtype=np.int64)
