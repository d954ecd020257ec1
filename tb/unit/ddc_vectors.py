#!/usr/bin/env python3
"""Vectors for tb/unit/ddc_tb.sv: input records, and the bank writes and events they must give.

The samples run through the reference model's downconverter. Lines follow the
specification's rules for starts, cuts, normal ends, input time-outs and dropped
samples, with the register copy applied directly at each sample time. With
--case, the records and lines come from a top-level case run through the
reference model's whole chain instead.
"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))
from model.salalah.ddc import downconvert  # noqa: E402

BEAMS = 8
HOP_OUTPUTS = 384
HOP_SAMPLES = 768
CHUNK_OUTPUTS = 128
SHORT_OUTPUTS = 256
GENERATOR = "tb/unit/ddc_vectors.py"


class Config:
    def __init__(self, enable=0, hops=8, lp=129, shift_short=0, shift_long=0):
        self.enable = enable
        self.hops = hops
        self.lp = lp
        self.shift_short = shift_short
        self.shift_long = shift_long

    def copy(self, **changes):
        fields = dict(vars(self))
        fields.update(changes)
        return Config(**fields)

    def bits(self):
        return (self.enable | self.hops << 1 | self.lp << 5
                | (self.shift_short & 0x3F) << 13 | (self.shift_long & 0x3F) << 19)


class Scenario:
    def __init__(self, seed):
        self.random = np.random.default_rng(seed)
        self.records = []
        self.config = Config()

    def set(self, **changes):
        self.config = self.config.copy(**changes)

    def sample(self):
        return self.random.integers(-32768, 32768, size=(BEAMS, 2))

    def present(self, count, start=False, gaps=0.0):
        first = len(self.records)
        for index in range(count):
            present = index == 0 or self.random.random() >= gaps
            self.records.append((self.config, present, start and index == 0, self.sample()))
        return first

    def absent(self, count):
        for _ in range(count):
            self.records.append((self.config, False, False, np.zeros((BEAMS, 2), dtype=np.int64)))

    def saturate(self, first, newest, beam, negative):
        """Drive the I lane of one output far past full scale (the line must have no gaps)."""
        high, low = (-32768, 32767) if negative else (32767, -32768)
        changes = [(newest - 2 * k, 0, low) for k in range(4)]
        changes += [(newest - 14 + 2 * k, 0, high) for k in range(4)]
        changes.append((newest - 7, 1, low))
        for index, part, value in changes:
            config, present, start, data = self.records[first + index]
            data = data.copy()
            data[beam, part] = value
            self.records[first + index] = (config, present, start, data)


def build(seed):
    s = Scenario(seed)
    s.absent(3)
    s.present(4)                                   # before any bf_start: ignored
    s.present(3, start=True)                       # bf_start while disabled
    s.set(enable=1, hops=2, lp=129, shift_short=3, shift_long=-5)
    first = s.present(2 * HOP_SAMPLES, start=True) # normal end
    s.saturate(first, 1494, beam=2, negative=False)
    s.saturate(first, 1000, beam=5, negative=True)
    s.saturate(first, 30, beam=7, negative=False)
    s.present(3)                                   # past the end: dropped
    s.absent(2)
    s.set(hops=3, lp=50)
    s.present(HOP_SAMPLES + 2 * 64 + 1, start=True, gaps=0.05)   # cut 64 outputs into hop 1
    s.set(hops=8, lp=7, shift_short=-1, shift_long=31)
    s.present(HOP_SAMPLES, start=True)             # cut on a hop boundary, job in flight
    s.set(hops=4, lp=1)
    s.present(HOP_SAMPLES + 255, start=True)       # cut with t = 511 in flight
    s.set(enable=0)
    s.present(5, start=True)                       # ends the line, starts none
    s.set(enable=1, hops=2)
    s.present(511, start=True)                     # cut with t = 255 in flight
    s.present(1, start=True)
    s.present(2, start=True)
    s.present(3, start=True)
    s.present(HOP_SAMPLES + 100, start=True)
    s.set(enable=0)
    s.present(20)                                  # disabled, input still running
    s.absent(3)                                    # input stops: time-out
    s.present(2)
    s.set(enable=1, hops=3, lp=129, shift_short=5, shift_long=0)
    s.present(HOP_SAMPLES, start=True)
    s.absent(3)                                    # enabled, input pauses
    s.set(lp=64)
    s.present(300, start=True)                     # cut on a hop boundary, nothing in flight
    s.set(hops=8, lp=100, shift_short=0, shift_long=2)
    s.present(3 * HOP_SAMPLES + 1, start=True, gaps=0.02)
    s.set(hops=2, lp=129)
    s.present(601, start=True)
    for _ in range(10):
        s.present(1, start=True)                   # one-sample lines behind a full job
    first = s.present(2 * HOP_SAMPLES, start=True)
    s.saturate(first, 702, beam=0, negative=True)
    s.absent(4)
    return s.records


def build_random(seed, records=12000):
    """Random lines, cuts, gaps, enables and time-outs."""
    s = Scenario(seed)
    r = s.random
    s.absent(2)
    while len(s.records) < records:
        s.set(enable=int(r.random() < 0.85), hops=int(r.integers(2, 9)), lp=int(r.integers(1, 130)),
              shift_short=int(r.integers(-32, 32)), shift_long=int(r.integers(-32, 32)))
        kind = r.random()
        if kind < 0.3:
            length = int(r.integers(1, 12))
        elif kind < 0.5:
            length = int(r.choice([510, 511, 512, 767, 768, 769, 1022, 1023, 1024, 1535, 1536, 1537]))
        else:
            length = int(r.integers(1, 2 * HOP_SAMPLES + 200))
        s.present(length, start=True, gaps=float(r.choice([0.0, 0.0, 0.03, 0.3])))
        if r.random() < 0.2:
            s.absent(int(r.integers(1, 4)))
        if r.random() < 0.15:
            s.set(enable=0)
            s.present(int(r.integers(0, 5)))
            s.absent(3)
    s.set(enable=0)
    s.absent(4)
    return s.records


def from_case(directory):
    """Records and expected results of a top-level case without core resets."""
    from model.salalah.chain import CORE_RESET, Action, CaseModel

    def read(name):
        with open(pathlib.Path(directory) / name) as stream:
            return [int(line, 16) for line in stream if line.strip() and not line.startswith("//")]

    raw = read("samples.hex")
    actions = [Action(word >> 48, (word >> 32) & 0xFFFF, word & 0xFFFFFFFF) for word in read("actions.hex")]
    if any(action.address == CORE_RESET for action in actions):
        raise SystemExit(f"{directory}: core resets cannot be replayed in the unit testbench")
    data = np.array([[[sign16(word >> (32 * beam)), sign16(word >> (32 * beam + 16))] for beam in range(BEAMS)]
                     for word in raw], dtype=np.int64)
    copies = {}

    class Recording(CaseModel):
        def _record(self, record):
            copy = self.copy
            copies[record] = Config(copy.enable, copy.hops, copy.pulse, copy.shift_short, copy.shift_long)
            super()._record(record)

    case = Recording([bool(w >> 256 & 1) for w in raw], [bool(w >> 257 & 1) for w in raw], data,
                     actions, [[sign16(word), sign16(word >> 16)] for word in read("spectrum.hex")])
    result = case.run()
    records = []
    config = Config()
    for index, word in enumerate(raw):
        config = copies.get(index, config)
        records.append((config, bool(word >> 256 & 1), bool(word >> 257 & 1), data[index]))

    model = LineModel()
    for line in result.lines:
        outputs = (line.received + 1) // 2
        short, long = downconvert(np.array(line.samples))
        for t in range(outputs):
            model.add_writes(line.parity, t, short[t], long[t])
        model.line_starts.append(line.number)
    for block in result.blocks:
        if block.beam == 0 and block.channel == 1:
            config = block.line.config
            model.long_events.append((block.line.number, block.hop, (block.line.parity + block.hop) % 2,
                                      int(block.zero_q3), config.pulse, config.shift_long))
        elif block.beam == 0:
            config = block.line.config
            model.short_events.append((block.line.number, config.pulse, config.shift_short))
    model.dropped = result.dropped_samples
    return records, model


def sign16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class Ambiguous(Exception):
    """A line ends one sample short of a hop boundary, which the specification leaves open."""


class LineModel:
    def __init__(self):
        self.line = None
        self.started = False
        self.parity = 0
        self.number = 0
        self.dropped = 0
        self.absent_run = 0
        self.writes = []
        self.long_events = []
        self.short_events = []
        self.line_starts = []

    def start(self, config):
        self.number = (self.number + 1) & 0xFFFF if self.started else 0
        self.started = True
        self.line = dict(number=self.number, config=config, parity=self.parity, samples=[])
        self.line_starts.append(self.number)

    def end(self, reason):
        line = self.line
        self.line = None
        received = len(line["samples"])
        config = line["config"]
        if reason != "normal":
            partial = received % HOP_SAMPLES
            if partial == HOP_SAMPLES - 1:
                raise Ambiguous()
            self.dropped += partial
        self.parity = (line["parity"] + received // HOP_SAMPLES) % 2
        outputs = (received + 1) // 2
        short, long = downconvert(np.array(line["samples"]))
        for t in range(outputs):
            self.add_writes(line["parity"], t, short[t], long[t])
        if outputs >= SHORT_OUTPUTS:
            self.short_events.append((line["number"], config.lp, config.shift_short))
        complete = config.hops if reason == "normal" else received // HOP_SAMPLES
        for hop in range(complete):
            zero = outputs < HOP_OUTPUTS * (hop + 1) + CHUNK_OUTPUTS
            self.long_events.append((line["number"], hop, (line["parity"] + hop) % 2, int(zero),
                                     config.lp, config.shift_long))

    def add_writes(self, parity, t, short, long):
        hop = t // HOP_OUTPUTS
        chunk = (t % HOP_OUTPUTS) // CHUNK_OUTPUTS
        word = t % CHUNK_OUTPUTS
        if t < SHORT_OUTPUTS:
            self.writes.append((6 + t // CHUNK_OUTPUTS, word, pack(short)))
        self.writes.append((3 * ((parity + hop) % 2) + chunk, word, pack(long)))

    def record(self, config, present, start, data):
        if not present:
            self.absent_run += 1
            if self.line is not None and not config.enable and self.absent_run >= 2:
                self.end("stop")
            return
        if self.line is not None and not config.enable and self.absent_run >= 2:
            self.end("stop")
        self.absent_run = 0
        if start:
            if self.line is not None:
                self.end("cut")
            if config.enable:
                self.start(config)
            elif self.started:
                self.dropped += 1
        elif self.line is None:
            if self.started:
                self.dropped += 1
            return
        if self.line is not None:
            self.line["samples"].append(data)
            if len(self.line["samples"]) == HOP_SAMPLES * self.line["config"].hops:
                self.end("normal")


def pack(sample):
    word = 0
    for beam in range(BEAMS):
        word |= ((int(sample[beam][0]) & 0xFFFF) | (int(sample[beam][1]) & 0xFFFF) << 16) << (32 * beam)
    return word


def write(path, values, digits):
    with open(path, "w") as stream:
        stream.write(f"// Generated by {GENERATOR}\n")
        for value in values:
            stream.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/unit/ddc")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", action="store_true", help="random lines instead of the fixed cases")
    parser.add_argument("--case", help="a top-level case directory, such as tests/cases/cut")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    seed = arguments.seed
    while arguments.case is None:
        records = build_random(seed) if arguments.random else build(seed)
        model = LineModel()
        try:
            for record in records:
                model.record(*record)
            break
        except Ambiguous:
            if not arguments.random:
                raise
            seed += 1000
    if arguments.case is not None:
        records, model = from_case(arguments.case)
    assert model.line is None, "a line is still open at the end"

    write(out / "records.hex",
          [pack(data) | int(present) << 256 | int(start) << 257 | config.bits() << 258
           for config, present, start, data in records], 71)
    write(out / "writes.hex", [data | word << 256 | slot << 263 for slot, word, data in model.writes], 67)
    write(out / "long_events.hex",
          [line | hop << 16 | parity << 19 | zero << 20 | lp << 21 | (shift & 0x3F) << 29
           for line, hop, parity, zero, lp, shift in model.long_events], 9)
    write(out / "short_events.hex",
          [line | lp << 16 | (shift & 0x3F) << 24 for line, lp, shift in model.short_events], 8)
    write(out / "line_starts.hex", model.line_starts, 4)
    write(out / "counts.hex", [len(records), len(model.writes), len(model.long_events),
                               len(model.short_events), len(model.line_starts), model.dropped], 8)
    clipped = sum(1 for _, _, data in model.writes for beam in range(BEAMS)
                  if (data >> (32 * beam)) & 0xFFFF in (0x7FFF, 0x8000))
    print(f"{clipped} clipped lanes, {len(records)} records, {len(model.writes)} writes, {len(model.long_events)} long and "
          f"{len(model.short_events)} short events, {len(model.line_starts)} lines, {model.dropped} dropped")


if __name__ == "__main__":
    main()
