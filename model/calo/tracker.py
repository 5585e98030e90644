import numpy as np

from . import datapath, frontend, pulse, weights
from .fixed import signed

BIN_CTRL = 0x01203
TRACKER_PERIOD = 0x01210
TRACKER_WEIGHT = 0x01211
TRACKER_DWELL = 0x01216
TRACKER_UP = 0x01218
TRACKER_DOWN = 0x0121C
TRACKER_STAT = 0x01220
TRACKER_PERIODS = 0x01221
TRACKER_ACF = 0x01228

BINS = 4
GROUPS = 8
LAGS = 6
SUM_BITS = 48
MIN_PERIOD = 7
MAX_PERIOD = 23
STAT_SHIFT = 8
WEIGHT_SHIFT = 12
MASK32 = (1 << 32) - 1

# a visit counts its windows in ascending channel order, a period can end after any of them
SLOT_ORDER = (0, 1, 2)

POWER_UP_WEIGHTS = (584, 454, 299, 161, 56)


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def shape_weights():
    """W_l for lags 1 to 5, rho_l / sum(rho^2) in units of 2^-12"""
    rho = weights.autocorrelation_shape()[1:]
    return tuple(int(w) for w in np.rint(rho / (rho @ rho) * (1 << WEIGHT_SHIFT)))


class Tracker:
    def __init__(self, minimum_period=MIN_PERIOD):
        # the statistic is formed serially while the next period fills, which needs 2^7 windows
        self.minimum_period = minimum_period
        self.period = 14
        self.weight = list(POWER_UP_WEIGHTS)
        self.dwell = 4
        self.up = [MASK32] * (BINS - 1)
        self.down = [0] * (BINS - 1)
        self.automatic = False

        self.chosen = 0
        self.move = 0
        self.agree = 0
        self.stat = 0
        self.acf = [0] * LAGS
        self.periods = 0
        self.requests = []
        self.history = []
        self.loss_reset()

    def loss_reset(self):
        self.sums = [0] * LAGS
        self.count = 0
        self.group = 0
        self.agree = 0

    def period_bits(self):
        return min(max(self.period, self.minimum_period), MAX_PERIOD)

    def write(self, address, data):
        """returns False for an address that is not a tracker register"""
        if address == BIN_CTRL:
            self.automatic = bool(data & 1)
        elif address == TRACKER_PERIOD:
            self.period = data & 0x1F
        elif TRACKER_WEIGHT <= address < TRACKER_WEIGHT + LAGS - 1:
            self.weight[address - TRACKER_WEIGHT] = data & 0xFFF
        elif address == TRACKER_DWELL:
            self.dwell = data & 0xFF
        elif TRACKER_UP <= address < TRACKER_UP + BINS - 1:
            self.up[address - TRACKER_UP] = data & MASK32
        elif TRACKER_DOWN <= address < TRACKER_DOWN + BINS - 1:
            self.down[address - TRACKER_DOWN] = data & MASK32
        else:
            return False
        return True

    def read(self, address):
        if address == TRACKER_STAT:
            return self.stat & MASK32
        if address == TRACKER_PERIODS:
            return self.periods & MASK32
        if TRACKER_ACF <= address < TRACKER_ACF + LAGS:
            return self.acf[address - TRACKER_ACF] & MASK32
        raise ValueError(f"read of unmodelled tracker register {address:05x}")

    def add_window(self, y, crossing=None):
        newest = int(y[5])
        for lag in range(LAGS):
            self.sums[lag] = int(signed(self.sums[lag] + newest * int(y[5 - lag]), SUM_BITS))
        self.count += 1
        if self.count >= 1 << self.period_bits():
            self.close(crossing)

    def visit(self, y, used, crossing=None):
        """y and used of the three windows of the current group, indexed by slot"""
        for slot in SLOT_ORDER:
            if used[slot]:
                self.add_window(y[slot], crossing)
        self.group = (self.group + 1) % GROUPS

    def close(self, crossing=None):
        total = sum(w * r for w, r in zip(self.weight, self.sums[1:]))
        self.stat = sat32(total >> (self.period_bits() + STAT_SHIFT))
        self.acf = [sat32(r >> self.period_bits()) for r in self.sums]
        self.periods += 1
        self.decide()
        self.history.append({"crossing": crossing, "stat": self.stat, "acf": list(self.acf),
                             "chosen": self.chosen, "period": self.periods})
        self.sums = [0] * LAGS
        self.count = 0

    def decide(self):
        # signed STAT against unsigned thresholds as integers, so the power-up UP is never reached
        stat = self.stat
        current = self.chosen
        if current < BINS - 1 and stat >= self.up[current]:
            proposed = 1
        elif current > 0 and stat < self.down[current - 1]:
            proposed = -1
        else:
            proposed = 0

        if proposed == 0:
            self.agree = 0
            return
        self.agree = self.agree + 1 if proposed == self.move and self.agree > 0 else 1
        self.move = proposed
        if self.agree >= self.dwell:
            self.chosen += proposed
            self.agree = 0
            if self.automatic:
                self.requests.append((self.periods, self.chosen))


