"""Transform engine, bit-exact: block-floating-point FFT, spectrum multiply and inverse."""

from dataclasses import dataclass, field

import numpy as np

from .arith import clipped, rne, sat16

POINTS = 512
UNIT_TWIDDLE = 32768
PASS_NAMES = ("F0", "F1", "F2", "F3", "F4", "SP", "I4", "I3", "I2", "I1", "I0")


def _build_twiddles():
    # cos and sin are the only floating point in the engine model
    index = np.arange(384)
    angle = 2.0 * np.pi * index / POINTS
    real = np.array([int(np.round(32768.0 * np.cos(a))) for a in angle], dtype=np.int64)
    imag = np.array([int(np.round(-32768.0 * np.sin(a))) for a in angle], dtype=np.int64)
    real[0] = UNIT_TWIDDLE
    imag[0] = 0
    return real, imag


def _check_twiddle_rounding(real, imag):
    # np.round is half-to-even on the float, and no entry lies within 1e-6 of a tie,
    # so the table equals rne of the exact value
    index = np.arange(1, 384)
    angle = 2.0 * np.pi * index / POINTS
    for table, exact in ((real[1:], 32768.0 * np.cos(angle)), (imag[1:], -32768.0 * np.sin(angle))):
        distance = np.abs(np.abs(exact - np.floor(exact)) - 0.5)
        assert np.all(distance > 1e-6)
        assert np.all(np.abs(table - exact) <= 0.5)
        assert np.all((table >= -32768) & (table <= 32767))


TWIDDLE_REAL, TWIDDLE_IMAG = _build_twiddles()
_check_twiddle_rounding(TWIDDLE_REAL, TWIDDLE_IMAG)


def twiddle(k):
    """Twiddle k as (I, Q), k = 0..383."""
    return int(TWIDDLE_REAL[k]), int(TWIDDLE_IMAG[k])


def digit_reverse(position):
    """Frequency bin held at a position after F4."""
    d0 = position >> 7
    d1 = (position >> 5) & 3
    d2 = (position >> 3) & 3
    d3 = (position >> 1) & 3
    b = position & 1
    return d0 + 4 * d1 + 16 * d2 + 64 * d3 + 256 * b


BIN_OF_POSITION = np.array([digit_reverse(p) for p in range(POINTS)], dtype=np.int64)


@dataclass
class PassResult:
    name: str
    headroom: int
    exponent: int
    mantissa: np.ndarray
    maximum: int
    saturated: bool


@dataclass
class BlockResult:
    passes: list = field(default_factory=list)
    exponent: int = 0
    maximum: int = 0
    spectrum_saturated: bool = False
    output_shift: int = 0
    output: np.ndarray = None
    saturated: bool = False

    def pass_result(self, name):
        return self.passes[PASS_NAMES.index(name)]


def headroom(maximum):
    return max(0, 15 - int(maximum).bit_length())


def magnitude_max(mantissa):
    return int(np.max(np.abs(mantissa))) if mantissa.size else 0


# Butterflies

def _forward_radix4(real, imag, stage):
    span = 128 >> (2 * stage)
    groups = POINTS // (4 * span)
    a_re = real.reshape(groups, 4, span)
    a_im = imag.reshape(groups, 4, span)
    a0r, a1r, a2r, a3r = (a_re[:, q, :] for q in range(4))
    a0i, a1i, a2i, a3i = (a_im[:, q, :] for q in range(4))

    y_re = np.stack([
        a0r + a1r + a2r + a3r,
        a0r + a1i - a2r - a3i,
        a0r - a1r + a2r - a3r,
        a0r - a1i - a2r + a3i,
    ], axis=1)
    y_im = np.stack([
        a0i + a1i + a2i + a3i,
        a0i - a1r - a2i + a3r,
        a0i - a1i + a2i - a3i,
        a0i + a1r - a2i - a3r,
    ], axis=1)

    k = np.outer(np.arange(4), np.arange(span)) * (4 ** stage)
    w_re = TWIDDLE_REAL[k][None, :, :]
    w_im = TWIDDLE_IMAG[k][None, :, :]
    z_re = y_re * w_re - y_im * w_im
    z_im = y_re * w_im + y_im * w_re
    return rne(z_re, 20).reshape(POINTS), rne(z_im, 20).reshape(POINTS)


def _inverse_radix4(real, imag, stage):
    span = 128 >> (2 * stage)
    groups = POINTS // (4 * span)
    a_re = real.reshape(groups, 4, span)
    a_im = imag.reshape(groups, 4, span)

    k = np.outer(np.arange(4), np.arange(span)) * (4 ** stage)
    w_re = TWIDDLE_REAL[k][None, :, :]
    w_im = TWIDDLE_IMAG[k][None, :, :]
    b_re = a_re * w_re + a_im * w_im
    b_im = a_im * w_re - a_re * w_im
    b0r, b1r, b2r, b3r = (b_re[:, q, :] for q in range(4))
    b0i, b1i, b2i, b3i = (b_im[:, q, :] for q in range(4))

    y_re = np.stack([
        b0r + b1r + b2r + b3r,
        b0r - b1i - b2r + b3i,
        b0r - b1r + b2r - b3r,
        b0r + b1i - b2r - b3i,
    ], axis=1)
    y_im = np.stack([
        b0i + b1i + b2i + b3i,
        b0i + b1r - b2i - b3r,
        b0i - b1i + b2i - b3i,
        b0i - b1r - b2i + b3r,
    ], axis=1)
    return rne(y_re, 20).reshape(POINTS), rne(y_im, 20).reshape(POINTS)


