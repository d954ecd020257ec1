"""Whole-chain model of one test case: registers, resets, range lines, blocks and packets."""

from dataclasses import dataclass, field

import numpy as np

from .arith import sign_extend
from .ddc import downconvert
from .engine import POINTS, transform_block
from .timing import estimate

BEAMS = 8
HOP_OUTPUTS = 384
HOP_SAMPLES = 2 * HOP_OUTPUTS
CHUNK_OUTPUTS = 128
SHORT_OUTPUTS = 256
SAMPLE_CYCLES = 32
DDC_LATENCY_CYCLES = 96

REGISTER_WRITE_CYCLES = 16
SPECTRUM_WRITE_CYCLES = 18
COPY_SAMPLES = 8
HCLK_PERIOD_PS = 2500
CLK_PERIOD_PS = 1000

CTRL = 0x000
HOPS = 0x004
PULSE = 0x008
SHIFT = 0x00C
IRQ_ENABLE = 0x014
SPECTRUM_BASE = 0x1000
CORE_RESET = 0xF000
FABRIC_RESET = 0xF001
WAIT_IDLE = 0xF002
HOLD_READY = 0xF003
HOLD_AFTER_HEADER = 0xF004
FABRIC_RESET_WRITE = 0xF005

SHORT = 0
LONG = 1


class CaseError(Exception):
    """The outcome of the case depends on cycle timing that the model does not fix."""


@dataclass
class Config:
    enable: int = 0
    hops: int = 8
    pulse: int = 129
    shift_short: int = 0
    shift_long: int = 0

    def valid(self):
        return 2 <= self.hops <= 8 and 1 <= self.pulse <= 129


@dataclass
class Action:
    sample: int
    address: int
    data: int

    def word(self):
        return (self.sample << 48) | (self.address << 32) | (self.data & 0xFFFFFFFF)


class FabricRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.hops = 8
        self.pulse = 129
        self.shift = 0
        self.irq_enable = 0

    def write(self, address, data):
        """Store a register write; True when it sends a copy to the core."""
        if address == CTRL:
            self.ctrl = data & 1
        elif address == HOPS:
            self.hops = data & 0xF
        elif address == PULSE:
            self.pulse = data & 0xFF
        elif address == SHIFT:
            self.shift = data & 0x3F3F
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0x7
            return False
        else:
            return False
        return True

    def config(self):
        return Config(self.ctrl, self.hops, self.pulse,
                      sign_extend(self.shift & 0x3F, 6), sign_extend(self.shift >> 8, 6))


@dataclass
class Packet:
    beam: int
    channel: int
    saturated: bool
    line: int
    first: int
    gates: np.ndarray
    optional: bool = False

    @property
    def count(self):
        return len(self.gates)

    def header(self):
        return (self.beam | self.channel << 3 | int(self.saturated) << 4
                | (self.line & 0xFFFF) << 8 | self.first << 24 | self.count << 36)

    def beats(self):
        words = [int(i) & 0xFFFF | (int(q) & 0xFFFF) << 16 for i, q in self.gates]
        if len(words) % 2:
            words.append(0)
        return [self.header()] + [words[i] | words[i + 1] << 32 for i in range(0, len(words), 2)]


@dataclass
class Line:
    number: int
    start_record: int
    config: Config
    parity: int
    records: list = field(default_factory=list)
    samples: list = field(default_factory=list)
    end_record: int = -1
    end_reason: str = ""
    dropped: int = 0

    @property
    def received(self):
        return len(self.records)

    def record_of(self, index):
        """Record of input sample index, extrapolated past the end at full rate."""
        if index < len(self.records):
            return self.records[index]
        last = self.records[-1] if self.records else self.start_record
        return last + index - len(self.records) + 1


@dataclass
class Block:
    line: Line
    channel: int
    hop: int
    beam: int
    zero_q3: bool
    ready_record: int
    ready_cycle: int
    slots: tuple
    spectrum: np.ndarray
    packet: Packet = None
    result: object = None


