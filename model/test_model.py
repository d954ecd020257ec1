"""Checks of the bit-exact model against floating point."""

import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import generate_cases as cases  # noqa: E402
from salalah import BIN_OF_POSITION, Packet, downconvert, transform_block  # noqa: E402
from salalah.arith import rne  # noqa: E402
from salalah.ddc import HALFBAND  # noqa: E402
from salalah.engine import PASS_NAMES, POINTS  # noqa: E402

TWIDDLE_ERROR = math.sqrt(2) * 0.5 / 32768
PASS_GAIN = {"F0": 2, "F1": 2, "F2": 2, "F3": 2, "F4": math.sqrt(2),
             "I4": math.sqrt(2), "I3": 2, "I2": 2, "I1": 2, "I0": 2}


def complex_of(points):
    return points[:, 0].astype(float) + 1j * points[:, 1].astype(float)


def random_block(seed, amplitude):
    rng = np.random.default_rng(seed)
    return rng.integers(-amplitude, amplitude + 1, (POINTS, 2))


def error_bound(result, names, input_norm, sp_gain=1.0):
    """L2 bound on the error after the named passes, in true units.

    Every radix-4 pass is twice an orthogonal map and a radix-2 pass root two times
    one, so a pass's rounding error grows by the product of the later gains.
    """
    gains = [sp_gain if name == "SP" else PASS_GAIN[name] for name in names]
    bound = 0.0
    reach = 1.0
    for index, name in enumerate(names):
        reach *= gains[index]
        exponent = result.pass_result(name).exponent
        error = math.sqrt(POINTS) * math.sqrt(0.5) * 2.0 ** exponent
        if name != "SP":
            error += TWIDDLE_ERROR * reach * input_norm
        later = math.prod(gains[index + 1:])
        bound += error * later
    return bound


# Rounding

def test_rne_ties_to_even_both_signs():
    values = np.array([-7, -5, -3, -1, 1, 3, 5, 7, -6, 6, -2, 2])
    expected = np.array([-4, -2, -2, 0, 0, 2, 2, 4, -3, 3, -1, 1])
    assert list(rne(values, 1)) == list(expected)
    assert [rne(int(v), 1) for v in values] == list(expected)
    assert rne(-12, 3) == -2 and rne(-20, 3) == -2 and rne(-28, 3) == -4 and rne(-13, 3) == -2


# Forward transform and bin order

@pytest.mark.parametrize("seed,amplitude", [(1, 32767), (2, 3000), (3, 40)])
def test_forward_transform_against_numpy(seed, amplitude):
    samples = random_block(seed, amplitude)
    unit = np.zeros((POINTS, 2), dtype=np.int64)
    unit[:, 0] = 32767
    result = transform_block(samples, unit, 0)
    f4 = result.pass_result("F4")
    got = complex_of(f4.mantissa) * 2.0 ** f4.exponent
    want = np.fft.fft(complex_of(samples))[BIN_OF_POSITION]
    bound = error_bound(result, PASS_NAMES[:5], np.linalg.norm(complex_of(samples)))
    assert np.linalg.norm(got - want) <= bound
    assert np.linalg.norm(got - want) > 0


def test_digit_reversal_matches_tone_bins():
    n = np.arange(POINTS)
    unit = np.zeros((POINTS, 2), dtype=np.int64)
    unit[:, 0] = 32767
    for k in (0, 1, 5, 64, 100, 255, 256, 301, 511):
        tone = 8000 * np.exp(2j * np.pi * k * n / POINTS)
        samples = np.stack([np.round(tone.real), np.round(tone.imag)], axis=1).astype(np.int64)
        f4 = transform_block(samples, unit, 0).pass_result("F4")
        peak = int(np.argmax(np.abs(complex_of(f4.mantissa))))
        assert BIN_OF_POSITION[peak] == k
    assert sorted(BIN_OF_POSITION) == list(range(POINTS))


# Spectrum multiply and inverse