def reference_flags(bcr, regs):
    """filled flag of each window's reference crossing, as the data path takes it"""
    flags = np.zeros(len(bcr), dtype=bool)
    bcid = 0
    for j in range(len(bcr)):
        bcid = 0 if bcr[j] else (bcid + 1) % regs.orbit
        reference = (bcid - 3 - regs.bcid_offset) % regs.orbit
        flags[j] = bool(regs.pattern[reference] & 1)
    return flags


def windows(words):
    """six-sample window of every crossing and channel, position 5 newest"""
    words = np.asarray(words, dtype=np.int64)
    padded = np.concatenate([np.repeat(words[:1], datapath.WINDOW - 1, axis=0), words])
    index = np.arange(len(words))[:, None] + np.arange(datapath.WINDOW)[None, :]
    return padded[index].transpose(0, 2, 1)


def usable(own, clipped, error):
    return (own == frontend.HIGH).all(axis=-1) & ~clipped.any(axis=-1) & ~error.any(axis=-1)


def run(words, bcr, regs, tracker, events=(), losses=()):
    """
    feed the tracker crossing by crossing. events are (crossing, address, data) writes of tracker
    registers that take effect from the window of that crossing. a loss reset (first, end) drops the windows from
    first to end - 1 and clears the sums, the count and the group before window end. returns the
    filled flags of the windows.
    """
    y, own, _, clipped, error = datapath.normalize(windows(words), np.arange(frontend.CHANNELS), regs)
    used = usable(own, clipped, error)
    filled = reference_flags(bcr, regs)
    pending = sorted(events, key=lambda event: event[0])
    for j in range(len(filled)):
        while pending and pending[0][0] <= j:
            _, address, data = pending.pop(0)
            if not tracker.write(address, data):
                raise ValueError(f"write to {address:05x} during a run, only tracker registers may change")
        if any(first <= j < end for first, end in losses):
            continue
        if any(j == end for _, end in losses):
            tracker.loss_reset()
        if filled[j]:
            continue
        first = 3 * tracker.group
        tracker.visit(y[j, first:first + 3], used[j, first:first + 3], j)
    return filled


# statistic on empty crossings

def orbit_pattern(orbit, trains):
    filled = np.zeros(orbit, dtype=np.int64)
    for first, end in trains:
        filled[first:end] = 1
    return filled


def nominal_pattern():
    """
    3,564-crossing orbit in the style of the nominal 25 ns filling: 39 trains of 72 in batches of
    three or four, 8 empty crossings between trains, 38 between batches and a 152-crossing abort gap
    """
    trains = []
    start = 0
    batches = (3, 4, 4, 4, 3, 4, 4, 3, 4, 3, 3)
    for size in batches:
        for index in range(size):
            trains.append((start, start + 72))
            start += 72 + (8 if index < size - 1 else 38)
    return orbit_pattern(3564, trains)


def short_pattern():
    """short orbit of the bin testbench, trains across the orbit start keep its first windows filled"""
    return orbit_pattern(100, [(0, 20), (28, 48), (56, 76), (92, 100)])


