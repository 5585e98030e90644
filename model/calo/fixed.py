import numpy as np


def round_shift(value, shift):
    """arithmetic right shift, adding half of the last kept bit first"""
    value = np.asarray(value, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    half = np.where(shift > 0, np.left_shift(np.int64(1), np.maximum(shift - 1, 0)), 0)
    return np.right_shift(value + half, shift)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    return np.clip(np.asarray(value, dtype=np.int64), low, -low - 1)


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


def unsigned(value, bits):
    return np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)


def parity(value):
    value = np.asarray(value, dtype=np.int64)
    ones = np.zeros_like(value)
    for bit in range(32):
        ones += (value >> bit) & 1
    return ones & 1
