import numpy as np
import pytest

from model.calo import datapath, regmap
from model.calo.fixed import parity, round_shift, saturate

HIGH, MEDIUM, LOW, ILLEGAL = 0, 1, 2, 3


def word(gain, code):
    return (gain << 12) | code


def test_round_shift_adds_half_before_shift():
    values = np.array([3, -3, 5, -5, 4, -4, 1, -1, 2, -2])
    assert round_shift(values, 1).tolist() == [2, -1, 3, -2, 2, -2, 1, 0, 1, -1]
    assert round_shift(values, 0).tolist() == values.tolist()
    assert round_shift(np.array([(1 << 33) - 1, -(1 << 33)]), 14).tolist() == [1 << 19, -(1 << 19)]


def test_saturation_limits():
    assert saturate(np.array([1 << 19, (1 << 19) - 1, -(1 << 19), -(1 << 19) - 1]), 20).tolist() == [
        (1 << 19) - 1, (1 << 19) - 1, -(1 << 19), -(1 << 19)]
    assert saturate(np.array([40000, -40000]), 16).tolist() == [32767, -32768]


def test_normalizer_clip_and_illegal_gain():
    regs = datapath.RegisterFile()
    regs.pedestal[5] = [100, 200, 300, 0]
    words = np.array([[word(LOW, 4095), word(MEDIUM, 4095), word(ILLEGAL, 777), word(HIGH, 50), word(LOW, 4094), word(HIGH, 100)]])
    y, own, code, clipped, error = datapath.normalize(words, np.array([5]), regs)
    assert y.tolist() == [[3795, 3895, 0, -50, 3794, 0]]
    assert own.tolist() == [[LOW, MEDIUM, HIGH, HIGH, LOW, HIGH]]
    assert clipped.tolist() == [[True, False, False, False, False, False]]
    assert error.tolist() == [[False, False, True, False, False, False]]


@pytest.mark.parametrize("window, position, gain", [
    ([word(HIGH, 4000), word(LOW, 10), word(MEDIUM, 3000), 0, 0, 0], 1, LOW),
    ([word(MEDIUM, 500), word(MEDIUM, 900), word(MEDIUM, 900), word(HIGH, 4000), 0, 0], 1, MEDIUM),
    ([word(HIGH, 7), word(HIGH, 7), word(HIGH, 7), word(HIGH, 7), word(HIGH, 7), word(HIGH, 7)], 0, HIGH),
    ([word(ILLEGAL, 4095), word(HIGH, 1), 0, 0, 0, 0], 1, HIGH),
    ([word(ILLEGAL, 5)] * 6, 0, HIGH),
    ([word(HIGH, 3), word(ILLEGAL, 0), word(LOW, 0), 0, 0, word(LOW, 0)], 2, LOW),
])
def test_peak_rules(window, position, gain):
    words = np.array([window])
    gains = (words >> 12) & 3
    error = gains == ILLEGAL
    own = np.where(error, HIGH, gains)
    found, peak_gain = datapath.peak(own, words & 0xFFF, error)
    assert (int(found[0]), int(peak_gain[0])) == (position, gain)


def _engine_registers(a, p, shift_a, shift_p, channel=4, peak_gain=HIGH, own_gain=HIGH):
    regs = datapath.RegisterFile()
    regs.shift_a[peak_gain] = shift_a
    regs.shift_p[peak_gain] = shift_p
    entry = regmap.coef_entry(0, channel % 3, peak_gain, own_gain)
    regs.coef_a[channel // 3, :, entry] = a
    regs.coef_p[channel // 3, :, entry] = p
    return regs


def test_engine_sum_round_and_saturate():
    channel = 4
    a = [(1 << 17) - 1] * 6
    p = [-(1 << 17)] * 6
    regs = _engine_registers(a, p, 0, 2, channel)
    regs.pedestal[channel, HIGH] = 0
    words = np.array([[word(HIGH, 4095)] * 6])
    result = datapath.filter_windows(words, np.array([channel]), np.array([0]), regs)
    assert int(result["sum_a"][0]) == 6 * 4095 * ((1 << 17) - 1)
    assert int(result["A"][0]) == (1 << 19) - 1
    assert int(result["P"][0]) == -(1 << 15)

    regs = _engine_registers([3, 0, 0, 0, 0, 0], [-3, 0, 0, 0, 0, 0], 1, 1, channel)
    regs.pedestal[channel, HIGH] = 0
    words = np.array([[word(HIGH, 1), word(HIGH, 0), word(HIGH, 0), word(HIGH, 0), word(HIGH, 0), word(HIGH, 0)]])
    result = datapath.filter_windows(words, np.array([channel]), np.array([0]), regs)
    assert (int(result["A"][0]), int(result["P"][0])) == (2, -1)


def test_engine_reads_the_addressed_entry():
    regs = datapath.RegisterFile()
    channel = 23
    for bank in range(2):
        for peak_gain in range(3):
            for own_gain in range(3):
                entry = regmap.coef_entry(bank, channel % 3, peak_gain, own_gain)
                regs.coef_a[channel // 3, :, entry] = 100 * bank + 10 * peak_gain + own_gain + 1
    regs.pedestal[channel, :3] = 0
    words = np.array([[word(HIGH, 1), word(MEDIUM, 0), word(LOW, 0), word(MEDIUM, 0), word(HIGH, 0), word(HIGH, 0)]])
    result = datapath.filter_windows(words, np.array([channel]), np.array([1]), regs)
    assert int(result["A"][0]) == 100 + 20 + 0 + 1


def test_towers_clamp_and_flag():
    amplitude = np.zeros(24, dtype=np.int64)
    amplitude[0:6] = 1000
    amplitude[6:12] = -50
    amplitude[12:18] = (1 << 19) - 1
    clipped = np.zeros(24, dtype=bool)
    clipped[20] = True
    word_, flag = datapath.towers(amplitude, clipped, 1)
    assert word_.tolist() == [3000, 0, 4095, 0]
    assert flag.tolist() == [False, False, True, True]
    word_, flag = datapath.towers(np.full(24, 1365, dtype=np.int64), np.zeros(24, bool), 1)
    assert word_.tolist() == [4095] * 4 and flag.tolist() == [False] * 4


def test_frame_word_fields_and_parity():
    assert datapath.frame_word(0, 0, [0, 0, 0, 0]) == 0b110000000000
    assert datapath.frame_word(1, 0, [0, 0, 0, 0]) == 0b110100000001
    assert datapath.frame_word(0, 1, [1, 0, 0, 1]) == 0b110000110010 | 1
    for bits in range(64):
        frame = datapath.frame_word(bits & 1, (bits >> 1) & 1, [(bits >> k) & 1 for k in range(2, 6)])
        assert int(parity(frame)) == 0


def test_bank_swaps_only_after_a_train():
    regs = datapath.RegisterFile()
    regs.orbit = 16
    regs.pattern[:16] = [0, 1, 1, 1, 1, 0, 0, 0, 1, 1, 1, 0, 0, 0, 0, 0]
    crossings = 48
    bcr = (np.arange(crossings) % 16 == 0).astype(int)
    words = np.zeros((crossings, 24), dtype=np.int64)
    result = datapath.run(words, bcr, regs, events=[(10, regmap.BANK_REQUEST, 1)])
    bank = result["bank"][:, 0]
    # reference crossing of window j is j - 3; crossing 11 is the first empty one after the second train
    assert bank[:14].tolist() == [0] * 14
    assert bank[14:].tolist() == [1] * (crossings - 14)