def expected_statistic(pattern, rate, gain=1.0, weight=None):
    """
    mean STAT and mean products over the visits of one orbit for pileup of `rate` deposits per
    filled crossing. the products are not mean-subtracted, so the pileup baseline of each window
    enters as its square.
    """
    pattern = np.asarray(pattern)
    orbit = len(pattern)
    weight = np.array(POWER_UP_WEIGHTS if weight is None else weight, dtype=float)
    second = 2.0 * frontend.DEPOSIT_MEAN ** 2 * rate * gain ** 2
    first = frontend.DEPOSIT_MEAN * rate * gain
    offsets, kernel = pulse.kernel(weights.PILEUP_FIRST, weights.PILEUP_LAST)

    values = []
    for reference in np.flatnonzero(pattern == 0):
        # window samples are crossings reference-2 .. reference+3, sample s sees deposit k through kernel[s - k]
        samples = reference + np.arange(-2, 4)
        response = np.zeros((6, orbit))
        for index, offset in enumerate(offsets):
            response[np.arange(6), (samples - offset) % orbit] += kernel[index]
        response *= pattern[None, :]
        covariance = second * response @ response.T
        mean = first * response.sum(axis=1)
        moment = covariance + np.outer(mean, mean)
        values.append([moment[5, 5 - lag] for lag in range(LAGS)])
    acf = np.array(values).mean(axis=0)
    return float(weight @ acf[1:] / 2.0 ** STAT_SHIFT), acf


def thresholds(levels, hysteresis=0.25):
    """UP and DOWN from the expected STAT of each bin, hysteresis as a fraction of the log spacing"""
    levels = np.asarray(levels, dtype=float)
    low, high = np.log(levels[:-1]), np.log(levels[1:])
    middle = 0.5 * (low + high)
    width = hysteresis * (high - low) / 2.0
    up = np.rint(np.exp(middle + width)).astype(np.int64)
    down = np.rint(np.exp(middle - width)).astype(np.int64)
    return up, down


def stream(pattern, rates, crossings, calibration, rng, lead=64):
    """
    noise of every channel with pileup in the filled crossings, the deposit rate of crossing j is
    rates[j]. the orbit starts at crossing 0.
    """
    orbit = len(pattern)
    total = crossings + lead
    j = np.arange(total) - lead
    filled = np.asarray(pattern)[j % orbit]
    rate = np.concatenate([np.full(lead, rates[0]), np.asarray(rates, dtype=float)])
    count = rng.poisson(rate[:, None] * np.ones((1, frontend.CHANNELS)))
    energy = rng.gamma(np.maximum(count, 1), frontend.DEPOSIT_MEAN) * (count > 0) * filled[:, None]
    offsets, kernel = pulse.kernel(weights.PILEUP_FIRST, weights.PILEUP_LAST)
    signal = frontend.stream(energy, int(offsets[0]), kernel)[lead:]
    gain, code = frontend.digitize(signal, np.arange(frontend.CHANNELS), calibration, rng)
    return frontend.word(gain, code)


def registers(calibration, orbit_pattern_values, bcid_offset=0):
    regs = datapath.RegisterFile()
    regs.orbit = len(orbit_pattern_values)
    regs.bcid_offset = bcid_offset
    regs.pattern[:len(orbit_pattern_values)] = orbit_pattern_values
    regs.pedestal[:, :3] = calibration.pedestal
    return regs


def simulate(pattern, rate, periods, period_bits, calibration, rng):
    """STAT of consecutive periods for a steady deposit rate"""
    pattern = np.asarray(pattern)
    empty = max(int((pattern == 0).sum()), 1)
    crossings = int(np.ceil((periods + 0.5) * (1 << period_bits) / 3.0 * len(pattern) / empty)) + 16
    words = stream(pattern, np.full(crossings, rate), crossings, calibration, rng)
    bcr = (np.arange(crossings) % len(pattern) == 0).astype(np.int64)
    tracker = Tracker()
    tracker.period = period_bits
    run(words, bcr, registers(calibration, pattern), tracker)
    return np.array([h["stat"] for h in tracker.history[:periods]]), tracker
