"""Quarter-rate shifts and halfband decimation of one range line, bit-exact."""

import numpy as np

from .arith import rne, sat16

HALFBAND = (-55, 0, 564, 0, -2264, 0, 9947, 16384, 9947, 0, -2264, 0, 564, 0, -55)
DIFFERENCE_TAPS = (-55, -564, -2264, -9947)
CENTRE_TAP = 16384


def downconvert(samples):
    """Short and long channel outputs of one line.

    samples: int array (n, ..., 2) of the line's input samples from bf_start on,
    last axis I and Q. Returns (short, long), each (ceil(n / 2), ..., 2).
    """
    samples = np.asarray(samples, dtype=np.int64)
    count = samples.shape[0]
    outputs = (count + 1) // 2

    # Zero history before bf_start
    padded = np.concatenate([np.zeros((14,) + samples.shape[1:], dtype=np.int64), samples])

    def tap(delay):
        start = 14 - delay
        return padded[start:start + 2 * outputs:2]

    a = np.zeros((outputs,) + samples.shape[1:], dtype=np.int64)
    for i, coefficient in enumerate(DIFFERENCE_TAPS):
        a += coefficient * (tap(2 * i) - tap(14 - 2 * i))
    c = CENTRE_TAP * tap(7)

    sign = np.where(np.arange(outputs) % 2 == 0, 1, -1).astype(np.int64)
    sign = sign.reshape((outputs,) + (1,) * (samples.ndim - 1))
    a_re, a_im = a[..., 0], a[..., 1]
    c_re, c_im = c[..., 0], c[..., 1]
    s = sign[..., 0]

    short = np.stack([s * (a_re + c_im), s * (a_im - c_re)], axis=-1)
    long = np.stack([s * (a_re - c_im), s * (a_im + c_re)], axis=-1)
    return sat16(rne(short, 15)), sat16(rne(long, 15))
