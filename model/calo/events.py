import numpy as np

from . import fit, frontend, pulse, weights
from .fixed import round_shift, saturate
from .frontend import CHANNELS, GAINS

B_BITS = 28
TIME_BITS = 16
TIME_FRACTION = 4
G_SHIFT = 16
H_SHIFT = 22
RESIDUAL_BITS = 16
Q_MAX = (1 << 32) - 1
ALPHA_MAX = (1 << 24) - 1
BETA_MAX = (1 << 18) - 1
A_SCALED_MAX = (1 << 13) - 1
A_SCALE_SHIFT = np.array([0, 3, 7])
BETA_SHIFT = 24
ALPHA_NOISE_MULTIPLE = 9.0
SHAPE_TOLERANCE = 0.01
A_FIELD_MAX = (1 << 19) - 1
HEADER_BYTES = 16
RECORD_BYTES = 8

STATUS_OVERFLOW = 0
STATUS_BANK = 1
STATUS_ERROR = 2
STATUS_CLIPPED = 3
STATUS_FIT_MISSING = 4
STATUS_CLOCK_LOST = 5


class TimeQuality:
    """b, g, g', alpha and beta of both bank halves, and the zero-suppression thresholds"""

    def __init__(self, calibration, bins, thresholds=None):
        b_sets = [weights.bank_weights(calibration, bin_index)[1] / fit.STEP_NS for bin_index in bins]
        self.shift_b = weights.choose_shifts(*b_sets)
        self.b = [weights.quantize(b, self.shift_b) for b in b_sets]

        times = pulse.sample_times()
        gain = calibration.gain[:, :, None]
        self.g = np.rint(pulse.shape(times)[None, None, :] * gain * 2.0 ** G_SHIFT).astype(np.int64)
        self.h = np.rint(pulse.slope(times)[None, None, :] * fit.STEP_NS * gain * 2.0 ** H_SHIFT).astype(np.int64)
        if max(np.abs(self.g).max(), np.abs(self.h).max()) > weights.COEF_MAX:
            raise ValueError("g or g' out of the 18-bit range")

        self.alpha = np.zeros((len(bins), CHANNELS, GAINS), dtype=np.int64)
        self.beta = np.zeros((CHANNELS, GAINS), dtype=np.int64)
        shape_power = float((pulse.shape(times) ** 2).sum())
        for half, bin_index in enumerate(bins):
            pileup = np.trace(weights.pileup_covariance(frontend.PILEUP_RATE[bin_index]))
            for channel in range(CHANNELS):
                for peak_gain in range(GAINS):
                    # the samples beside a peak can be one gain finer, and the noise of A shows there
                    white = 6 * (frontend.NOISE_COUNTS[peak_gain] ** 2 + 1.0 / 12.0) / calibration.gain[channel, peak_gain] ** 2
                    finest = calibration.gain[channel, max(peak_gain - 1, 0)]
                    noise = (white + pileup) * finest ** 2
                    self.alpha[half, channel, peak_gain] = min(int(round(ALPHA_NOISE_MULTIPLE * noise)), ALPHA_MAX)
        for channel in range(CHANNELS):
            for peak_gain in range(GAINS):
                tolerance = (SHAPE_TOLERANCE * calibration.gain[channel, peak_gain]) ** 2 * shape_power
                scale = 2.0 ** (2 * A_SCALE_SHIFT[peak_gain] + BETA_SHIFT)
                self.beta[channel, peak_gain] = min(int(round(tolerance * scale)), BETA_MAX)
        self.threshold = np.full(CHANNELS, 100, dtype=np.int64) if thresholds is None else np.asarray(thresholds, dtype=np.int64)


def time_term(y, own, channel, peak_gain, bank, tables):
    """B = sat28(round(sum(b_i y_i) >>> SHIFT_B[peak gain])) in energy units times 1/64 crossing"""
    b = tables.b[bank][channel, peak_gain, own, np.arange(6)]
    total = int((b * np.asarray(y, dtype=np.int64)).sum())
    return int(saturate(round_shift(total, tables.shift_b[peak_gain]), B_BITS))


def time(amplitude, slope_term):
    """t = -B/A in 1/1024 crossing, 16 bits, and whether it is valid"""
    if amplitude <= 0:
        return 0, False
    value = int(fit.reciprocal_divide(-int(slope_term), int(amplitude), TIME_FRACTION))
    limited = int(saturate(value, TIME_BITS))
    return limited, limited == value


def quality(y, own, channel, amplitude, slope_term, tables):
    """sum of squared residuals of the six samples, in counts of each sample's own gain"""
    positions = np.arange(6)
    g = tables.g[channel, own, positions]
    h = tables.h[channel, own, positions]
    total = 0
    for i in range(6):
        expected = int(round_shift(int(g[i]) * int(amplitude), G_SHIFT)) + int(round_shift(int(h[i]) * int(slope_term), H_SHIFT))
        residual = int(saturate(int(y[i]) - expected, RESIDUAL_BITS))
        total += residual * residual
    return min(total, Q_MAX)