def _radix2(real, imag):
    a_re = real.reshape(POINTS // 2, 2)
    a_im = imag.reshape(POINTS // 2, 2)
    y_re = np.stack([a_re[:, 0] + a_re[:, 1], a_re[:, 0] - a_re[:, 1]], axis=1)
    y_im = np.stack([a_im[:, 0] + a_im[:, 1], a_im[:, 0] - a_im[:, 1]], axis=1)
    return rne(y_re * UNIT_TWIDDLE, 20).reshape(POINTS), rne(y_im * UNIT_TWIDDLE, 20).reshape(POINTS)


def _spectrum_multiply(real, imag, coefficients):
    c_re = coefficients[:, 0]
    c_im = coefficients[:, 1]
    p_re = real * c_re - imag * c_im
    p_im = real * c_im + imag * c_re
    return rne(p_re, 18), rne(p_im, 18)


# Output conversion

def convert(mantissa, output_shift):
    """Scale mantissas by 2**output_shift to 16 bits, as the drain does."""
    mantissa = np.asarray(mantissa, dtype=np.int64)
    if output_shift >= 0:
        return sat16(mantissa << min(output_shift, 16))
    if -output_shift >= 17:
        return np.zeros_like(mantissa)
    return sat16(rne(mantissa, -output_shift))


def output_shift_for(exponent, shift):
    return exponent - 9 - shift


def _as_points(samples):
    if isinstance(samples, (list, tuple)) and len(samples) == 4:
        quarters = [np.zeros((128, 2), dtype=np.int64) if q is None else np.asarray(q, dtype=np.int64)
                    for q in samples]
        samples = np.concatenate(quarters)
    samples = np.asarray(samples, dtype=np.int64)
    if samples.shape != (POINTS, 2):
        raise ValueError("a block holds 512 points of (I, Q)")
    return samples


def transform_block(samples, coefficients, shift):
    """Run one block through F0..F4, SP, I4..I0 and the output conversion.

    samples: 512 points as an int array of shape (512, 2), columns I and Q, or a
    list of four quarters of shape (128, 2) where None stands for a zero quarter.
    coefficients: the selected filter as stored, shape (512, 2), by position.
    shift: the line's SHIFT_SHORT or SHIFT_LONG, -32..31.
    """
    samples = _as_points(samples)
    coefficients = np.asarray(coefficients, dtype=np.int64)
    if coefficients.shape != (POINTS, 2):
        raise ValueError("a filter holds 512 coefficients of (I, Q)")
    result = BlockResult()

    exponent = 0
    mantissa = samples
    for index, name in enumerate(PASS_NAMES):
        if index == 0:
            room = 0
        else:
            room = headroom(magnitude_max(mantissa))
        operand = mantissa << (room + 2)
        operand_exponent = exponent - room - 2
        real = operand[:, 0]
        imag = operand[:, 1]

        if name in ("F0", "F1", "F2", "F3"):
            out_re, out_im = _forward_radix4(real, imag, index)
            exponent = operand_exponent + 5
        elif name in ("F4", "I4"):
            out_re, out_im = _radix2(real, imag)
            exponent = operand_exponent + 5
        elif name == "SP":
            out_re, out_im = _spectrum_multiply(real, imag, coefficients)
            exponent = operand_exponent + 3
        else:
            stage = 10 - index
            out_re, out_im = _inverse_radix4(real, imag, stage)
            exponent = operand_exponent + 5

        raw = np.stack([out_re, out_im], axis=1)
        saturated = bool(np.any(clipped(raw)))
        mantissa = sat16(raw)
        result.passes.append(PassResult(name, room, exponent, mantissa, magnitude_max(mantissa), saturated))

    result.exponent = exponent
    result.maximum = result.passes[-1].maximum
    result.spectrum_saturated = result.pass_result("SP").saturated
    result.output_shift = output_shift_for(exponent, shift)
    result.output = convert(mantissa, result.output_shift)
    peak = np.array([result.maximum], dtype=np.int64)
    if result.output_shift >= 0:
        peak_clipped = bool(clipped(peak << min(result.output_shift, 16))[0])
    else:
        peak_clipped = False
    result.saturated = result.spectrum_saturated or peak_clipped
    return result


def spectrum_rows(spectra):
    """The 256 rows of the spectrum store, from spectra of shape (2, 512, 2)."""
    flat = np.asarray(spectra, dtype=np.int64).reshape(2 * POINTS, 2)
    rows = []
    for row in range(len(flat) // 4):
        value = 0
        for lane in range(4):
            i, q = flat[4 * row + lane]
            value |= ((int(i) & 0xFFFF) | (int(q) & 0xFFFF) << 16) << (32 * lane)
        rows.append(value)
    return rows
