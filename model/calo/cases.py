import numpy as np
import yaml

from . import fit, frontend, regmap, weights
from .frontend import CHANNELS, GAINS

BANK_GUARD = 16


class CaseError(ValueError):
    pass


def load(path):
    with open(path) as handle:
        case = yaml.safe_load(handle)
    for key in ("crossings", "orbit", "seed", "tower_shift", "banks", "trains"):
        if key not in case:
            raise CaseError(f"{path}: missing key {key}")
    if len(case["banks"]) != 2:
        raise CaseError(f"{path}: two banks are needed")
    case.setdefault("bcid_offset", 0)
    case.setdefault("pileup_bin", 0)
    case.setdefault("bank_request", 0)
    case.setdefault("l1a_rate", 0.0)
    case.setdefault("pulses", [])
    case.setdefault("errors", [])
    case.setdefault("events", [])
    case.setdefault("codes", None)
    case.setdefault("fit_enable", 1)
    if not 16 <= case["orbit"] <= 4095:
        raise CaseError(f"{path}: orbit out of range")
    return case


def pattern(case):
    filled = np.zeros(case["orbit"], dtype=np.int64)
    for first, end in case["trains"]:
        filled[first:end] = 1
    return filled


def filled_crossings(case):
    """collision crossings of the input, from the pattern shifted by BCID_OFFSET"""
    orbit_pattern = pattern(case)
    j = np.arange(case["crossings"])
    return orbit_pattern[(j - case["bcid_offset"]) % case["orbit"]]


def swap_points(case):
    j = np.arange(case["crossings"])
    reference = pattern(case)[(j - 3 - case["bcid_offset"]) % case["orbit"]]
    return [j for j in range(1, case["crossings"]) if reference[j - 1] and not reference[j]]


def check_events(case):
    points = swap_points(case)
    for event in case["events"]:
        if event["register"] != "BANK_REQUEST":
            raise CaseError("only BANK_REQUEST may be written during traffic")
        near = [j for j in points if abs(j - event["crossing"]) <= BANK_GUARD]
        if near:
            raise CaseError(f"BANK_REQUEST at crossing {event['crossing']} is within {BANK_GUARD} of swap point {near[0]}")


def bank_coefficients(case, calibration):
    sets = [weights.bank_weights(calibration, bank["bin"], bank.get("scale", 1.0)) for bank in case["banks"]]
    a_sets = [s[0] for s in sets]
    p_sets = [s[2] for s in sets]
    shift_a = weights.choose_shifts(*a_sets)
    shift_p = weights.choose_shifts(*p_sets)
    return {
        "a_double": a_sets, "p_double": p_sets,
        "a": [weights.quantize(a, shift_a) for a in a_sets],
        "p": [weights.quantize(p, shift_p) for p in p_sets],
        "shift_a": shift_a, "shift_p": shift_p,
    }


def register_writes(case, calibration, coefficients):
    writes = [
        (regmap.ORBIT_LENGTH, case["orbit"]),
        (regmap.BCID_OFFSET, case["bcid_offset"]),
        (regmap.TRIGGER_PHASE, 1),
    ]
    for channel in range(CHANNELS):
        for gain in range(GAINS):
            writes.append((regmap.pedestal(channel, gain), int(calibration.pedestal[channel, gain])))
    for gain in range(GAINS):
        writes.append((regmap.SHIFT_A + gain, int(coefficients["shift_a"][gain])))
    for gain in range(GAINS):
        writes.append((regmap.SHIFT_P + gain, int(coefficients["shift_p"][gain])))
    writes.append((regmap.TOWER_SHIFT, case["tower_shift"]))
    for index, filled in enumerate(pattern(case)):
        writes.append((regmap.PATTERN + index, int(filled)))
    writes.append((regmap.BANK_REQUEST, case["bank_request"]))
    kappa = fit.kappa_table(calibration)
    for channel in range(CHANNELS):
        for gain in range(GAINS):
            writes.append((regmap.fit_kappa(channel, gain), int(kappa[channel, gain])))
    writes.append((regmap.FIT_CTRL, case.get("fit_enable", 1)))

    mask = (1 << 18) - 1
    for bank in range(2):
        a = coefficients["a"][bank]
        p = coefficients["p"][bank]
        for engine in range(regmap.ENGINES):
            for position in range(regmap.POSITIONS):
                for slot in range(regmap.SLOTS):
                    channel = 3 * engine + slot
                    for peak_gain in range(GAINS):
                        for own_gain in range(GAINS):
                            entry = regmap.coef_entry(bank, slot, peak_gain, own_gain)
                            writes.append((regmap.COEF_STAGE_A, int(a[channel, peak_gain, own_gain, position]) & mask))
                            writes.append((regmap.COEF_STAGE_P, int(p[channel, peak_gain, own_gain, position]) & mask))
                            writes.append((regmap.coef(engine, position, entry), 0))
    return writes