@dataclass
class LineSpan:
    start_cycle: int
    end_cycle: int
    long_points: list


@dataclass
class CaseResult:
    packets: list
    lines: list
    blocks: list
    dropped_samples: int
    line_count: int
    config_errors: int
    spectrum_refused: int
    last_finish_cycle: int
    records: int

    @property
    def required(self):
        return [p for p in self.packets if not p.optional]

    @property
    def optional(self):
        return [p for p in self.packets if p.optional]


def ring_slot(parity, hop, output):
    chunk = (output % HOP_OUTPUTS) // CHUNK_OUTPUTS
    return 3 * ((parity + hop) % 2) + chunk


class CaseModel:
    def __init__(self, present, start, data, actions, spectrum, all_optional=False):
        self.present = np.asarray(present, dtype=bool)
        self.start = np.asarray(start, dtype=bool)
        self.data = np.asarray(data, dtype=np.int64)
        self.actions = list(actions)
        self.spectrum = np.array(spectrum, dtype=np.int64).reshape(2, POINTS, 2)
        self.all_optional = all_optional

    # Actions to events

    def _schedule_actions(self):
        # A register write reaches the core's copy some time after its AHB access, so
        # each one opens a window of sample times in which a line start, a cut or an
        # input time-out would depend on cycle timing. We reject such cases instead of
        # guessing. The AHB thread times here are deliberately slow estimates.
        events = []
        thread = 0
        self.holds = []
        self.resets = []
        self.idle_checks = []
        consumed = False
        for number, action in enumerate(self.actions):
            if consumed:
                consumed = False
                continue
            begin = max(SAMPLE_CYCLES * action.sample, thread)
            record = begin // SAMPLE_CYCLES
            address = action.address
            if address < 0x2000:
                cycles = SPECTRUM_WRITE_CYCLES if address >= SPECTRUM_BASE else REGISTER_WRITE_CYCLES
                end = begin + cycles
                events.append((record, number, "write", action, (begin + cycles) // SAMPLE_CYCLES + COPY_SAMPLES))
            elif address == CORE_RESET:
                if begin - SAMPLE_CYCLES * action.sample >= 8:
                    raise CaseError(f"core reset at sample {action.sample} waits for the AHB thread")
                end = begin + action.data
                release = end // SAMPLE_CYCLES
                self.resets.append(begin)
                events.append((record, number, "core_reset", action, release))
            elif address == FABRIC_RESET:
                end = begin + (action.data * HCLK_PERIOD_PS + CLK_PERIOD_PS - 1) // CLK_PERIOD_PS
                events.append((record, number, "fabric_reset", action, end // SAMPLE_CYCLES + COPY_SAMPLES))
            elif address == FABRIC_RESET_WRITE:
                # The spectrum write after it is its own, and the bench reads the word back.
                write = self.actions[number + 1] if number + 1 < len(self.actions) else None
                if write is None or not SPECTRUM_BASE <= write.address < 0x2000:
                    raise CaseError(f"no spectrum write follows the write under hresetn at sample {action.sample}")
                consumed = True
                end = begin + (action.data * HCLK_PERIOD_PS + CLK_PERIOD_PS - 1) // CLK_PERIOD_PS
                end += 2 * SPECTRUM_WRITE_CYCLES
                events.append((record, number, "fabric_reset_write", write, end // SAMPLE_CYCLES + COPY_SAMPLES))
            elif address == WAIT_IDLE:
                if number + 1 < len(self.actions):
                    end = max(begin, SAMPLE_CYCLES * self.actions[number + 1].sample)
                    self.idle_checks.append((begin, end))
                else:
                    end = begin
                events.append((record, number, "wait_idle", action, end // SAMPLE_CYCLES))
            elif address == HOLD_READY:
                end = begin + action.data
                self.holds.append((begin, action.data))
            elif address == HOLD_AFTER_HEADER:
                # The bench waits for a header first, so the start is not known
                # here; the case marks what it may disturb as optional.
                end = begin
            else:
                raise CaseError(f"unknown action address {address:#06x}")
            thread = end
        return events

    # Lines

    def _start_line(self, record):
        if self.unknown_words:
            raise CaseError(f"line at sample {record} starts with spectrum words left unknown by hresetn")
        number = 0 if not self.started_since_reset else (self.line_number + 1) & 0xFFFF
        self.line_number = number
        self.started_since_reset = True
        self.idle_known = False
        self.line = Line(number, record, Config(**vars(self.copy)), self.parity)
        self.lines.append(self.line)

    def _end_line(self, record, reason):
        line = self.line
        self.line = None
        line.end_record = record
        line.end_reason = reason
        received = line.received
        if reason in ("cut", "stop"):
            partial = received % HOP_SAMPLES
            if partial == HOP_SAMPLES - 1:
                raise CaseError(f"line {line.number} ends one sample short of a hop boundary")
            line.dropped = partial
            self.dropped_samples = min(0xFFFF, self.dropped_samples + partial)
        if reason != "reset":
            self.parity = (line.parity + received // HOP_SAMPLES) % 2
        self._form_blocks(line, record, reason)

    def _form_blocks(self, line, end_record, reason):
        received = line.received
        outputs = (received + 1) // 2
        hops = line.config.hops
        if not received:
            return
        short, long = downconvert(np.array(line.samples))
        spectrum = self.spectrum.copy()
        end_cycle = SAMPLE_CYCLES * end_record + (DDC_LATENCY_CYCLES if reason == "normal" else 8)

        # Short block
        if outputs >= SHORT_OUTPUTS:
            record = line.records[2 * (SHORT_OUTPUTS - 1)]
            for beam in range(BEAMS):
                self._add_block(line, SHORT, 0, beam, True, record, SAMPLE_CYCLES * record + DDC_LATENCY_CYCLES,
                                (6, 7), spectrum, short[:SHORT_OUTPUTS, beam])

        # Long blocks of complete hops
        complete = hops if reason == "normal" else received // HOP_SAMPLES
        for hop in range(complete):
            q3_end = HOP_OUTPUTS * (hop + 1) + CHUNK_OUTPUTS
            has_q3 = outputs >= q3_end
            if has_q3:
                record = line.records[2 * (q3_end - 1)]
                cycle = SAMPLE_CYCLES * record + DDC_LATENCY_CYCLES
            elif reason == "reset":
                continue
            else:
                record, cycle = end_record, end_cycle
            parity = (line.parity + hop) % 2
            slots = (3 * parity, 3 * parity + 1, 3 * parity + 2) + ((3 * (1 - parity),) if has_q3 else ())
            stop = q3_end if has_q3 else HOP_OUTPUTS * (hop + 1)
            for beam in range(BEAMS):
                self._add_block(line, LONG, hop, beam, not has_q3, record, cycle, slots, spectrum,
                                long[HOP_OUTPUTS * hop:stop, beam])

        # Ring writes, for the schedule estimate
        for t in range(outputs):
            cycle = SAMPLE_CYCLES * line.records[2 * t] + DDC_LATENCY_CYCLES
            hop = t // HOP_OUTPUTS
            self.slot_writes.setdefault(ring_slot(line.parity, hop, t), []).append(cycle)
            if t < SHORT_OUTPUTS:
                self.slot_writes.setdefault(6 + t // CHUNK_OUTPUTS, []).append(cycle)

        points = []
        for t in range(511, HOP_OUTPUTS * hops, HOP_OUTPUTS):
            points.append(SAMPLE_CYCLES * line.record_of(2 * t) + DDC_LATENCY_CYCLES)
        points.append(SAMPLE_CYCLES * line.record_of(2 * HOP_OUTPUTS * hops - 1) + DDC_LATENCY_CYCLES)
        self.spans.append(LineSpan(SAMPLE_CYCLES * line.start_record, end_cycle, points))

    def _add_block(self, line, channel, hop, beam, zero_q3, record, cycle, slots, spectrum, outputs):
        block = Block(line, channel, hop, beam, zero_q3, record, cycle, slots, spectrum)
        samples = np.zeros((POINTS, 2), dtype=np.int64)
        samples[:len(outputs)] = outputs
        shift = line.config.shift_long if channel == LONG else line.config.shift_short
        result = transform_block(samples, spectrum[channel], shift)
        if channel == SHORT:
            first, positions = 0, range(0, line.config.pulse)
        else:
            start = line.config.pulse if hop == 0 else 0
            first, positions = HOP_OUTPUTS * hop + start, range(start, HOP_OUTPUTS)
        gates = result.output[list(positions)]
        block.packet = Packet(beam, channel, result.saturated, line.number, first, gates)
        block.result = result
        self.blocks.append(block)

    # Registers

    def _sync(self, record):
        config = self.fabric.config()
        if config.valid():
            self.copy = config
            if config.enable:
                self.idle_known = False
        else:
            self.config_errors += 1
        if self.line is not None and not self.copy.enable and self.absent_run >= 2:
            self._end_line(record, "stop")

    def _write(self, record, action, window_end):
        address = action.address
        if address >= SPECTRUM_BASE:
            self._spectrum_write(record, action)
            return
        if self.fabric.write(address, action.data):
            self.syncs.append(window_end)
            self.windows.append((record, window_end))

    def _spectrum_write(self, record, action):
        if any(begin <= record < end for begin, end in self.windows):
            raise CaseError(f"spectrum write at sample {record} while the enable may be changing")
        if self.in_reset_until >= record or self.copy.enable:
            self.spectrum_refused += 1
            return
        if not self.idle_known:
            raise CaseError(f"spectrum write at sample {record} without a wait for IDLE")
        word = (action.address >> 2) & 0x3FF
        data = action.data
        self.spectrum[word // POINTS, word % POINTS] = (sign_extend(data & 0xFFFF, 16),
                                                        sign_extend(data >> 16 & 0xFFFF, 16))
        self.unknown_words.discard(word)

    def _fabric_reset_write(self, record, action, window_end):
        # The word keeps its old value or takes the new one, so no line may use it.
        if any(begin <= record < end for begin, end in self.windows):
            raise CaseError(f"write under hresetn at sample {record} while the enable may be changing")
        if self.in_reset_until >= record or self.copy.enable or not self.idle_known:
            raise CaseError(f"write under hresetn at sample {record} without an idle core")
        self.unknown_words.add((action.address >> 2) & 0x3FF)
        self.fabric.reset()
        self.syncs.append(window_end)
        self.windows.append((record, window_end))

    def _core_reset(self, record, release):
        if self.line is not None:
            self._end_line(record, "reset")
        self.copy = Config()
        self.syncs = []
        self.windows = [(release + 1, release + 1 + COPY_SAMPLES)]
        self.syncs.append(release + 1 + COPY_SAMPLES)
        self.in_reset_until = release
        self.started_since_reset = False
        self.parity = 0
        self.dropped_samples = 0
        self.line_number = 0
        self.idle_known = False

    # Main loop

    def run(self, block_cycles=(1500, 2300)):
        events = self._schedule_actions()
        self.fabric = FabricRegisters()
        self.copy = Config()
        self.line = None
        self.lines = []
        self.blocks = []
        self.slot_writes = {}
        self.spans = []
        self.syncs = []
        self.windows = []
        self.in_reset_until = -1
        self.started_since_reset = False
        self.line_number = 0
        self.parity = 0
        self.dropped_samples = 0
        self.config_errors = 0
        self.spectrum_refused = 0
        self.idle_known = True
        self.absent_run = 0
        self.unknown_words = set()
        idle_from = None

        pending = sorted(events, key=lambda e: (e[0], e[1]))
        position = 0
        for record in range(len(self.present)):
            # Copies that land now
            for landing in sorted(s for s in self.syncs if s == record):
                self.syncs.remove(landing)
                self._sync(record)
            self.windows = [(b, e) for b, e in self.windows if e > record]
            if idle_from is not None and record >= idle_from:
                self.idle_known = True
                idle_from = None

            # Actions that begin in this sample time, after its beat 0
            actions_now = []
            while position < len(pending) and pending[position][0] <= record:
                actions_now.append(pending[position])
                position += 1

            if self.in_reset_until < record:
                self._record(record)

            for _, _, kind, action, argument in actions_now:
                if kind == "write":
                    self._write(record, action, argument)
                elif kind == "core_reset":
                    self._core_reset(record, argument)
                elif kind == "fabric_reset":
                    self.fabric.reset()
                    self.syncs.append(argument)
                    self.windows.append((record, argument))
                elif kind == "fabric_reset_write":
                    self._fabric_reset_write(record, action, argument)
                elif kind == "wait_idle":
                    if self.fabric.ctrl:
                        raise CaseError(f"wait for IDLE at sample {record} with ENABLE set")
                    idle_from = argument

        if self.line is not None:
            raise CaseError(f"line {self.line.number} is still in progress at the end of the input")
        return self._finish(block_cycles)

    def _record(self, record):
        if not self.present[record]:
            self.absent_run += 1
            if self.line is not None and not self.copy.enable and self.absent_run >= 2:
                if any(b <= record < e for b, e in self.windows):
                    raise CaseError(f"input time-out at sample {record} while a copy is in flight")
                self._end_line(record, "stop")
            return

        resumed = self.absent_run >= 2
        self.absent_run = 0
        open_window = any(b <= record < e for b, e in self.windows)
        if self.start[record]:
            if open_window:
                raise CaseError(f"bf_start at sample {record} while a copy is in flight")
            if self.line is not None:
                self._end_line(record, "cut")
            if self.copy.enable:
                self._start_line(record)
            elif self.started_since_reset:
                self.dropped_samples = min(0xFFFF, self.dropped_samples + 1)
        elif self.line is None:
            if self.started_since_reset:
                self.dropped_samples = min(0xFFFF, self.dropped_samples + 1)
            return
        elif resumed and open_window:
            raise CaseError(f"input resumes at sample {record} while a copy is in flight")

        if self.line is not None:
            self.line.records.append(record)
            self.line.samples.append(self.data[record])
            if self.line.received == HOP_SAMPLES * self.line.config.hops:
                self._end_line(record, "normal")

    # Required and optional packets

    def _finish(self, block_cycles):
        # Drops and cuts by a core reset depend on the engine's timing, which we only
        # estimate, once with a fast and once with a slow block time. A packet is
        # required only if it survives both.
        resets = sorted(self.resets)
        last_finish = 0
        for cycles in block_cycles:
            outcome = estimate(self.blocks, {s: sorted(t) for s, t in self.slot_writes.items()},
                               self.spans, resets, self.holds, cycles)
            for block, result in zip(self.blocks, outcome):
                if result.dropped or result.killed or self.all_optional:
                    block.packet.optional = True
                last_finish = max(last_finish, result.finish)
            for begin, end in self.idle_checks:
                busy = [r.finish for b, r in zip(self.blocks, outcome) if b.ready_cycle <= begin]
                if busy and max(busy) > end:
                    raise CaseError(f"wait for IDLE from cycle {begin} may outlast the next action at {end}")

        return CaseResult([b.packet for b in self.blocks], self.lines, self.blocks,
                          self.dropped_samples, self.line_number if self.lines else 0,
                          self.config_errors, self.spectrum_refused, last_finish, len(self.present))
