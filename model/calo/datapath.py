import numpy as np

from . import fit, fit_schedule, regmap
from .fixed import round_shift, saturate, signed, parity

CHANNELS = 24
TOWERS = 4
WINDOW = 6
HIGH, MEDIUM, LOW, ILLEGAL = 0, 1, 2, 3
SAMPLE_BITS = 13
COEF_BITS = 18
SUM_BITS = 34
AMP_BITS = 20
PED_BITS = 16
TOWER_SUM_BITS = 23
TOWER_MAX = 4095
FRAME_HEADER = 0b110


class RegisterFile:
    def __init__(self):
        self.orbit = 3564
        self.bcid_offset = 0
        self.trigger_phase = 1
        self.pedestal = np.zeros((CHANNELS, 4), dtype=np.int64)
        self.shift_a = np.zeros(4, dtype=np.int64)
        self.shift_p = np.zeros(4, dtype=np.int64)
        self.stage_a = 0
        self.stage_p = 0
        self.bank_request = 0
        self.tower_shift = 0
        self.pattern = np.zeros(4096, dtype=np.int64)
        shape = (regmap.ENGINES, WINDOW, regmap.RAM_WORDS)
        self.coef_a = np.zeros(shape, dtype=np.int64)
        self.coef_p = np.zeros(shape, dtype=np.int64)
        self.fit_enable = 1
        self.kappa = np.zeros((CHANNELS, 4), dtype=np.int64)

    def write(self, address, data):
        if address == regmap.ORBIT_LENGTH:
            self.orbit = data & 0xFFF
        elif address == regmap.BCID_OFFSET:
            self.bcid_offset = data & 0xFFF
        elif address == regmap.TRIGGER_PHASE:
            self.trigger_phase = data & 0x3
        elif regmap.PEDESTAL <= address < regmap.PEDESTAL + 4 * CHANNELS:
            offset = address - regmap.PEDESTAL
            self.pedestal[offset // 4, offset % 4] = data & 0xFFF
        elif regmap.SHIFT_A <= address < regmap.SHIFT_A + 3:
            self.shift_a[address - regmap.SHIFT_A] = data & 0x1F
        elif regmap.SHIFT_P <= address < regmap.SHIFT_P + 3:
            self.shift_p[address - regmap.SHIFT_P] = data & 0x1F
        elif address == regmap.COEF_STAGE_A:
            self.stage_a = int(signed(data, COEF_BITS))
        elif address == regmap.COEF_STAGE_P:
            self.stage_p = int(signed(data, COEF_BITS))
        elif address == regmap.BANK_REQUEST:
            self.bank_request = data & 1
        elif address == regmap.TOWER_SHIFT:
            self.tower_shift = data & 0xF
        elif regmap.PATTERN <= address < regmap.PATTERN + 4096:
            self.pattern[address - regmap.PATTERN] = data & 0x7
        elif address == regmap.FIT_CTRL:
            self.fit_enable = data & 1
        elif regmap.FIT_KAPPA <= address < regmap.FIT_KAPPA + 4 * CHANNELS:
            offset = address - regmap.FIT_KAPPA
            self.kappa[offset // 4, offset % 4] = data & 0x1FFFF
        elif regmap.COEF <= address < regmap.COEF + regmap.ENGINES * 0x1000:
            offset = address - regmap.COEF
            engine, position, entry = offset >> 12, (offset >> 9) & 7, offset & 0x1FF
            if position >= WINDOW:
                raise ValueError(f"coefficient write to position {position}")
            self.coef_a[engine, position, entry] = self.stage_a
            self.coef_p[engine, position, entry] = self.stage_p
        else:
            raise ValueError(f"write to unmodelled register {address:05x}")


def normalize(words, channels, regs):
    words = np.asarray(words, dtype=np.int64)
    gain = (words >> 12) & 3
    code = words & 0xFFF
    error = gain == ILLEGAL
    clipped = (gain == LOW) & (code == 4095)
    channels = np.broadcast_to(np.asarray(channels)[..., None], words.shape)
    pedestal = regs.pedestal[channels, np.where(error, HIGH, gain)]
    y = np.where(error, 0, code - pedestal)
    own = np.where(error, HIGH, gain)
    return y, own, code, clipped, error


def peak(own, code, error):
    key = np.where(error, -1, own * 4096 + code)
    position = np.argmax(key, axis=-1)
    peak_gain = np.take_along_axis(own, position[..., None], axis=-1)[..., 0]
    return position, peak_gain


def filter_windows(words, channels, banks, regs):
    y, own, code, clipped, error = normalize(words, channels, regs)
    position, peak_gain = peak(own, code, error)
    channels = np.asarray(channels)
    engine = channels // 3
    slot = channels % 3
    entry = (np.asarray(banks)[..., None] << 8) | (slot[..., None] << 4) | (peak_gain[..., None] << 2) | own
    engine6 = np.broadcast_to(engine[..., None], entry.shape)
    positions = np.broadcast_to(np.arange(WINDOW), entry.shape)
    a = regs.coef_a[engine6, positions, entry]
    p = regs.coef_p[engine6, positions, entry]
    sum_a = (a * y).sum(axis=-1)
    sum_p = (p * y).sum(axis=-1)
    amplitude = saturate(round_shift(sum_a, regs.shift_a[peak_gain]), AMP_BITS)
    pedestal = saturate(round_shift(sum_p, regs.shift_p[peak_gain]), PED_BITS)
    return {
        "y": y, "own": own, "a": a, "p": p,
        "sum_a": sum_a, "sum_p": sum_p,
        "A": amplitude, "P": pedestal,
        "peak_position": position, "peak_gain": peak_gain,
        "clipped": clipped.any(axis=-1), "error": error.any(axis=-1),
    }


def towers(amplitude, clipped, tower_shift, fit_amplitude=None, forced=None):
    """clipped windows add nothing of their own, the fit adds its results and may force the word"""
    clipped = np.asarray(clipped, dtype=bool)
    own = np.where(clipped, 0, np.asarray(amplitude, dtype=np.int64))
    if fit_amplitude is not None:
        own = own + np.asarray(fit_amplitude, dtype=np.int64)
    sums = own.reshape(own.shape[:-1] + (TOWERS, 6)).sum(axis=-1)
    scaled = round_shift(sums, tower_shift)
    word = np.clip(scaled, 0, TOWER_MAX)
    flag = (scaled > TOWER_MAX) | clipped.reshape(sums.shape + (6,)).any(axis=-1)
    if forced is not None:
        forced = np.asarray(forced, dtype=bool).reshape(sums.shape + (6,)).any(axis=-1)
        word = np.where(forced, TOWER_MAX, word)
        flag = flag | forced
    return word, flag


def frame_word(bcr, link_error, tower_flags, clock_lost=0, busy=0):
    flags = 0
    for k in range(TOWERS):
        flags |= int(tower_flags[k]) << k
    word = (FRAME_HEADER << 9) | (int(bcr) << 8) | (clock_lost << 7) | (busy << 6) | (int(link_error) << 5) | (flags << 1)
    return word | int(parity(word))


def fit_registers(scheduler, regs):
    """FIT_* read-back after a run, address to data"""
    reads = {
        regmap.FIT_CTRL: regs.fit_enable,
        regmap.FIT_LAUNCHED: scheduler.counters["launched"],
        regmap.FIT_DEFERRED: scheduler.counters["deferred"],
        regmap.FIT_DROPPED: scheduler.counters["dropped"],
        regmap.FIT_UNFITTED: scheduler.counters["unfitted"],
    }
    for channel in range(CHANNELS):
        _, energy, time, crossing = scheduler.last.get(channel, (0, 0, 0, 0))
        reads[regmap.FIT_LAST_ENERGY + channel] = energy & 0xFFFFFF
        reads[regmap.FIT_LAST_TIME + channel] = ((crossing & 0xFFF) << 16) | (time & 0xFFFF)
    table, following = scheduler.late_table()
    reads[regmap.FIT_LATE_NEXT] = following
    for entry, fitted in enumerate(table):
        first, second = 0, 0
        if fitted is not None:
            first = (1 << 31) | (int(fitted["ok"]) << 30) | (fitted["channel"] << 24) | (fitted["energy"] & 0xFFFFFF)
            second = ((fitted["crossing"] & 0xFFF) << 16) | (fitted["time"] & 0xFFFF)
        reads[regmap.FIT_LATE + 2 * entry] = first
        reads[regmap.FIT_LATE + 2 * entry + 1] = second
    return reads


def run(words, bcr, regs, events=(), tables=None, fit_resets=()):
    words = np.asarray(words, dtype=np.int64)
    crossings = words.shape[0]
    padded = np.concatenate([np.repeat(words[:1], WINDOW - 1, axis=0), words])
    channels = np.arange(CHANNELS)
    pending = sorted(events, key=lambda event: event[0])
    active = 0
    previous_filled = False
    bcid = 0
    arrivals = {}
    fit_setting = {}
    out = {key: [] for key in ("A", "P", "peak_gain", "bank", "clipped", "error", "link_error", "bcr", "bcid", "filled")}
    for j in range(crossings):
        while pending and pending[0][0] <= j:
            _, address, data = pending.pop(0)
            regs.write(address, data)

        bcid = 0 if bcr[j] else (bcid + 1) % regs.orbit
        reference = (bcid - 3 - regs.bcid_offset) % regs.orbit
        filled = bool(regs.pattern[reference] & 1)
        if regs.bank_request != active and not filled and previous_filled:
            active = regs.bank_request
        previous_filled = filled

        window = padded[j:j + WINDOW].T
        result = filter_windows(window, channels, np.full(CHANNELS, active), regs)
        _, _, _, sample_clipped, sample_error = normalize(window, channels, regs)
        arrivals[j] = fit_schedule.requests(result["y"], result["own"], sample_clipped, sample_error, j)
        fit_setting[j] = (regs.fit_enable, regs.kappa.copy())

        for key in ("A", "P", "peak_gain", "clipped", "error"):
            out[key].append(result[key])
        out["link_error"].append(sample_error[:, -1].any())
        out["bank"].append(np.full(CHANNELS, active))
        out["bcr"].append(bcr[j])
        out["bcid"].append(bcid)
        out["filled"].append(filled)
    out = {key: np.array(value) for key, value in out.items()}

    # requests of crossing c are assigned at capture c + 5, the queue drains after the input ends
    scheduler = fit_schedule.Scheduler(tables or fit_tables())
    last_capture = crossings + fit_schedule.CAPTURE_DELAY
    capture = 0
    while capture <= last_capture or scheduler.queue:
        crossing = capture - fit_schedule.CAPTURE_DELAY
        resets = [(first, last) for first, last in fit_resets if first <= capture <= last]
        if resets:
            scheduler.reset(*resets[0], arrivals.get(crossing, []))
        else:
            enable, kappa = fit_setting.get(crossing, (regs.fit_enable, regs.kappa))
            scheduler.capture(capture, arrivals.get(crossing, []), enable, kappa)
        capture += 1
    scheduler.finish()

    fit_amplitude = np.zeros((crossings, CHANNELS), dtype=np.int64)
    forced = np.zeros((crossings, CHANNELS), dtype=bool)
    for window, channel in scheduler.contributions:
        if window < crossings:
            fit_amplitude[window, channel], forced[window, channel] = scheduler.window_terms(window, channel)

    tower_word, tower_flag = towers(out["A"], out["clipped"], regs.tower_shift, fit_amplitude, forced)
    out["towers"] = tower_word
    out["frame"] = np.array([frame_word(out["bcr"][j], out["link_error"][j], tower_flag[j]) for j in range(crossings)])
    out["fit_amplitude"] = fit_amplitude
    out["forced"] = forced
    out["fit"] = scheduler
    out["fit_reads"] = fit_registers(scheduler, regs)
    del out["bcr"]
    return out


_TABLES = []


def fit_tables():
    if not _TABLES:
        _TABLES.append(fit.Tables())
    return _TABLES[0]
