#!/usr/bin/env python3
"""Write the testbench's cases into tests/cases/ from the reference model."""

import shutil
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from salalah import Action, CaseModel  # noqa: E402
from salalah.chain import (CORE_RESET, CTRL, FABRIC_RESET, FABRIC_RESET_WRITE, HOLD_AFTER_HEADER, HOLD_READY,  # noqa: E402
                           DDC_LATENCY_CYCLES, HOPS, IRQ_ENABLE, LONG, PULSE, SAMPLE_CYCLES, SHIFT, SHORT,
                           SPECTRUM_BASE, SPECTRUM_WRITE_CYCLES, WAIT_IDLE)
from salalah.ddc import downconvert  # noqa: E402
from salalah.engine import BIN_OF_POSITION, POINTS  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
GENERATOR = "model/generate_cases.py"

INPUT_RATE_HZ = 31.25e6
SHORT_OUTPUTS = 32
LONG_OUTPUTS = 129
BANDWIDTH_HZ = 4.0e6
NLFM_BEND = 1.1
PEAK_TARGET = 12000
TONE_AMPLITUDE = 30

# The first line waits for the configuration written at sample 0 to reach the core.
FIRST_LINE = 24
HOP_SAMPLES = 768
BEAMS = 8


# Pulses and filters

def nlfm_pulse(outputs, band_sign):
    """Unit-amplitude NLFM pulse at the input rate, centred at band_sign * fs/4."""
    length = 2 * outputs
    x = np.linspace(-1.0, 1.0, length)
    frequency = 0.5 * BANDWIDTH_HZ * np.tan(NLFM_BEND * x) / np.tan(NLFM_BEND)
    frequency += band_sign * INPUT_RATE_HZ / 4
    phase = 2 * np.pi * np.cumsum(frequency) / INPUT_RATE_HZ
    taper = np.ones(length)
    edge = max(2, length // 20)
    ramp = 0.5 - 0.5 * np.cos(np.pi * (np.arange(edge) + 0.5) / edge)
    taper[:edge] = ramp
    taper[-edge:] = ramp[::-1]
    return taper * np.exp(1j * phase)


SHORT_PULSE = nlfm_pulse(SHORT_OUTPUTS, +1)
LONG_PULSE = nlfm_pulse(LONG_OUTPUTS, -1)


def replica(pulse, channel):
    """The pulse as the downconverter delivers it, through the bit-exact model."""
    amplitude = 16000.0
    samples = np.zeros((len(pulse) + 32, 2), dtype=np.int64)
    samples[:len(pulse), 0] = np.round(amplitude * pulse.real)
    samples[:len(pulse), 1] = np.round(amplitude * pulse.imag)
    short, long = downconvert(samples)
    out = short if channel == 0 else long
    return (out[:, 0] + 1j * out[:, 1]) / amplitude


def quantize_spectrum(spectrum_by_bin, peak=30000):
    scale = peak / np.max(np.abs(np.concatenate([spectrum_by_bin.real, spectrum_by_bin.imag])))
    by_position = spectrum_by_bin[BIN_OF_POSITION] * scale
    words = np.zeros((POINTS, 2), dtype=np.int64)
    words[:, 0] = np.clip(np.round(by_position.real), -32768, 32767)
    words[:, 1] = np.clip(np.round(by_position.imag), -32768, 32767)
    return words


def band_window(pedestal, width):
    """Raised-cosine weight over the pulse band, by bin."""
    frequency = np.fft.fftfreq(POINTS) * INPUT_RATE_HZ / 2
    half = width * BANDWIDTH_HZ / 2
    weight = pedestal + (1 - pedestal) * 0.5 * (1 + np.cos(np.pi * np.clip(frequency / half, -1, 1)))
    return weight


def make_spectra(short_pedestal=1.0, long_pedestal=0.25, width=1.25):
    short = np.conj(np.fft.fft(replica(SHORT_PULSE, 0), POINTS)) * band_window(short_pedestal, width)
    long = np.conj(np.fft.fft(replica(LONG_PULSE, 1), POINTS)) * band_window(long_pedestal, width)
    return np.stack([quantize_spectrum(short), quantize_spectrum(long)])


SPECTRA = make_spectra()


def spectrum_words(spectra):
    flat = spectra.reshape(2 * POINTS, 2)
    return [(int(i) & 0xFFFF) | (int(q) & 0xFFFF) << 16 for i, q in flat]


# Scenes

class Scene:
    """Point targets and noise for all beams, in input samples."""

    def __init__(self, seed, gates, amplitudes, noise=25.0, beam_gain=None):
        self.rng = np.random.default_rng(seed)
        self.gates = list(gates)
        self.amplitudes = list(amplitudes)
        self.noise = noise
        self.beam_gain = beam_gain if beam_gain is not None else [1.0, 0.8, 0.55, 1.2, 0.35, 0.9, 0.65, 1.05]
        self.phases = self.rng.uniform(0, 2 * np.pi, (BEAMS, len(self.gates)))

    def line(self, length):
        signal = np.zeros((length, BEAMS), dtype=complex)
        for index, (gate, amplitude) in enumerate(zip(self.gates, self.amplitudes)):
            for pulse in (SHORT_PULSE, LONG_PULSE):
                begin = 2 * gate
                if begin >= length:
                    continue
                span = min(len(pulse), length - begin)
                for beam in range(BEAMS):
                    echo = amplitude * self.beam_gain[beam] * np.exp(1j * self.phases[beam, index])
                    signal[begin:begin + span, beam] += echo * pulse[:span]
        signal += self.noise * (self.rng.standard_normal(signal.shape) + 1j * self.rng.standard_normal(signal.shape))
        return to_samples(signal)

    def noise_only(self, length):
        shape = (length, BEAMS)
        signal = self.noise * (self.rng.standard_normal(shape) + 1j * self.rng.standard_normal(shape))
        return to_samples(signal)


def to_samples(signal):
    samples = np.zeros(signal.shape + (2,), dtype=np.int64)
    samples[..., 0] = np.clip(np.round(signal.real), -32768, 32767)
    samples[..., 1] = np.clip(np.round(signal.imag), -32768, 32767)
    return samples


NEAR_GATES = (25, 70, 110)
FAR_GATES = (180, 300, 421, 555, 690)
STANDARD_GATES = NEAR_GATES + FAR_GATES
STANDARD_AMPLITUDES = (2500, 900, 300, 3000, 1200, 400, 150, 1800)


# Case assembly

class CaseBuilder:
    def __init__(self, name, records):
        self.name = name
        self.present = np.zeros(records, dtype=bool)
        self.start = np.zeros(records, dtype=bool)
        self.data = np.zeros((records, BEAMS, 2), dtype=np.int64)
        self.actions = []
        self.orders = []
        self.spectra = SPECTRA

    def write(self, sample, address, data=0):
        self.actions.append(Action(sample, address, data))

    def configure(self, sample, hops, pulse, shift_short, shift_long, enable=1):
        self.write(sample, HOPS, hops)
        self.write(sample, PULSE, pulse)
        self.write(sample, SHIFT, (shift_short & 0x3F) | (shift_long & 0x3F) << 8)
        self.write(sample, CTRL, enable)

    def samples(self, sample, values, start=False):
        end = sample + len(values)
        self.present[sample:end] = True
        self.data[sample:end] = values
        if start:
            self.start[sample] = True

    def line(self, sample, length, scene):
        self.samples(sample, scene.line(length), start=True)
        return sample + length

    def order(self, *blocks):
        """Blocks, each (line, channel, hop, beam), whose packets must leave in this order."""
        self.orders.append(blocks)

    def spectrum_rewrite(self, sample, spectra):
        for word, value in enumerate(spectrum_words(spectra)):
            self.write(sample, SPECTRUM_BASE + 4 * word, value)

    def build(self, block_cycles=(1500, 2300), all_required=False, all_optional=False):
        # The bench waits for the last packets itself, so the input ends soon after
        # the last sample or action.
        active = np.nonzero(self.present)[0]
        last_action = max((a.sample for a in self.actions), default=0)
        needed = max(int(active[-1]) + 1 if len(active) else 0, last_action + 1) + 16
        if needed > len(self.present):
            raise RuntimeError(f"{self.name}: the input needs {needed} sample times")
        self.present = self.present[:needed]
        self.start = self.start[:needed]
        self.data = self.data[:needed]

        model = CaseModel(self.present, self.start, self.data, self.actions, self.spectra, all_optional)
        result = model.run(block_cycles)
        if all_required:
            for packet in result.packets:
                packet.optional = False
        return result

    def write_files(self, result, notes):
        folder = CASES / self.name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        title = f"// written by {GENERATOR}, case {self.name}"

        lines = [title]
        for present, start, sample in zip(self.present, self.start, self.data):
            value = 0
            for beam in range(BEAMS):
                value |= ((int(sample[beam, 0]) & 0xFFFF) | (int(sample[beam, 1]) & 0xFFFF) << 16) << (32 * beam)
            value |= int(present) << 256 | int(start) << 257
            lines.append(f"{value:065x}")
        write_text(folder / "samples.hex", lines)

        write_text(folder / "actions.hex", [title] + [f"{a.word():018x}" for a in self.actions])
        write_text(folder / "spectrum.hex", [title] + [f"{w:08x}" for w in spectrum_words(self.spectra)])

        check_unique_headers(self.name, result.packets)
        for file_name, packets in (("required.hex", result.required), ("optional.hex", result.optional)):
            beats = [title]
            for packet in packets:
                beats.extend(f"{beat:016x}" for beat in packet.beats())
            write_text(folder / file_name, beats)

        lines = [title]
        for sequence in self.orders:
            lines.extend(f"{ordered_packet(self.name, result, key).header():016x}" for key in sequence)
            lines.append(f"{0:016x}")
        write_text(folder / "order.hex", lines)

        counts = (result.dropped_samples & 0xFFFF) << 16 | (result.line_count & 0xFFFF)
        write_text(folder / "counts.hex", [title, f"{counts:08x}"])
        notes.append((self.name, len(self.present), len(result.required), len(result.optional),
                      result.dropped_samples, result.line_count))


def write_text(path, lines):
    path.write_text("\n".join(lines) + "\n")


def check_unique_headers(name, packets):
    seen = {}
    for packet in packets:
        header = packet.header()
        if header in seen and not np.array_equal(seen[header], packet.gates):
            raise RuntimeError(f"{name}: two packets share header {header:016x} with different data")
        seen[header] = packet.gates


def ordered_packet(name, result, key):
    """The required packet of block (line, channel, hop, beam), alone with its header."""
    line, channel, hop, beam = key
    found = [b.packet for b in result.blocks
             if (b.line.number, b.channel, b.hop, b.beam) == (line, channel, hop, beam)]
    if len(found) != 1 or found[0].optional:
        raise RuntimeError(f"{name}: block {key} is not one required packet, so its order cannot be checked")
    if sum(p.header() == found[0].header() for p in result.packets) != 1:
        raise RuntimeError(f"{name}: block {key} shares its header with another packet")
    return found[0]


def check_small_first_pass(result, beam, hop):
    """The long block's F0 must leave its maximum, 8 to 15, in leg 0's Q alone."""
    block = next(b for b in result.blocks if b.channel == 1 and b.beam == beam and b.hop == hop)
    written = block.result.pass_result("F0").mantissa
    legs = np.abs(written).reshape(4, 128, 2)
    if np.any(legs[1:] > 0) or np.any(legs[0, :, 0] >= 8) or not 8 <= np.max(legs[0, :, 1]) <= 15:
        raise RuntimeError(f"beam {beam} hop {hop}: F0 does not hold its maximum in leg 0's Q alone")


def calibrate_shifts(scene_seed, hops=2, pulse=129):
    """Shifts that put the strongest standard target near PEAK_TARGET."""
    case = CaseBuilder("calibration", FIRST_LINE + HOP_SAMPLES * hops + 2000)
    case.configure(0, hops, pulse, 0, 0)
    case.line(FIRST_LINE, HOP_SAMPLES * hops, Scene(scene_seed, STANDARD_GATES, STANDARD_AMPLITUDES))
    result = case.build((1500,))
    shifts = []
    for channel in (0, 1):
        peak = max(int(np.max(np.abs(p.gates))) for p in result.packets if p.channel == channel)
        shifts.append(int(np.round(np.log2(peak / PEAK_TARGET))))
    return shifts


def main():
    CASES.mkdir(parents=True, exist_ok=True)

    shift_short, shift_long = calibrate_shifts(1)
    notes = []
    for build in CASE_BUILDERS:
        build(shift_short, shift_long, notes)

    total = sum(n[1] for n in notes)
    for name, records, required, optional, dropped, line_count in notes:
        print(f"{name:15s} {records:6d} sample times {records * SAMPLE_CYCLES:8d} cycles "
              f"{required:4d} required {optional:4d} optional  dropped {dropped:5d}  last line {line_count}")
    print(f"total {total} sample times, {total * SAMPLE_CYCLES} cycles; shifts short {shift_short} long {shift_long}")


# Cases

def case_workload(shift_short, shift_long, notes):
    case = CaseBuilder("workload", FIRST_LINE + 3 * 1536 + 2000)
    case.configure(0, 2, 129, shift_short, shift_long)
    sample = FIRST_LINE
    for number in range(3):
        sample = case.line(sample, 1536, Scene(10 + number, STANDARD_GATES, STANDARD_AMPLITUDES))
    case.write_files(case.build((1500, 2048), all_required=True), notes)


def case_hops8(shift_short, shift_long, notes):
    case = CaseBuilder("hops8", FIRST_LINE + 3 * HOP_SAMPLES + 2200)
    case.configure(0, 8, 129, shift_short, shift_long)
    gates = STANDARD_GATES + (800, 1010, 1150)
    amplitudes = STANDARD_AMPLITUDES + (2200, 700, 1500)
    cut = FIRST_LINE + 3 * HOP_SAMPLES + 128
    case.line(FIRST_LINE, cut - FIRST_LINE, Scene(20, gates, amplitudes))

    # Beam 7 carries only a faint tone at -fs/4 while hop 1 is read. The long
    # channel turns it into the constant 30j, so F0 of that block writes 15j in
    # leg 0 and zeros elsewhere, and F1's headroom hangs on bit 3 of one lane.
    tone = np.array([(0, TONE_AMPLITUDE), (TONE_AMPLITUDE, 0), (0, -TONE_AMPLITUDE), (-TONE_AMPLITUDE, 0)])
    first = HOP_SAMPLES - 32
    last = 2 * HOP_SAMPLES + 288
    case.data[FIRST_LINE + first:FIRST_LINE + last, 7] = tone[np.arange(first, last) % 4]

    # A bf_start with ENABLE clear ends the line and starts none
    case.write(cut - 200, CTRL, 0)
    scene = Scene(21, (), ())
    case.samples(cut, scene.noise_only(64), start=True)
    result = case.build((1500, 2048), all_required=True)
    check_small_first_pass(result, beam=7, hop=1)
    case.write_files(result, notes)


def case_ready_bursts(shift_short, shift_long, notes):
    case = CaseBuilder("ready_bursts", FIRST_LINE + 1536 + 2000)
    case.configure(0, 2, 100, shift_short + 1, shift_long - 1)
    end = case.line(FIRST_LINE, 1536, Scene(30, STANDARD_GATES, STANDARD_AMPLITUDES))

    # Bursts of out_ready low at a period that drifts against the drains
    lengths = (5, 9, 17, 33, 64, 3, 120, 1, 48, 250)
    sample = FIRST_LINE + 512
    index = 0
    while sample < end + 560:
        case.write(sample, HOLD_READY, lengths[index % len(lengths)])
        sample += 23
        index += 1
    case.write_files(case.build(), notes)


def case_cut(shift_short, shift_long, notes):
    case = CaseBuilder("cut", FIRST_LINE + 896 + 1536 + 2000)
    case.configure(0, 2, 129, shift_short, shift_long)

    # Line 0 is cut 64 outputs into hop 1; line 1 then starts at parity 1
    sample = case.line(FIRST_LINE, HOP_SAMPLES + 128, Scene(40, STANDARD_GATES, STANDARD_AMPLITUDES))
    case.line(sample, 1536, Scene(41, STANDARD_GATES, STANDARD_AMPLITUDES))

    # out_ready is held from 1,000 cycles after line 1's short batch is ready
    # until 2,800 cycles before its hop 0 batch is. Only shorts 0 and 1 have run
    # when the distance to t = 511 falls below 32, and longs go first, so the hop 0
    # batch leaves ahead of shorts 2 to 7. The hop 1 batch, ready at the line's
    # end, leaves ahead of shorts 3 to 7 at any block time above 1,600 cycles.
    short_ready = SAMPLE_CYCLES * (sample + 2 * 255) + DDC_LATENCY_CYCLES
    long_ready = SAMPLE_CYCLES * (sample + 2 * 511) + DDC_LATENCY_CYCLES
    hold = (short_ready + 1000) // SAMPLE_CYCLES + 1
    case.write(hold, HOLD_READY, long_ready - 2800 - SAMPLE_CYCLES * hold)
    case.order(*[(1, LONG, 0, beam) for beam in range(BEAMS)], *[(1, SHORT, 0, beam) for beam in range(2, BEAMS)])
    case.order(*[(1, LONG, 1, beam) for beam in range(BEAMS)], *[(1, SHORT, 0, beam) for beam in range(3, BEAMS)])
    case.write_files(case.build(), notes)


def case_config_midline(shift_short, shift_long, notes):
    case = CaseBuilder("config_midline", FIRST_LINE + 2304 + 1536 + 2000)
    case.configure(0, 3, 129, shift_short, shift_long)
    gates = STANDARD_GATES + (800, 1000)
    amplitudes = STANDARD_AMPLITUDES + (2000, 600)
    sample = case.line(FIRST_LINE, 2304, Scene(50, gates, amplitudes))

    # New H and Lp for the next line, then a rejected copy that must change nothing
    middle = FIRST_LINE + 1100
    case.write(middle, HOPS, 2)
    case.write(middle, PULSE, 64)
    case.write(middle + 40, PULSE, 0)
    case.write(middle + 40, SHIFT, ((shift_short - 3) & 0x3F) | ((shift_long + 2) & 0x3F) << 8)
    case.line(sample, 1536, Scene(51, STANDARD_GATES, STANDARD_AMPLITUDES))
    case.write_files(case.build(), notes)


def case_core_reset(shift_short, shift_long, notes):
    case = CaseBuilder("core_reset", FIRST_LINE + 920 + 1536 + 2000)
    case.configure(0, 2, 100, shift_short, shift_long)
    reset = FIRST_LINE + 900
    case.line(FIRST_LINE, 900 + 40, Scene(60, STANDARD_GATES, STANDARD_AMPLITUDES))

    # A first reset meets a short packet in flight: out_ready is held low once
    # its header has gone out, and rst_n falls during the hold, which cuts it
    case.write(FIRST_LINE + 560, HOLD_AFTER_HEADER, 4 * SAMPLE_CYCLES)
    case.write(FIRST_LINE + 560, CORE_RESET, 2 * SAMPLE_CYCLES)

    # Lp changes for the next line so that no header repeats across the reset
    case.write(FIRST_LINE + 600, PULSE, 129)

    # rst_n low for two sample times; the bf_start as it rises starts nothing
    case.write(reset, CORE_RESET, 2 * SAMPLE_CYCLES)
    release = reset + 2
    case.start[release] = True
    later = release + 14
    case.line(later, 1536, Scene(61, STANDARD_GATES, STANDARD_AMPLITUDES))
    case.samples(release + 1, Scene(62, (), ()).noise_only(later - release - 1))
    result = case.build()

    # The first reset comes whenever the first header has gone out, so every
    # packet of the line before it may be cut or missing
    for block in result.blocks:
        if block.line is result.lines[0]:
            block.packet.optional = True
    case.write_files(result, notes)


def case_fabric_reset(shift_short, shift_long, notes):
    case = CaseBuilder("fabric_reset", FIRST_LINE + 1536 + 800 + 2000)
    shifts = (shift_short + 2, shift_long + 1)
    case.configure(0, 2, 100, *shifts)
    sample = case.line(FIRST_LINE, 1536, Scene(70, STANDARD_GATES, STANDARD_AMPLITUDES))

    # hresetn lands on an outstanding copy in mid-line. The firmware then writes a
    # different Lp and shifts, which line 1 must use.
    reset = FIRST_LINE + 700
    case.write(reset, PULSE, 77)
    case.write(reset, FABRIC_RESET, 8)
    case.configure(reset, 2, 90, shifts[0] + 1, shifts[1] - 1)

    # Line 1 runs to hop 1 and is ended by a bf_start with ENABLE clear
    case.line(sample, HOP_SAMPLES + 32, Scene(71, STANDARD_GATES, STANDARD_AMPLITUDES))
    case.write(sample + 600, CTRL, 0)
    end = sample + HOP_SAMPLES + 32
    case.samples(end, Scene(72, (), ()).noise_only(32), start=True)

    # With the core idle, spectrum writes to word 905 meet hresetn in their first
    # data-phase cycle, after one, two and one spectrum accesses since the last
    # hresetn. Each time the word must keep its old value or take the new one.
    case.write(end + 40, WAIT_IDLE)
    idle = end + 1000
    case.write(idle, FABRIC_RESET, 8)
    case.write(idle + 16, WAIT_IDLE)
    word = SPECTRUM_BASE + 4 * 905
    for due, before, cycles, value in ((idle + 20, 0x1F83D9AB, 2, 0x9DA50271),
                                       (idle + 40, 0x5BE0CD19, 1, 0x510E527F),
                                       (idle + 60, None, 1, 0x6A09E667)):
        if before is not None:
            case.write(due, word, before)
        case.write(due, FABRIC_RESET_WRITE, cycles)
        case.write(due, word, value)
    case.write_files(case.build(), notes)


def case_spectrum(shift_short, shift_long, notes):
    case = CaseBuilder("spectrum", FIRST_LINE + 1536 + 1400 + 800 + 2000)
    case.configure(0, 2, 129, shift_short, shift_long)
    end = case.line(FIRST_LINE, 1536, Scene(80, STANDARD_GATES, STANDARD_AMPLITUDES))

    # A spectrum write while running is refused; its value would spoil the long blocks
    strongest = int(np.argmax(np.abs(SPECTRA[1, :, 0]) + np.abs(SPECTRA[1, :, 1])))
    case.write(FIRST_LINE + 300, SPECTRUM_BASE + 4 * (POINTS + strongest), 0x80008000)

    # Disable between dwells, wait for IDLE, load new spectra, enable again
    case.write(FIRST_LINE + 1300, CTRL, 0)
    case.samples(end, Scene(81, (), ()).noise_only(200))
    case.write(end + 4, WAIT_IDLE)
    rewrite = end + 800
    case.spectrum_rewrite(rewrite, make_spectra(short_pedestal=0.4, long_pedestal=0.1, width=1.1))
    case.write(rewrite, CTRL, 1)
    second = rewrite + 1024 * SPECTRUM_WRITE_CYCLES // SAMPLE_CYCLES + 16
    case.line(second, HOP_SAMPLES + 32, Scene(82, STANDARD_GATES, STANDARD_AMPLITUDES))
    case.write(second + 600, CTRL, 0)
    case.samples(second + HOP_SAMPLES + 32, Scene(83, (), ()).noise_only(32), start=True)
    case.write_files(case.build(), notes)


def case_stop(shift_short, shift_long, notes):
    case = CaseBuilder("stop", FIRST_LINE + 868 + 2000)
    case.configure(0, 2, 129, shift_short, shift_long)

    # Input stops 100 samples into hop 1, so hop 0 still waits for its quarter 3
    stopped = case.line(FIRST_LINE, HOP_SAMPLES + 100, Scene(90, STANDARD_GATES, STANDARD_AMPLITUDES))
    case.write(stopped + 40, CTRL, 0)
    case.write(stopped + 41, WAIT_IDLE)
    case.write_files(case.build(), notes)


def case_overrun(shift_short, shift_long, notes):
    case = CaseBuilder("overrun", FIRST_LINE + 2304 + 2000)
    case.configure(0, 3, 129, shift_short, shift_long)
    case.write(0, IRQ_ENABLE, 0x2)
    gates = STANDARD_GATES + (800, 1000)
    amplitudes = STANDARD_AMPLITUDES + (2000, 600)
    case.line(FIRST_LINE, 2304, Scene(100, gates, amplitudes))

    # out_ready low from just after hop 0's batch is ready until 5,000 cycles
    # after the line's end. The ring writer drops the hop 0 blocks, but nothing
    # writes the slots of the hop 1 batch after it is ready, so its blocks wait and
    # are sent once out_ready returns, whatever the hop 2 batch does.
    hold = FIRST_LINE + 1030
    line_end = SAMPLE_CYCLES * (FIRST_LINE + 2304) + DDC_LATENCY_CYCLES
    case.write(hold, HOLD_READY, line_end + 5000 - SAMPLE_CYCLES * hold)
    case.write_files(case.build(), notes)


def case_saturation(shift_short, shift_long, notes):
    case = CaseBuilder("saturation", FIRST_LINE + 800 + 2000)
    case.spectra = make_spectra(short_pedestal=1.0, long_pedestal=1.0, width=1.5)
    case.configure(0, 2, 129, shift_short - 4, shift_long - 4)

    # Beams 0 and 1 carry a full-scale pattern that overdrives the halfband
    gain = [1.0, 1.0, 2.5, 1.5, 0.004, 0.01, 0.02, 0.003]
    scene = Scene(110, STANDARD_GATES, STANDARD_AMPLITUDES, noise=1.0, beam_gain=gain)
    samples = scene.line(HOP_SAMPLES + 32)
    phase = np.arange(len(samples)) % 16
    for beam in (0, 1):
        samples[:, beam, 0] = np.where(np.isin(phase, (0, 10, 12, 14)), -32768, 32767)
        samples[:, beam, 1] = np.where(phase == 9 + beam, 32767, -32768)
    case.samples(FIRST_LINE, samples, start=True)
    end = FIRST_LINE + HOP_SAMPLES + 32
    case.write(end - 200, CTRL, 0)
    case.samples(end, Scene(111, (), ()).noise_only(32), start=True)
    case.write_files(case.build(), notes)


def case_history(shift_short, shift_long, notes):
    case = CaseBuilder("history", FIRST_LINE + 1536 + 896 + 2000)
    case.configure(0, 2, 129, shift_short, shift_long)

    # Loud input before the first bf_start, which the halfband must not see
    loud = Scene(120, (), (), noise=6000.0)
    first = FIRST_LINE + 200
    case.samples(FIRST_LINE, loud.noise_only(200))
    sample = case.line(first, 1536, Scene(121, STANDARD_GATES, STANDARD_AMPLITUDES))
    case.data[sample - 16:sample] = loud.noise_only(16)

    case.line(sample, HOP_SAMPLES + 128, Scene(122, STANDARD_GATES, STANDARD_AMPLITUDES))
    case.write(sample + 700, CTRL, 0)
    case.samples(sample + HOP_SAMPLES + 128, Scene(123, (), ()).noise_only(32), start=True)
    case.write_files(case.build(), notes)


CASE_BUILDERS = (case_workload, case_hops8, case_ready_bursts, case_cut, case_config_midline, case_core_reset,
                 case_fabric_reset, case_spectrum, case_stop, case_overrun, case_saturation, case_history)


if __name__ == "__main__":
    main()
