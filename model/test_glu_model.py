#!/usr/bin/env python3
# =============================================================================
# test_glu_model.py : self-test of the reference model
# =============================================================================

import sys
import traceback

from glu_model import (LANES, MQ_ENTRIES, MT_ENTRIES, FILL_LATENCY_MAX, PacketMemory, Partition,
                       Unit, coalesce, expected_beats, lane_address, mem_word)


def line_at(tag, index):
    return (tag << 5) | index


def contiguous(line):
    return [lane_address(line, lane // 2, lane % 2) for lane in range(LANES)]


def worst(line):
    return [lane_address(line, lane % 8, lane // 8) for lane in range(LANES)]


def scattered(lines):
    return [lane_address(lines[lane], lane % 8, lane % 2) for lane in range(LANES)]


def serve(part, memory, misses=()):
    """Answers the given misses, then every later one, in order."""
    misses = list(misses)
    while True:
        misses += part.take_misses()
        if not misses:
            return
        while misses:
            line = misses.pop(0)
            part.fill(line, 0, memory.beat(line, 0))
            part.fill(line, 1, memory.beat(line, 1))


def check_warp(beats, slot, addresses, mask, memory):
    mine = [b for b in beats if b[0] == slot]
    expected = expected_beats(slot, addresses, mask, memory.line_words)
    assert mine == expected, "slot %d: %r, expected %r" % (slot, mine, expected)


# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------

def test_hash_values():
    # Same values as the bench's mem_word
    assert mem_word(0, 0, 0) == 0xE220A8397B1DCDAF
    assert mem_word(0x123456, 5, 7) != mem_word(0x123456, 5, 8)


def test_coalescing():
    line = line_at(0x100, 3)
    assert coalesce(contiguous(line), 0xFFFF) == [(line, 0xFFFF)]
    lines = [line_at(0x200 + k, k) for k in range(LANES)]
    groups = coalesce(scattered(lines), 0xFFFF)
    assert [g[0] for g in groups] == lines
    assert coalesce(scattered(lines), 0x8001) == [(lines[0], 0x0001), (lines[15], 0x8000)]
    assert coalesce(scattered(lines), 0) == []


def test_miss_then_hit():
    memory = PacketMemory()
    part = Partition()
    line = line_at(0x300, 5)
    part.request(0, worst(line), 0xFFFF)
    assert part.take_beats() == []
    assert part.take_misses() == [line]
    part.fill(line, 0, memory.beat(line, 0))
    part.fill(line, 1, memory.beat(line, 1))
    check_warp(part.take_beats(), 0, worst(line), 0xFFFF, memory)
    part.request(1, contiguous(line), 0xFFFF)
    check_warp(part.take_beats(), 1, contiguous(line), 0xFFFF, memory)
    assert part.take_misses() == []
    assert (part.hits, part.misses) == (1, 1)


def test_empty_mask_and_halves():
    memory = PacketMemory()
    part = Partition()
    part.request(4, contiguous(line_at(0x310, 1)), 0)
    assert part.take_beats() == [(4, 0, 0, {})]
    assert part.take_misses() == []
    line = line_at(0x311, 2)
    part.request(5, contiguous(line), 0xFF00)
    serve(part, memory)
    beats = part.take_beats()
    assert [(b[1], b[2]) for b in beats] == [(1, 0xFF)]


def test_generation_and_invalidate():
    memory = PacketMemory()
    part = Partition()
    line = line_at(0x320, 7)
    part.request(0, contiguous(line), 0xFFFF)
    serve(part, memory)
    part.take_beats()
    old = PacketMemory(memory.gen)
    memory.rewrite()
    part.request(1, contiguous(line), 0xFFFF)
    check_warp(part.take_beats(), 1, contiguous(line), 0xFFFF, old)
    part.invalidate()
    part.request(2, contiguous(line), 0xFFFF)
    assert part.take_misses() == [line]
    part.fill(line, 0, memory.beat(line, 0))
    part.fill(line, 1, memory.beat(line, 1))
    check_warp(part.take_beats(), 2, contiguous(line), 0xFFFF, memory)


def test_merge_two_warps():
    memory = PacketMemory()
    part = Partition()
    line = line_at(0x330, 9)
    part.request(0, contiguous(line), 0xFFFF)
    part.request(1, worst(line), 0x00FF)
    assert part.take_misses() == [line]
    serve(part, memory, [line])
    beats = part.take_beats()
    check_warp(beats, 0, contiguous(line), 0xFFFF, memory)
    check_warp(beats, 1, worst(line), 0x00FF, memory)
    assert part.misses == 2


def test_miss_queue_overflow():
    memory = PacketMemory()
    part = Partition()
    lines = [line_at(0x400 + k, k) for k in range(LANES)]
    part.request(0, scattered(lines), 0xFFFF)
    first = part.take_misses()
    assert first == lines[:MQ_ENTRIES]
    serve(part, memory, first)
    check_warp(part.take_beats(), 0, scattered(lines), 0xFFFF, memory)


def test_set_with_more_lines_than_ways():
    memory = PacketMemory()
    part = Partition()
    lines = [line_at(0x500 + k, 11) for k in range(6)]
    addresses = scattered([lines[lane % 6] for lane in range(LANES)])
    part.request(0, addresses, 0xFFFF)
    assert part.take_misses() == lines[:4]
    for line in lines[:4]:
        part.fill(line, 0, memory.beat(line, 0))
        part.fill(line, 1, memory.beat(line, 1))
    assert part.take_misses() == lines[4:]
    serve(part, memory, lines[4:])
    check_warp(part.take_beats(), 0, addresses, 0xFFFF, memory)


def test_interleaved_fills():
    memory = PacketMemory()
    part = Partition()
    line_a = line_at(0x600, 5)
    line_b = line_at(0x601, 5)
    addresses = [lane_address(line_a if lane < 8 else line_b, lane % 8, 0) for lane in range(LANES)]
    part.request(0, addresses, 0xFFFF)
    assert part.take_misses() == [line_a, line_b]
    part.fill(line_a, 0, memory.beat(line_a, 0))
    part.fill(line_b, 0, memory.beat(line_b, 0))
    part.fill(line_a, 1, memory.beat(line_a, 1))
    part.fill(line_b, 1, memory.beat(line_b, 1))
    check_warp(part.take_beats(), 0, addresses, 0xFFFF, memory)
    part.request(1, contiguous(line_a), 0xFFFF)
    part.request(2, contiguous(line_b), 0xFFFF)
    assert part.take_misses() == []
    beats = part.take_beats()
    check_warp(beats, 1, contiguous(line_a), 0xFFFF, memory)
    check_warp(beats, 2, contiguous(line_b), 0xFFFF, memory)


def test_dropped_beats():
    memory = PacketMemory()
    part = Partition()
    assert not part.fill(line_at(0x700, 1), 0, memory.beat(line_at(0x700, 1), 0))
    line = line_at(0x701, 2)
    part.request(0, contiguous(line), 0xFFFF)
    part.take_misses()
    assert not part.fill(line, 1, [0] * 4)
    assert part.fill(line, 0, memory.beat(line, 0))
    assert part.fill(line, 1, memory.beat(line, 1))
    assert part.drops == 2
    check_warp(part.take_beats(), 0, contiguous(line), 0xFFFF, memory)


def test_slot_reuse_waits():
    memory = PacketMemory()
    part = Partition()
    line_a = line_at(0x710, 3)
    line_b = line_at(0x711, 4)
    part.request(7, contiguous(line_a), 0xFFFF)
    part.request(7, worst(line_b), 0xFFFF)
    assert part.take_misses() == [line_a]
    serve(part, memory, [line_a])
    beats = part.take_beats()
    assert len(beats) == 2
    check_warp(beats, 7, contiguous(line_a), 0xFFFF, memory)
    serve(part, memory)
    check_warp(part.take_beats(), 7, worst(line_b), 0xFFFF, memory)


def test_unit_merge_across_partitions():
    unit = Unit()
    unit.wait(FILL_LATENCY_MAX)
    line = line_at(0x800, 6)
    unit.request(0, 0, contiguous(line), 0xFFFF)
    unit.request(3, 0, worst(line), 0xFFFF)
    requests = unit.take_requests()
    assert [r[1] for r in requests] == [line]
    unit.mem_fill(requests[0][0], 0)
    unit.mem_fill(requests[0][0], 1)
    check_warp(unit.take_beats(0), 0, contiguous(line), 0xFFFF, unit.memory)
    check_warp(unit.take_beats(3), 0, worst(line), 0xFFFF, unit.memory)


def test_unit_miss_after_first_beat():
    unit = Unit()
    unit.wait(FILL_LATENCY_MAX)
    line = line_at(0x810, 6)
    unit.request(0, 0, contiguous(line), 0xFFFF)
    (entry_id, _), = unit.take_requests()
    unit.mem_fill(entry_id, 0)
    unit.request(1, 0, contiguous(line), 0xFFFF)
    second = unit.take_requests()
    assert [r[1] for r in second] == [line] and second[0][0] != entry_id
    unit.mem_fill(entry_id, 1)
    unit.mem_fill(second[0][0], 0)
    unit.mem_fill(second[0][0], 1)
    check_warp(unit.take_beats(0), 0, contiguous(line), 0xFFFF, unit.memory)
    check_warp(unit.take_beats(1), 0, contiguous(line), 0xFFFF, unit.memory)


def test_unit_table_full_and_drops():
    unit = Unit()
    unit.wait(FILL_LATENCY_MAX)
    for part in range(5):
        lines = [line_at(0x900 + 16 * part + k, k) for k in range(LANES)]
        unit.request(part, 0, scattered(lines), 0xFFFF)
    requests = unit.take_requests()
    assert len(requests) == MT_ENTRIES
    assert len(unit.pending) == 5 * MQ_ENTRIES - MT_ENTRIES
    unit.mem_fill(40, 0)
    unit.mem_fill(requests[0][0], 1)
    assert unit.fill_drops == 2
    for entry_id, _ in requests:
        unit.mem_fill(entry_id, 0)
        unit.mem_fill(entry_id, 1)
    unit.serve_all()
    for part in range(5):
        lines = [line_at(0x900 + 16 * part + k, k) for k in range(LANES)]
        check_warp(unit.take_beats(part), 0, scattered(lines), 0xFFFF, unit.memory)


def test_unit_post_reset_drain():
    unit = Unit()
    unit.wait(FILL_LATENCY_MAX)
    line = line_at(0xA00, 1)
    unit.request(0, 0, contiguous(line), 0xFFFF)
    (entry_id, _), = unit.take_requests()
    unit.reset()
    unit.request(0, 1, contiguous(line_at(0xA01, 1)), 0xFFFF)
    assert unit.take_requests() == []
    unit.mem_fill(entry_id, 0)
    assert unit.fill_drops == 1
    unit.wait(FILL_LATENCY_MAX)
    unit.serve_all()
    check_warp(unit.take_beats(0), 1, contiguous(line_at(0xA01, 1)), 0xFFFF, unit.memory)


# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------

def main():
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass  %s" % name)
        except Exception:
            failed += 1
            print("FAIL  %s" % name)
            traceback.print_exc()
    print("%d of %d model tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
