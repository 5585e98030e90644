ORBIT_LENGTH = 0x00004
BCID_OFFSET = 0x00005
TRIGGER_PHASE = 0x00006
PEDESTAL = 0x01000
SHIFT_A = 0x01100
SHIFT_P = 0x01104
COEF_STAGE_A = 0x01110
COEF_STAGE_P = 0x01111
BANK_REQUEST = 0x01200
TOWER_SHIFT = 0x01300
PATTERN = 0x02000
FIT_CTRL = 0x05000
FIT_LAUNCHED = 0x05001
FIT_DEFERRED = 0x05002
FIT_DROPPED = 0x05003
FIT_UNFITTED = 0x05004
FIT_LATE_NEXT = 0x05005
FIT_KAPPA = 0x05100
FIT_LAST_ENERGY = 0x05200
FIT_LAST_TIME = 0x05220
FIT_LATE = 0x05240
COEF = 0x10000

ENGINES = 8
SLOTS = 3
POSITIONS = 6
RAM_WORDS = 512


def pedestal(channel, gain):
    return PEDESTAL + 4 * channel + gain


def fit_kappa(channel, gain):
    return FIT_KAPPA + 4 * channel + gain


def coef(engine, position, entry):
    return COEF + engine * 0x1000 + position * 0x200 + entry


def coef_entry(bank, slot, peak_gain, own_gain, train_position=0):
    return (bank << 8) | (train_position << 6) | (slot << 4) | (peak_gain << 2) | own_gain