def quality_limit(amplitude, channel, peak_gain, half, tables):
    scaled = min(abs(int(amplitude)) >> int(A_SCALE_SHIFT[peak_gain]), A_SCALED_MAX)
    return int(tables.alpha[half, channel, peak_gain]) + int(round_shift(int(tables.beta[channel, peak_gain]) * scaled * scaled, BETA_SHIFT))


def channel_record(channel, y, own, amplitude, peak_gain, bank, clipped, error, tables, fitted=None):
    """
    record fields of one channel of an accepted window. for a clipped window `fitted` is the
    (energy, time) pair that the fit assigned to this window, 0 when it went to another window,
    and None when no fit result was in time.
    """
    record = {"channel": channel, "peak_gain": int(peak_gain), "clipped": bool(clipped), "error": bool(error),
              "fitted": False, "quality": False, "q": 0, "time": 0, "time_valid": False}
    if clipped:
        if fitted is None:
            record["A"] = A_FIELD_MAX
        elif fitted == 0:
            record["A"] = 0
        else:
            record["A"] = int(min(fitted[0], A_FIELD_MAX))
            record["time"], record["time_valid"] = int(saturate(fitted[1], TIME_BITS)), True
            record["fitted"] = True
        return record

    record["A"] = int(amplitude)
    slope_term = time_term(y, own, channel, peak_gain, bank, tables)
    record["time"], record["time_valid"] = time(amplitude, slope_term)
    q = quality(y, own, channel, amplitude, slope_term, tables)
    record["q"] = q
    record["quality"] = q > quality_limit(amplitude, channel, peak_gain, bank, tables)
    return record


def fitted_time(time_steps, offset):
    """fit time t4 from the peak-after-c steps to the window's reference crossing, 1/1024 crossing"""
    return int(round_shift(int(time_steps) - ((1 + int(offset)) << (6 + fit.TIME_FRACTION)), fit.TIME_FRACTION + 6 - 10))


def kept(record, tables):
    return record["clipped"] or record["A"] > tables.threshold[record["channel"]]


def pack_record(record):
    word = (record["channel"] & 0x1F) << 59
    word |= (record["peak_gain"] & 3) << 57
    word |= int(record["quality"]) << 56
    word |= int(record["clipped"]) << 55
    word |= int(record["error"]) << 54
    word |= int(record["fitted"]) << 53
    word |= int(record["time_valid"]) << 52
    word |= (record["time"] & 0xFFFF) << 36
    word |= (record["A"] & 0xFFFFF) << 16
    word |= min(record["q"], 0xFFFF)
    return word.to_bytes(RECORD_BYTES, "big")


def pack_event(trigger, timestamp, status, records, tables):
    chosen = sorted((r for r in records if kept(r, tables)), key=lambda r: r["channel"])
    if status & (1 << STATUS_OVERFLOW):
        chosen = []
    mask = 0
    for record in chosen:
        mask |= 1 << record["channel"]
    header = (trigger & 0xFFFFFFFF).to_bytes(4, "big") + (timestamp & (2 ** 64 - 1)).to_bytes(8, "big")
    header += mask.to_bytes(3, "big") + bytes([status & 0xFF])
    return header + b"".join(pack_record(r) for r in chosen)


def _signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_event(data):
    if len(data) < HEADER_BYTES:
        raise ValueError("event shorter than its header")
    mask = int.from_bytes(data[12:15], "big")
    channels = [c for c in range(CHANNELS) if mask >> c & 1]
    if len(data) != HEADER_BYTES + RECORD_BYTES * len(channels):
        raise ValueError(f"event of {len(data)} bytes does not match a mask of {len(channels)} channels")
    event = {"trigger": int.from_bytes(data[0:4], "big"), "timestamp": int.from_bytes(data[4:12], "big"),
             "mask": mask, "status": data[15], "records": []}
    for index, channel in enumerate(channels):
        word = int.from_bytes(data[HEADER_BYTES + RECORD_BYTES * index:HEADER_BYTES + RECORD_BYTES * (index + 1)], "big")
        if word >> 59 != channel:
            raise ValueError(f"record {index} carries channel {word >> 59}, mask says {channel}")
        event["records"].append({
            "channel": channel, "peak_gain": word >> 57 & 3, "quality": bool(word >> 56 & 1),
            "clipped": bool(word >> 55 & 1), "error": bool(word >> 54 & 1), "fitted": bool(word >> 53 & 1),
            "time_valid": bool(word >> 52 & 1), "time": _signed(word >> 36 & 0xFFFF, 16),
            "A": _signed(word >> 16 & 0xFFFFF, 20), "q": word & 0xFFFF,
        })
    return event


def status(overflow=False, bank=0, error=False, clipped=False, fit_missing=False, clock_lost=False):
    bits = (overflow, bank, error, clipped, fit_missing, clock_lost)
    return sum(int(bool(value)) << index for index, value in enumerate(bits))
