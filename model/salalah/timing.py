"""Coarse schedule estimate of the engine, for marking packets optional."""

from bisect import bisect_right
from dataclasses import dataclass

SHORT_GAP_CYCLES = 2048
FIRST_STAGE_CYCLES = 128
DRAIN_TAIL_CYCLES = 256


@dataclass
class Outcome:
    start: int = -1
    finish: int = -1
    dropped: bool = False
    killed: bool = False


def _first_write_after(slot_writes, slots, after, until):
    """Earliest write to any of the slots in (after, until], or None."""
    first = None
    for slot in slots:
        times = slot_writes.get(slot, [])
        index = bisect_right(times, after)
        if index < len(times) and times[index] <= until:
            if first is None or times[index] < first:
                first = times[index]
    return first


def _next_long_point(lines, now):
    """Cycles from now to the next point where a long batch can become ready, or None when idle."""
    for line in lines:
        if line.start_cycle <= now < line.end_cycle:
            for point in line.long_points:
                if point > now:
                    return point - now
            return 0
    return None


def estimate(blocks, slot_writes, lines, resets, holds, block_cycles):
    """Schedule the blocks and return an Outcome for each, by index.

    Every block takes block_cycles, longs go first in beam order, and a short waits
    for 2,048 cycles of room before the next point where a long batch can be ready.

    blocks: objects with ready_cycle, channel (0 short, 1 long), beam, slots.
    slot_writes: slot -> sorted list of write cycles.
    lines: objects with start_cycle, end_cycle, long_points (sorted cycles).
    resets: sorted core reset cycles. holds: (cycle, length) of out_ready held low.
    """
    outcome = [Outcome() for _ in blocks]
    order = sorted(range(len(blocks)), key=lambda i: (blocks[i].ready_cycle, blocks[i].beam))
    waiting = []
    next_block = 0
    now = 0

    while next_block < len(order) or waiting:
        while next_block < len(order) and blocks[order[next_block]].ready_cycle <= now:
            waiting.append(order[next_block])
            next_block += 1

        # Core resets clear the queue
        passed = [r for r in resets if r <= now]
        for index in list(waiting):
            if any(r >= blocks[index].ready_cycle for r in passed):
                outcome[index].killed = True
                waiting.remove(index)

        # Queued blocks whose slots were written are dropped
        for index in list(waiting):
            block = blocks[index]
            if _first_write_after(slot_writes, block.slots, block.ready_cycle, now) is not None:
                outcome[index].dropped = True
                waiting.remove(index)

        longs = [i for i in waiting if blocks[i].channel == 1]
        shorts = [i for i in waiting if blocks[i].channel == 0]
        chosen = None
        if longs:
            chosen = min(longs, key=lambda i: (blocks[i].ready_cycle, blocks[i].beam))
        elif shorts:
            distance = _next_long_point(lines, now)
            if distance is None or distance >= SHORT_GAP_CYCLES:
                chosen = min(shorts, key=lambda i: (blocks[i].ready_cycle, blocks[i].beam))

        if chosen is None:
            upcoming = [blocks[order[next_block]].ready_cycle] if next_block < len(order) else []
            if shorts:
                upcoming.append(now + 64)
            if not upcoming:
                break
            now = max(now + 1, min(upcoming))
            continue

        waiting.remove(chosen)
        block = blocks[chosen]
        result = outcome[chosen]
        result.start = now
        if _first_write_after(slot_writes, block.slots, block.ready_cycle, now + FIRST_STAGE_CYCLES) is not None:
            result.dropped = True
            continue

        length = block_cycles
        for cycle, hold in holds:
            if now <= cycle < now + length:
                length += hold
        result.finish = now + length + DRAIN_TAIL_CYCLES

        # A packet that ends within one block time of a core reset may be cut by it
        if any(now <= r < result.finish + block_cycles for r in resets):
            result.killed = True
        cut = [r for r in resets if now <= r < result.finish]
        if cut:
            now = min(cut) + 64
            continue
        now += length

    for index in range(len(blocks)):
        if outcome[index].start < 0 and not outcome[index].dropped:
            outcome[index].killed = True
    return outcome
