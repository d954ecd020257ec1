"""Integer rounding and saturation shared by every stage of the model."""

import numpy as np

INT16_MIN = -32768
INT16_MAX = 32767


def rne(value, shift):
    """Round value / 2**shift to nearest, ties to even (shift >= 1)."""
    if shift < 1:
        raise ValueError("rne needs a shift of at least 1")
    if isinstance(value, (int, np.integer)):
        value = int(value)
        quotient = value >> shift
        remainder = value - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        return quotient
    value = np.asarray(value, dtype=np.int64)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = np.int64(1) << (shift - 1)
    round_up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + round_up.astype(np.int64)


def sat16(value):
    if isinstance(value, (int, np.integer)):
        return max(INT16_MIN, min(INT16_MAX, int(value)))
    return np.clip(np.asarray(value, dtype=np.int64), INT16_MIN, INT16_MAX)


def clipped(value):
    """True where sat16 would change the value."""
    value = np.asarray(value, dtype=np.int64)
    return (value < INT16_MIN) | (value > INT16_MAX)


def bitlen(value):
    return int(value).bit_length()


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value