def event_writes(case):
    addresses = {"BANK_REQUEST": regmap.BANK_REQUEST}
    return [(event["crossing"], addresses[event["register"]], event["data"]) for event in case["events"]]


def _bit_reverse7(value):
    return int(f"{value & 0x7F:07b}"[::-1], 2)


def signature_words(crossings):
    # each lane carries its channel in the low five code bits and a bit-reversed crossing count
    # above them, so a slip or a swap changes the sums. lower gains keep to a narrow range near
    # the pedestal because their coefficients are 10 and 100 times larger.
    words = np.zeros((crossings, CHANNELS), dtype=np.int64)
    spans = [(0, 0), (3, 760), (6, 970)]
    for j in range(crossings):
        for channel in range(CHANNELS):
            gain = (channel + j // 8) % 3
            drop, base = spans[gain]
            code = base + (((_bit_reverse7(j) >> drop) << 5) | channel)
            words[j, channel] = (gain << 12) | code
    return words


def _pulse_list(case, rng, calibration):
    crossings = case["crossings"]
    filled = filled_crossings(case)
    collisions = np.flatnonzero(filled)
    pulses = []
    for spec in case["pulses"]:
        kind = spec["kind"]
        jitter = spec.get("jitter", 0.0)
        if kind == "random":
            low, high = spec["energy"]
            for j in collisions:
                for channel in range(CHANNELS):
                    if rng.random() < spec["rate"]:
                        energy = float(np.exp(rng.uniform(np.log(low), np.log(high))))
                        pulses.append((int(j), channel, energy, rng.uniform(-jitter, jitter)))
        elif kind == "sweep":
            places = [j for j in collisions if j >= spec.get("first", 0)][::spec["every"]]
            energies = np.geomspace(spec["energy"][0], spec["energy"][1], len(places))
            for j, energy in zip(places, energies):
                pulses.append((int(j), spec["channel"], float(energy), 0.0))
        elif kind == "train":
            low, high = spec["energy"]
            every = spec.get("every", 1)
            for index, j in enumerate(collisions):
                for order, channel in enumerate(spec["channels"]):
                    if (index + order) % every == 0:
                        pulses.append((int(j), channel, float(rng.uniform(low, high)), 0.0))
        elif kind == "clip":
            for j, channel, multiple in spec["items"]:
                if not filled[j]:
                    raise CaseError(f"clipped pulse at empty crossing {j}")
                pulses.append((j, channel, multiple * calibration.clip_energy(channel), 0.0))
        else:
            raise CaseError(f"unknown pulse kind {kind}")
    return [p for p in pulses if p[0] < crossings]


def stimulus(case, calibration):
    rng = np.random.default_rng(case["seed"])
    crossings = case["crossings"]
    j = np.arange(crossings)
    bcr = (j % case["orbit"] == 0).astype(np.int64)
    filled = filled_crossings(case)
    l1a = ((rng.random(crossings) < case["l1a_rate"]) & (filled > 0)).astype(np.int64)

    if case["codes"] == "signature":
        return signature_words(crossings), bcr, l1a, []

    # pileup starts well before crossing 0 so that the first windows see settled noise
    lead = 32
    total = crossings + lead
    filled_total = np.concatenate([np.ones(lead, dtype=np.int64), filled])
    deposits = frontend.pileup((total, CHANNELS), frontend.PILEUP_RATE[case["pileup_bin"]], rng, filled_total[:, None])
    offsets, kernel = weights.pulse.kernel(weights.PILEUP_FIRST, weights.PILEUP_LAST)
    signal = frontend.stream(deposits, int(offsets[0]), kernel)[lead:]

    pulses = _pulse_list(case, rng, calibration)
    for crossing, channel, energy, delay in pulses:
        frontend.add_pulse(signal, crossing, channel, energy, delay)

    gain, code = frontend.digitize(signal, np.arange(CHANNELS), calibration, rng)
    words = frontend.word(gain, code)
    for crossing, channel, code_value in case["errors"]:
        words[crossing, channel] = (3 << 12) | code_value
    return words, bcr, l1a, pulses