@pytest.mark.parametrize("seed", [4, 5])
def test_correlation_against_numpy(seed):
    rng = np.random.default_rng(seed)
    samples = random_block(seed, 12000)
    coefficients = rng.integers(-32768, 32768, (POINTS, 2))
    result = transform_block(samples, coefficients, 0)
    i0 = result.pass_result("I0")
    got = complex_of(i0.mantissa) * 2.0 ** i0.exponent
    by_bin = np.zeros(POINTS, dtype=complex)
    by_bin[BIN_OF_POSITION] = complex_of(coefficients) / 32768
    want = np.fft.ifft(np.fft.fft(complex_of(samples)) * by_bin) * POINTS
    sp_gain = np.max(np.abs(by_bin))
    bound = error_bound(result, PASS_NAMES, np.linalg.norm(complex_of(samples)), sp_gain)
    assert np.linalg.norm(got - want) <= bound
    assert not result.spectrum_saturated


def test_output_conversion_and_flag():
    samples = random_block(6, 20000)
    unit = np.zeros((POINTS, 2), dtype=np.int64)
    unit[:, 0] = 32767
    quiet = transform_block(samples, unit, 0)
    true = complex_of(quiet.pass_result("I0").mantissa) * 2.0 ** (quiet.exponent - 9)
    assert np.max(np.abs(complex_of(quiet.output) - true)) <= 0.75
    assert not quiet.saturated
    loud = transform_block(samples, unit, -2)
    assert loud.saturated
    assert np.max(loud.output) == 32767 and np.min(loud.output) == -32768


# Downconverter

@pytest.mark.parametrize("frequency", [0.25, 0.22, 0.30, -0.25, -0.20, 0.0, 0.45])
def test_halfband_response(frequency):
    n = np.arange(400)
    amplitude = 12000.0
    tone = amplitude * np.exp(2j * np.pi * frequency * n)
    samples = np.stack([np.round(tone.real), np.round(tone.imag)], axis=1).astype(np.int64)
    short, long = downconvert(samples)
    taps = np.array(HALFBAND) / 32768
    m = np.arange(len(short))
    for channel, shift in ((short, -0.25), (long, 0.25)):
        moved = frequency + shift
        gain = np.sum(taps * np.exp(-2j * np.pi * moved * np.arange(15)))
        want = amplitude * gain * np.exp(2j * np.pi * moved * 2 * m)
        got = complex_of(channel)
        assert np.max(np.abs(got[8:] - want[8:])) <= 2.0


def test_halfband_starts_from_zero_history():
    rng = np.random.default_rng(7)
    samples = rng.integers(-20000, 20000, (64, 2))
    short, _ = downconvert(samples)
    padded = np.concatenate([np.zeros(14), complex_of(samples)])
    mixed = padded * (-1j) ** (np.arange(len(padded)) - 14)
    taps = np.array(HALFBAND) / 32768
    want = np.array([np.sum(taps * mixed[14 + 2 * m - np.arange(15)]) for m in range(len(short))])
    assert np.max(np.abs(complex_of(short) - want)) <= 0.75


# Pulse compression

@pytest.mark.parametrize("gate", [40, 200, 421, 700])
def test_point_target_peaks_at_its_gate(gate):
    case = cases.CaseBuilder("target", cases.FIRST_LINE + 1536 + 2000)
    case.configure(0, 2, 129, 0, 0)
    scene = cases.Scene(3, (gate,), (2000,), noise=5.0)
    case.line(cases.FIRST_LINE, 1536, scene)
    result = case.build((1500,))
    channel = 0 if gate < 129 else 1
    magnitude = {}
    for packet in result.packets:
        if packet.beam == 0 and packet.channel == channel:
            for offset, (i, q) in enumerate(packet.gates):
                magnitude[packet.first + offset] = math.hypot(i, q)
    assert max(magnitude, key=magnitude.get) == gate


# Packets

def test_packet_beats():
    gates = np.array([[1, -1], [-32768, 32767], [5, 6]])
    packet = Packet(beam=5, channel=1, saturated=True, line=0x1234, first=0x300, gates=gates)
    beats = packet.beats()
    assert beats[0] == 5 | 1 << 3 | 1 << 4 | 0x1234 << 8 | 0x300 << 24 | 3 << 36
    assert beats[1] == 0x0001 | 0xFFFF << 16 | 0x8000 << 32 | 0x7FFF << 48
    assert beats[2] == 0x0005 | 0x0006 << 16
