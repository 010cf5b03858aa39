#!/usr/bin/env python3
# Bench case generator

import dataclasses
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cases import (GROUP_HEADER_CYCLES, BEAT_GROUP_LATENCY, BEAT_UNGROUPED_LATENCY, LANES, LATENCY_AT_MOST,
                   LATENCY_ILLEGAL, OP_WINDOW,
                   READY_HIGH, READY_LOW, READY_MOSTLY, READY_RANDOM, READY_UNTIL, Scenario, Template, latest_source,
                   random_template, worst_root, write_latency)
from order_encoder import Descriptor, Entry, copy, sequence, timestamp

COMMAND_LINE = "python3 model/generate_cases.py"


def short_template(first, version=0x0101):
    """One beat in, one beat out: header, sequence, timestamp and 8 record bytes."""
    return Template(first, 1, 24, [[sequence(8), timestamp(16), copy(4, 8, 24)]], version=version)


def grouped_template(first, beats=1, root_bytes=24, blocks=(12, 8), version=0x0202):
    root = [[sequence(8), timestamp(16), copy(4, 8, 24)]]
    if beats > 1:
        root = [[sequence(8), timestamp(16), copy(4, 4, 24), copy(32 * (beats - 1) + 8, 4, 28)]]
    for b in range(1, -(-(8 + root_bytes) // 32)):
        root.append([copy(32 * b, 16, 32 * b), copy(32 * (beats - 1) + 16, 16, 32 * b + 16)])
    groups = []
    for g, block in enumerate(blocks):
        slots = [copy(1, min(block, 4), 0)] if block else []
        if block > 4:
            slots.append(copy(32 - (block - 4), block - 4, 4))
        groups.append((block, slots))
    return Template(first, beats, root_bytes, root, groups, version)


def reaching(first, beats, rows_count, row, beat, version=0x0606):
    """The worst layout that rule 6 allows, with root row `row` moved to source beat `beat`."""
    root_bytes = 32 * rows_count - 8
    rows = worst_root(beats, root_bytes, rows_count)
    rows[row] = [slot if slot.kind or not slot.length or slot.src >> 5 == row
                 else copy(32 * beat + (slot.src & 31), slot.length, slot.dst) for slot in rows[row]]
    return Template(first, beats, root_bytes, rows, version=version)


# Template rules, refusal, row writes and configuration order

def templates_case():
    s = Scenario("templates", 11, "template rules and refusal, row-write invalidation, configuration order, "
                                  "discards, long record")
    rng = s.rng
    for lane in range(LANES):
        s.seed(lane, range(8))

    # load a reference template and show it works
    base = short_template(0)
    s.load(0, 1, base)
    s.load(1, 1, base)
    s.note("reference template")
    for lane in range(LANES):
        s.message(1, lane, 0, 1)

    # refuse one template for each rule
    legal_row = [sequence(8), timestamp(16), copy(4, 8, 24)]
    refused = {
        "rule 1: Nr = 0": Template(10, 1, 24, []),
        "rule 1: Nr > B": Template(10, 1, 24, [legal_row, [copy(5, 1, 31)]]),
        "rule 1: B = 9": Template(10, 9, 24, [legal_row]),
        "rule 1: F + Nr + G = 129": Template(126, 1, 24, [legal_row], [(4, [copy(1, 4, 0)])] * 2),
        "rule 1: R = 249": Template(10, 8, 249, [legal_row] + [[copy(0, 1, 32 * b)] for b in range(1, 8)]),
        "rule 1: G = 9": Template(10, 1, 24, [legal_row], [(4, [copy(1, 4, 0)])] * 9),
        "rule 2: root row without a used slot": Template(10, 2, 24, [legal_row, [Descriptor(src=3, dst=9)]]),
        "rule 2: row writes two beats": Template(10, 2, 40, [[sequence(8), copy(4, 4, 32)]]),
        "rule 2: three source beats": Template(10, 3, 24, [[copy(4, 4, 8), copy(36, 4, 12), copy(68, 4, 16)]]),
        "rule 2: source beat beyond B": Template(10, 2, 24, [[copy(4, 4, 8), copy(68, 4, 12)]]),
        "rule 2: field crosses a source beat": Template(10, 2, 24, [[copy(30, 4, 8)]]),
        "rule 2: field crosses a destination beat": Template(10, 2, 56, [[copy(4, 4, 8)],
                                                                          [copy(36, 4, 62)]]),
        "rule 2: length 33": Template(10, 1, 24, [[copy(0, 33, 0)]]),
        "rule 3: first row writes beat 1": Template(10, 2, 40, [[copy(4, 4, 40)], [copy(36, 4, 44)]]),
        "rule 3: rows skip a beat": Template(10, 3, 72, [[copy(4, 4, 8)], [copy(36, 4, 72)]]),
        "rule 3: rows out of order": Template(10, 3, 40, [[copy(4, 4, 8)], [copy(36, 4, 40)],
                                                          [copy(40, 4, 12)]]),
        "rule 3: last beat unwritten": Template(10, 2, 40, [[copy(4, 4, 8)], [copy(36, 4, 12)]]),
        "rule 3: beat beyond the message": Template(10, 2, 24, [[copy(4, 4, 8)], [copy(36, 4, 40)]]),
        "rule 4: sequence slot in a group row": Template(10, 1, 24, [legal_row], [(12, [sequence(0)])]),
        "rule 4: timestamp slot in a group row": Template(10, 1, 24, [legal_row], [(12, [timestamp(4)])]),
        "rule 4: group source 32": Template(10, 1, 24, [legal_row], [(12, [copy(32, 4, 0)])]),
        "rule 4: group destination 32": Template(10, 1, 24, [legal_row], [(32, [copy(4, 1, 32)])]),
        "rule 4: group field crosses the beat": Template(10, 1, 24, [legal_row], [(12, [copy(30, 4, 0)])]),
        "rule 4: group field beyond the block": Template(10, 1, 24, [legal_row], [(12, [copy(1, 4, 9)])]),
        "rule 4: block 33": Template(10, 1, 24, [legal_row], [(33, [copy(1, 4, 0)])]),
        "rule 5: sequence length 4": Template(10, 1, 24, [[Descriptor(length=4, dst=8, kind=1)]]),
        "rule 5: timestamp length 16": Template(10, 1, 24, [[Descriptor(length=16, dst=8, kind=2)]]),
        "rule 5: kind 3 in a root row": Template(10, 1, 24, [[copy(4, 4, 8), Descriptor(4, 4, 12, 3)]]),
        "rule 5: kind 3 in a group row": Template(10, 1, 24, [legal_row], [(12, [Descriptor(1, 4, 0, 3)])]),
        "rule 6: B = Nr = 8, row 0 on beat 5": reaching(10, 8, 8, 0, 5),
        "rule 6: B = Nr = 8, row 2 on beat 7": reaching(10, 8, 8, 2, 7),
        "rule 6: B = Nr = 7, row 1 on beat 6": reaching(10, 7, 7, 1, 6),
        "rule 6: B = Nr = 6, row 0 on beat 5": reaching(10, 6, 6, 0, 5),
        "rule 6: B = 8, Nr = 6, row 0 on beat 7": reaching(10, 8, 6, 0, 7),
        "rule 6: B = 8, Nr = 7, row 1 on beat 7": reaching(10, 8, 7, 1, 7),
    }
    for number, (name, template) in enumerate(refused.items()):
        tid = 2 + number
        lane = number % LANES
        s.note(f"refused, {name}")
        entry = template.entry
        if entry.first + len(template.row_words()) <= 128:
            s.load(lane, tid, template, refused=True)
        else:
            s.configure(lane, [s.directory_command(tid, entry)])
        reason = s.encoder.lanes[lane].refusals[-1][1]
        assert reason and reason.split(":")[0] == name.split(":")[0], (name, reason)
        assert s.message(tid, lane, 1, max(1, min(entry.root_beats, 8)) + 1) is None
        assert s.message(1, lane, 1, 1) is not None

    # accept the edges of each rule
    s.note("legal templates at the edges of the rules")
    edges = [
        Template(20, 8, 248, [[sequence(8), copy(31, 1, 16), copy(32 * 4, 32, 0)]]
                 + [[copy(32 * b, 16, 32 * b + 16), copy(32 * latest_source(8, 8, b) + 1, 16, 32 * b)]
                    for b in range(1, 8)],
                 version=0xBEEF),
        Template(119, 1, 24, [legal_row], [(32, [copy(0, 8, 24), copy(24, 8, 0)])] * 3 + [(0, [])] * 5,
                 version=0xFFFF),
        Template(40, 2, 0, [[copy(36, 8, 0)], [copy(4, 16, 16)]], version=0),
        reaching(60, 8, 6, 0, 6, version=0x0806),
        reaching(70, 6, 6, 1, 5, version=0x0606),
        Template(80, 8, 248, [[Descriptor(src=32 * 7, length=8, dst=8, kind=1), Descriptor(src=32 * 7 + 4, dst=20),
                               copy(32 * 4 + 1, 4, 24), copy(2, 4, 28)]]
                 + [[Descriptor(src=32 * 7, length=8, dst=32 * b, kind=2), copy(32 * b + 3, 8, 32 * b + 8)]
                    for b in range(1, 3)]
                 + [[copy(32 * 7 + b, 16, 32 * b), copy(32 * b, 16, 32 * b + 16)] for b in range(3, 8)],
                 version=0x0808),
    ]
    for number, template in enumerate(edges):
        tid = 40 + number
        for lane in range(LANES):
            s.load(lane, tid, template)
            assert s.message(tid, lane, 2, template.entry.root_beats,
                             items=[("open", 0), ("entry", 0), ("entry", 0), ("open", 2)]
                             if template.entry.groups else ()) is not None

    # a refused entry stays refused until it is written legally
    s.note("refused template written again legally")
    s.load(0, 2, base.moved(5))
    assert s.message(2, 0, 3, 1) is not None
    assert s.message(1, 0, 3, 1) is not None

    # unknown templates, lanes beyond LANES and unloaded entries
    s.note("discarded records")
    for tid in (64, 100, 200, 254, 60):
        assert s.message(tid, rng.randrange(LANES), 4, 3) is None
    for lane in (2, 3, 256, 511):
        assert s.record([s.header(1, lane, 4)] + [s.beat_bytes() for _ in range(2)]) is None
    s.record([s.config_header(2)] + [s.row_command(0, 0), s.directory_command(1, Entry(0, 1, 1, 0))])
    for lane in range(LANES):
        assert s.message(1, lane, 4, 1) is not None

    # no-operation commands and an empty packet
    s.note("no-operation commands")
    s.configure(0, [s.nop_command() for _ in range(6)])
    s.configure(1, [])
    for lane in range(LANES):
        assert s.message(1, lane, 5, 1) is not None

    # row writes invalidate exactly the entries that name the row
    s.note("row write invalidates its templates")
    wide = random_template(rng, 60, beats=3, root_bytes=60, groups=2)
    other = random_template(rng, 70, beats=2, root_bytes=40, groups=0)
    for lane in range(LANES):
        s.load(lane, 50, wide)
        s.load(lane, 51, other)
    items = [("open", 0), ("entry", 0), ("open", 1), ("entry", 1)]
    for lane in range(LANES):
        assert s.message(50, lane, 6, 3, items=items) is not None
        assert s.message(51, lane, 6, 2) is not None
    words = wide.row_words()
    for row, lane in ((61, 0), (64, 1), (65, 0)):
        s.note(f"rewrite row {row} of lane {lane}")
        s.configure(lane, [s.row_command(row, words[row - 60] if row < 65 else 0)])
        result = s.message(50, lane, 6, 3, items=items)
        assert (result is None) == (row <= 64), row
        assert s.message(51, lane, 6, 2) is not None
        assert s.message(50, 1 - lane, 6, 3, items=items) is not None
        s.configure(lane, [s.directory_command(50, wide.entry)])
        assert s.message(50, lane, 6, 3, items=items) is not None

    # rows changed between messages, back to back, on both lanes
    s.note("configuration packets between messages")
    variants = [random_template(rng, 80, beats=4, groups=0) for _ in range(4)]
    for number, variant in enumerate(variants):
        for lane in range(LANES):
            s.load(lane, 52, variant)
            s.message(52, lane, 7, 4)
            s.message(52, lane, 7, 4)
    s.load(1, 52, variants[0])
    s.message(52, 0, 7, 4)
    s.message(52, 1, 7, 4)

    # short records read zero beats, long ungrouped records drop their tail
    s.note("missing and extra beats")
    four = random_template(rng, 90, beats=4, root_bytes=100, groups=0)
    for lane in range(LANES):
        s.load(lane, 53, four)
    for lane in range(LANES):
        for beats in (1, 2, 3, 4, 5, 16):
            s.message(53, lane, 3, beats, gaps=0.3)

    # long record: each row draws on the latest beat allowed, then many group beats on both lanes
    s.note("long record")
    long = Template(100, 8, 216, [[sequence(8), copy(4, 8, 16), copy(32 * 4 + 3, 8, 24)]]
                    + [[copy(32 * b + 0, 16, 32 * b), copy(32 * latest_source(8, 8, b) + 16, 16, 32 * b + 16)]
                       for b in range(1, 7)]
                    + [[copy(32 * 6, 4, 32 * 6 + 28)]],
                    [(16, [copy(1, 16, 0)]), (8, [copy(20, 8, 0)])], version=0x7777)
    for lane in range(LANES):
        s.load(lane, 54, long)
    items = [("open", 0)] + [("entry", 0)] * 8 + [("open", 1)] + [("entry", 1)] * 6
    for _ in range(3):
        for lane in range(LANES):
            s.message(54, lane, 2, 8, items=items)
    for lane in range(LANES):
        s.message(54, lane, 2, 8)
        s.message(54, lane, 2, 5)
    s.drain()

    # every directory entry of both lanes in use with two patterns whose field bits are complements: F 85 and 42,
    # Nr, B and G 7 and 8, R 170 and 85, V and its inverse
    for first, beats, root_bytes, flip in ((85, 7, 170, 0), (42, 8, 85, 0xFFFF)):
        s.note(f"every directory entry, F = {first}")
        shape = random_template(rng, first, beats=beats, root_bytes=root_bytes, groups=beats, rows_count=beats)
        for lane in range(LANES):
            commands = [s.row_command(first + i, w) for i, w in enumerate(shape.row_words())]
            for tid in range(64):
                entry = dataclasses.replace(shape.entry, version=(0xA500 | tid << 1) ^ flip)
                commands.append(s.directory_command(tid, entry))
            s.configure(lane, commands)
            assert not any(reason for _, reason in s.encoder.lanes[lane].refusals[-64:])
        for tid in range(64):
            for lane in range(LANES):
                group = tid % beats
                s.message(tid, lane, tid % 8, beats, items=[("open", group), ("entry", group), ("entry", group)])
    s.drain()
    return s


# Groups, staging limits and order

def groups_case():
    s = Scenario("groups", 22, "nested groups, limits, grouped and ungrouped order")
    rng = s.rng
    for lane in range(LANES):
        s.seed(lane, range(16))
    grouped = grouped_template(0, blocks=(12, 8, 0, 32))
    short = short_template(10)
    small = grouped_template(20, beats=2, root_bytes=30, blocks=(4,))
    for lane in range(LANES):
        s.load(lane, 1, grouped)
        s.load(lane, 2, short)
        s.load(lane, 3, small)

    # the nested example
    s.note("nested groups, the example")
    example = [("open", 0), ("entry", 0), ("open", 1), ("entry", 1), ("entry", 0), ("open", 1), ("entry", 1),
               ("entry", 1)]
    for lane in range(LANES):
        message = s.message(1, lane, 0, 1, items=example)
        counts = [int.from_bytes(message.data[32 + o:34 + o], "little") for o in (2, 18, 42)]
        assert counts == [2, 1, 2], counts

    # empty instances, ignored items and an ignored last beat
    s.note("empty instances and ignored items")
    cases = [
        [("open", 0)],
        [("open", 0), ("open", 1), ("open", 0)],
        [("entry", 0), ("open", 0), ("entry", 0)],
        [("entry", 1), ("open", 0), ("entry", 0), ("entry", 1), ("entry", 4)],
        [("open", 0), ("entry", 0), 0x08, 0x40, 0x88, 0xFF, ("open", 5), ("entry", 5), 0x90],
        [("open", 2), ("entry", 2), ("entry", 2), ("open", 3), ("entry", 3), ("entry", 2)],
        [("open", 0), ("entry", 0), ("open", 1), 0xC1],
        [],
    ]
    for items in cases:
        for lane in range(LANES):
            s.message(1, lane, 1, 1, items=items)

    # a grouped record ending inside its root part
    s.note("grouped record shorter than B")
    s.message(3, 0, 2, 1)
    s.message(3, 1, 2, 2)

    # two grouped messages back to back, then grouped then ungrouped on one session
    s.note("back to back")
    for lane in range(LANES):
        s.message(1, lane, 3, 1, items=example)
        s.message(1, lane, 3, 1, items=[("open", 3)] + [("entry", 3)] * 20)
        s.message(3, lane, 3, 2, items=[("open", 0)] + [("entry", 0)] * 5)
    s.note("grouped then ungrouped on one session")
    for lane in range(LANES):
        s.message(1, lane, 4, 1, items=[("open", 0)] + [("entry", 0)] * 40)
        s.message(2, lane, 4, 1)
        s.message(2, lane, 4, 1)
        s.message(3, lane, 4, 2, items=[("open", 0), ("entry", 0)])
        s.message(2, lane, 4, 1)

    # entry, instance and byte limits
    s.note("256 and 257 entries")
    for lane in range(LANES):
        assert not s.message(1, lane, 5, 1, items=[("open", 2)] + [("entry", 2)] * 256).dropped
        assert s.message(1, lane, 5, 1, items=[("open", 2)] + [("entry", 2)] * 257).dropped
        s.message(2, lane, 5, 1)
        assert not s.message(1, lane, 5, 1, items=[("open", 0)] + [("entry", 0)] * 255 + [("open", 1)]
                             + [("entry", 1)]).dropped
        assert s.message(1, lane, 5, 1, items=[("open", 0)] + [("entry", 0)] * 200 + [("open", 2)]
                         + [("entry", 2)] * 57).dropped
        s.message(2, lane, 5, 1)
    s.note("8 and 9 instances")
    for lane in range(LANES):
        assert not s.message(1, lane, 6, 1, items=[("open", g % 4) for g in range(8)]).dropped
        assert s.message(1, lane, 6, 1, items=[("open", g % 4) for g in range(9)]).dropped
        assert not s.message(1, lane, 6, 1, items=[("open", 0), ("entry", 0)] * 8).dropped
        assert s.message(1, lane, 6, 1, items=[("open", 1), ("entry", 1)] * 8 + [("open", 2)]).dropped
        s.message(2, lane, 6, 1)
    s.note("4096 and 4097 bytes")
    full = Template(30, 1, 20, [[sequence(8), timestamp(16), copy(4, 4, 24)]], [(32, [copy(0, 32, 0)])])
    over = Template(40, 1, 21, [[sequence(8), timestamp(16), copy(4, 4, 24)]], [(32, [copy(0, 32, 0)])])
    for lane in range(LANES):
        s.load(lane, 4, full)
        s.load(lane, 5, over)
    for lane in range(LANES):
        message = s.message(4, lane, 7, 1, items=[("open", 0)] + [("entry", 0)] * 127)
        assert len(message.data) == 4096 and not message.dropped
        message = s.message(5, lane, 7, 1, items=[("open", 0)] + [("entry", 0)] * 127)
        assert len(message.data) == 4097 and message.dropped
        s.message(2, lane, 7, 1)
        s.message(4, lane, 7, 1, items=[("open", 0)] + [("entry", 0)] * 127)

    # root fields past 8 + R are covered by the group data
    s.note("root field past the root block")
    past = Template(50, 1, 12, [[sequence(8), copy(4, 12, 20)]], [(16, [copy(1, 16, 0)])], version=0x3131)
    for lane in range(LANES):
        s.load(lane, 6, past)
        s.message(6, lane, 8, 1, items=[("open", 0), ("entry", 0), ("entry", 0)])
        s.message(6, lane, 8, 1, items=[])

    # random grouped templates and nesting on both lanes
    s.note("random grouped templates")
    for number in range(6):
        template = random_template(rng, 60 + 12 * (number % 5), groups=rng.randint(1, 8))
        lane = number % LANES
        s.load(lane, 7 + number, template)
        for _ in range(3):
            items = []
            for _ in range(rng.randint(0, 40)):
                g = rng.randrange(template.entry.groups + 1)
                items.append(("open" if rng.random() < 0.15 else "entry", g))
            s.message(7 + number, lane, 9, template.entry.root_beats, items=items, gaps=0.1)
    s.drain()
    return s


# Sequence numbers and seeds

def sessions_case():
    s = Scenario("sessions", 33, "sequence numbers on alternating sessions, seeds between messages")
    one = short_template(0)
    four = Template(8, 2, 40, [[copy(4, 4, 24), sequence(8)], [timestamp(32), copy(36, 8, 40)]], version=9)
    for lane in range(LANES):
        s.load(lane, 1, one)
        s.load(lane, 2, four)
    seeds = {9: 0x00000000FFFFFFFE, 10: 0xFFFFFFFFFFFFFFFE, 11: 0x0000FFFFFFFFFFFF, 12: 0x7FFFFFFFFFFFFFFF,
             0: 0, 127: 0x0123456789ABCDEF}
    for lane in range(LANES):
        s.configure(lane, [s.seed_command(k, v ^ lane) for k, v in seeds.items()])

    # one-beat messages in consecutive cycles
    s.note("sessions 9, 10, 9 in consecutive cycles")
    for pattern in ([9, 10, 9], [9, 10] * 6, [9] * 8, [10, 11, 12, 9, 10, 11, 12, 9], [0, 127, 0, 127]):
        for session in pattern:
            s.message(1, 0, session, 1)
        for session in pattern:
            s.message(1, 1, session, 1)
    s.note("alternating lanes and sessions")
    for step in range(40):
        s.message(1, step % 2, [9, 10, 11][step % 3], 1)

    # a seed between two messages of one session
    s.note("seed between two messages")
    for lane in range(LANES):
        s.message(1, lane, 9, 1)
        s.configure(lane, [s.seed_command(9, 0x5555AAAA0000FFFF + lane)])
        s.message(1, lane, 9, 1)
        s.message(1, lane, 9, 1)
        s.configure(lane, [s.seed_command(9, 7), s.seed_command(10, 8), s.seed_command(9, 0xFFFFFFFFFFFFFFFF)])
        s.message(1, lane, 9, 1)
        s.message(1, lane, 10, 1)
        s.message(1, lane, 9, 1)
    s.note("seed for the other lane's session")
    s.message(1, 0, 11, 1)
    s.configure(1, [s.seed_command(11, 100)])
    s.message(1, 0, 11, 1)
    s.message(1, 1, 11, 1)

    # mixed lengths on one session
    s.note("mixed lengths on one session")
    for step in range(24):
        s.message(1 + step % 2, step % 2, 12, 1 + step % 2)
        s.message(1 + (step // 2) % 2, 1 - step % 2, 12, 1 + (step // 2) % 2)
    s.drain()
    return s


# Back-pressure on eg_tready

def backpressure_case():
    s = Scenario("backpressure", 44, "eg_tready low across more than 16 messages, full buffers, random stalls")
    rng = s.rng
    one = short_template(0)
    big = random_template(rng, 10, beats=8, root_bytes=248, groups=0)
    grouped = grouped_template(20, blocks=(32,))
    for lane in range(LANES):
        s.load(lane, 1, one)
        s.load(lane, 2, big)
        s.load(lane, 3, grouped)
        s.seed(lane, range(4))
    s.drain()

    # more than 16 short messages behind eg_tready low; the release is timed because the stream stalls
    s.note("20 short messages on lane 0 with eg_tready low")
    s.ready(READY_LOW, READY_HIGH)
    s.ready(READY_HIGH, READY_HIGH, delay=300)
    for step in range(20):
        message = s.message(1, 0, step % 4, 1)
        if 1 <= step < 16:
            s.follow(message)
    s.drain()
    s.note("40 short messages on both lanes with eg_tready low")
    s.ready(READY_LOW, READY_LOW)
    s.ready(READY_HIGH, READY_RANDOM, delay=300)
    for step in range(40):
        message = s.message(1, step % 2, 1, 1)
        if 2 <= step < 32 and step % 2 == 0:
            s.follow(message)
    s.drain()

    # fill the beats: 8-beat messages and a 4 KB message
    s.note("egress buffer full of beats")
    s.ready(READY_LOW, READY_HIGH)
    s.ready(READY_MOSTLY, READY_HIGH, delay=500)
    for step in range(18):
        s.message(2, 0, 2, 8)
    s.drain()
    s.ready(READY_LOW, READY_LOW)
    s.ready(READY_RANDOM, READY_HIGH, delay=900)
    for lane in range(LANES):
        s.message(3, lane, 3, 1, items=[("open", 0)] + [("entry", 0)] * 126)
        s.message(3, lane, 3, 1, items=[("open", 0)] + [("entry", 0)] * 10)
        s.message(1, lane, 3, 1)
    s.drain()

    # a message held mid-way
    s.note("message held mid-way")
    s.ready(READY_UNTIL, READY_UNTIL, (3, 5))
    for lane in range(LANES):
        s.message(2, lane, 0, 8)
        s.message(1, lane, 0, 1)
    s.idle(100)
    s.ready(READY_HIGH, READY_HIGH)
    s.drain()

    # random stalls over mixed traffic
    s.note("random stalls")
    s.ready(READY_RANDOM, READY_MOSTLY)
    for step in range(60):
        lane = rng.randrange(LANES)
        choice = rng.random()
        if choice < 0.5:
            s.message(1, lane, rng.randrange(4), 1)
        elif choice < 0.8:
            s.message(2, lane, rng.randrange(4), 8, gaps=0.1)
        else:
            s.message(3, lane, rng.randrange(4), 1, items=[("open", 0)] + [("entry", 0)] * rng.randint(0, 30))
    s.drain()
    s.ready(READY_HIGH, READY_HIGH)
    return s


# Sustained workload for throughput and power

WORKLOAD_MESSAGES = 96
WORKLOAD_WINDOW = (32, 92)


def workload_case():
    s = Scenario("workload", 55, "128-byte ungrouped messages on both lanes, worst legal template")
    template = Template(0, 4, 120, worst_root(4), version=0x1280)
    for lane in range(LANES):
        s.load(lane, 1, template)
        s.seed(lane, range(128))
    s.drain()
    first, last = WORKLOAD_WINDOW
    s.emit(OP_WINDOW, arg=first | last << 16)
    for step in range(WORKLOAD_MESSAGES):
        for lane in range(LANES):
            s.message(1, lane, (7 * step + lane) % 128, 4)
    s.drain()
    return s


# Latency without contention

LATENCY_BEATS = 8


def latency_case():
    s = Scenario("latency", 66, "latency on the worst legal templates, B = 1 to 8, and grouped headers")
    rng = s.rng
    for lane in range(LANES):
        s.seed(lane, range(4))
    # every row waits for the latest beat that rules 2 and 6 allow: one destination beat a row, or every
    # row into beat 0
    layouts = []
    first = 0
    for beats in range(1, LATENCY_BEATS + 1):
        layouts.append(Template(first, beats, 32 * beats - 8, worst_root(beats), version=beats))
        first += beats
        rows = []
        for r in range(beats):
            base = (8 + 4 * r) % 32
            late = 32 * latest_source(beats, beats, r)
            rows.append([copy(32 * r + 1, 1, base), copy(late + 2 + r, 1, base + 1),
                         copy(32 * r + 7, 1, base + 2), copy(late + 9, 1, base + 3)])
        layouts.append(Template(first, beats, 24, rows, version=0x100 + beats))
        first += beats

    # fewer rows than beats, where rule 6 lets each row reach further
    for beats in range(6, LATENCY_BEATS + 1):
        rows_count = beats - 1
        root_bytes = 32 * rows_count - 8
        layouts.append(Template(first, beats, root_bytes, worst_root(beats, root_bytes, rows_count),
                                version=0x200 + beats))
        first += rows_count
    for _ in range(4):
        template = random_template(s.rng, first, groups=0)
        layouts.append(template)
        first += template.entry.root_rows
    assert max(write_latency(t) for t in layouts) == 9
    for number, template in enumerate(layouts):
        for lane in range(LANES):
            s.load(lane, 1 + number, template)
    # Wait out the directory checks, which a twelve-beat lane queue takes in well ahead of the lanes
    s.drain(settle=60)
    s.note("ungrouped, one message at a time")
    for number, template in enumerate(layouts):
        for lane in range(LANES):
            for _ in range(2):
                s.message(1 + number, lane, 1, template.entry.root_beats, measure=BEAT_UNGROUPED_LATENCY,
                          latency=write_latency(template))
                s.drain(settle=20)
    s.note("grouped, one message at a time")
    # reuse the rows from 0, since the ungrouped templates are done
    grouped = [grouped_template(0, blocks=(12, 8, 32, 0)),
               grouped_template(5, beats=3, root_bytes=60, blocks=(32,) * 8)]
    for number, template in enumerate(grouped):
        for lane in range(LANES):
            s.load(lane, 30 + number, template)
    s.drain(settle=40)
    for number, template in enumerate(grouped):
        for lane in range(LANES):
            for count in (1, 2, 9, 40):
                items = [("open", 0)] + [("entry", 0)] * count
                if number:
                    items = [("open", g) for g in range(8)] + [("entry", rng.randrange(8)) for _ in range(count)]
                s.message(30 + number, lane, 2, template.entry.root_beats, items=items,
                          measure=BEAT_GROUP_LATENCY, latency=GROUP_HEADER_CYCLES)
                s.drain(settle=20)
    return s


# Records shorter than B

SHORT_ROOT_BEATS = 8
LATENCY_BOUND = 9


def short_records_case():
    s = Scenario("short_records", 111, "records of 1 to 8 beats on a template of B = Nr = 8, R = 248")
    for lane in range(LANES):
        s.seed(lane, range(2))

    # row i writes destination beat i from record beat i alone
    rows = [[sequence(8), timestamp(16), copy(4, 8, 24)]]
    rows += [[copy(32 * i, 16, 32 * i), copy(32 * i + 16, 16, 32 * i + 16)] for i in range(1, SHORT_ROOT_BEATS)]
    template = Template(0, SHORT_ROOT_BEATS, 248, rows, version=0x5858)
    for lane in range(LANES):
        s.load(lane, 1, template)
    s.drain(settle=40)

    # a record of B beats holds the bound, a shorter one of k beats takes Nr + 8 - k
    nr = template.entry.root_rows
    for lane in range(LANES):
        s.note(f"records of 1 to 8 beats, lane {lane}")
        for beats in range(1, SHORT_ROOT_BEATS + 1):
            if beats == template.entry.root_beats:
                latency = LATENCY_AT_MOST | LATENCY_BOUND
            else:
                latency = (nr + 8 - beats) | LATENCY_ILLEGAL
            s.message(1, lane, beats % 2, beats, measure=BEAT_UNGROUPED_LATENCY, latency=latency)
            s.drain(settle=20)
    return s


# One lane's throughput on 128-byte messages

THROUGHPUT_RECORDS = 150
THROUGHPUT_SKIP = 20
THROUGHPUT_LIMIT = 800


def lane_throughput_case():
    s = Scenario("lane_throughput", 122, "one lane, 128-byte messages, records of B beats back to back")
    s.seed(0, range(128))

    # B and Nr of each template; every root row draws on the latest source beat that rule 6 allows
    shapes = [(8, 4), (7, 4), (6, 6), (8, 8)]
    first = 0
    for number, (beats, rows_count) in enumerate(shapes):
        template = Template(first, beats, 120, worst_root(beats, 120, rows_count), version=0x1200 + number)
        s.load(0, 1 + number, template)
        first += rows_count
    s.drain(settle=40)

    # the window opens after the first records, so that the queue and pipeline are full
    for number, (beats, rows_count) in enumerate(shapes):
        s.note(f"B = {beats}, Nr = {rows_count}, {THROUGHPUT_RECORDS} records")
        start = s.kept(0, len(s.expected[0]))
        window = (start + THROUGHPUT_SKIP) | (start + THROUGHPUT_RECORDS - 1) << 16
        s.emit(OP_WINDOW, arg=window, tag=THROUGHPUT_LIMIT | 1 << 16)
        for step in range(THROUGHPUT_RECORDS):
            s.message(1 + number, 0, (5 * step + number) % 128, beats)
        s.drain()
    return s


# Group headers written after the last item counted

HEADER_PAUSE = 24


def group_headers_case():
    s = Scenario("group_headers", 133, "group headers against the last item counted, and ungrouped writes")
    rng = s.rng
    for lane in range(LANES):
        s.seed(lane, range(4))

    # R = 21 puts the first header across beats 0 and 1, and 12-byte blocks move later ones across
    plain = grouped_template(0, blocks=(12, 8))
    straddle = grouped_template(4, root_bytes=21, blocks=(12, 8, 32, 4, 16, 7, 20, 1))
    wide = grouped_template(16, beats=3, root_bytes=60, blocks=(32, 28))
    ungrouped = Template(24, 4, 120, worst_root(4), version=0x0404)
    for lane in range(LANES):
        s.load(lane, 1, plain)
        s.load(lane, 2, straddle)
        s.load(lane, 3, wide)
        s.load(lane, 4, ungrouped)
    s.drain(settle=40)

    def pause(template):
        return {template.entry.root_beats - 1: lambda: s.idle(HEADER_PAUSE)}

    eight = []
    for g in range(8):
        eight += [("open", g), ("entry", g)]
        eight += [("entry", rng.randrange(g + 1)) for _ in range(g % 3)]
    nested = [("open", 0), ("entry", 0), ("open", 1), ("entry", 1), ("entry", 0), ("open", 1), ("entry", 1),
              ("entry", 1)]
    cases = [
        ("open a, entry a, open b after a pause", 1, plain, [("open", 0), ("entry", 0), ("open", 1)]),
        ("39 entries before the second open", 1, plain, [("open", 0)] + [("entry", 0)] * 39 + [("open", 1)]),
        ("eight instances, entries interleaved", 2, straddle, eight),
        ("headers across beat boundaries", 2, straddle,
         [("open", 0), ("entry", 0), ("open", 3), ("entry", 3), ("open", 7), ("entry", 7), ("entry", 0),
          ("open", 5), ("entry", 5), ("entry", 3)]),
        ("nested instances", 1, plain, nested),
        ("nested instances, three beats of root", 3, wide,
         [("open", 0), ("entry", 0), ("open", 1), ("entry", 1), ("entry", 1), ("entry", 0), ("open", 1),
          ("entry", 0), ("entry", 1)]),
        ("last instance empty", 2, straddle, [("open", 2), ("entry", 2), ("entry", 2), ("open", 6)]),
    ]
    for lane in range(LANES):
        for title, tid, template, items in cases:
            s.note(f"{title}, lane {lane}")
            s.message(tid, lane, lane, template.entry.root_beats, items=items, interrupt=pause(template))
            s.drain(settle=20)
        s.note(f"ungrouped, lane {lane}")
        for session in range(2):
            s.message(4, lane, session, 4)
            s.drain(settle=20)
    return s


# Resets

def reset_templates(rng):
    return {1: short_template(0), 2: random_template(rng, 4, beats=8, root_bytes=248, groups=0),
            3: grouped_template(16, root_bytes=20, blocks=(32,)), 4: grouped_template(24, beats=2, root_bytes=40,
                                                                                   blocks=(12, 4))}


def reload(s, templates, sessions=range(4)):
    """Load every template and seed the sessions, as after a reset."""
    for lane in range(LANES):
        commands = []
        for tid, template in templates.items():
            commands += [s.row_command(template.entry.first + i, w) for i, w in enumerate(template.row_words())]
            commands.append(s.directory_command(tid, template.entry))
        commands += [s.seed_command(k, s.rng.getrandbits(64)) for k in sessions]
        s.configure(lane, commands)


def traffic(s, lanes=range(LANES), count=6):
    rng = s.rng
    for _ in range(count):
        for lane in lanes:
            choice = rng.randrange(4)
            if choice == 0:
                s.message(1, lane, rng.randrange(4), 1)
            elif choice == 1:
                s.message(2, lane, rng.randrange(4), 8)
            elif choice == 2:
                s.message(3, lane, rng.randrange(4), 1, items=[("open", 0)] + [("entry", 0)] * rng.randint(0, 12))
            else:
                s.message(4, lane, rng.randrange(4), 2, items=[("open", 0), ("entry", 0), ("open", 1), ("entry", 1)])


def resets_case():
    s = Scenario("resets", 77, "each reset alone in mid-traffic and at its minimum length, both together")
    templates = reset_templates(s.rng)
    reload(s, templates)
    traffic(s)
    s.drain()

    # core reset with a message held mid-way on each lane
    s.note("core reset, messages held")
    s.ready(READY_UNTIL, READY_UNTIL, (3, 2))
    held = [s.message(2, lane, 0, 8) for lane in range(LANES)]
    behind = []
    for lane in range(LANES):
        behind.append(s.message(1, lane, 1, 1))
        behind.append(s.message(2, lane, 2, 8))
    s.idle(150)
    for lane in range(LANES):
        behind.append(s.message(1, lane, 3, 1))
    for message in behind:
        s.lose(message)
    s.ready(READY_HIGH, READY_HIGH, delay=300)
    s.reset(core=True, mac=False)
    reload(s, templates)
    traffic(s)
    s.drain()
    del held

    # core reset while a 4 KB message is held mid-way
    s.note("core reset, 4 KB message held")
    s.ready(READY_UNTIL, READY_HIGH, (10, 0))
    s.message(3, 0, 0, 1, items=[("open", 0)] + [("entry", 0)] * 126)
    s.lose(s.message(1, 0, 1, 1))
    s.idle(300)
    s.ready(READY_HIGH, READY_HIGH, delay=400)
    s.reset(core=True, mac=False)
    reload(s, templates)
    for _ in range(20):
        s.message(2, 0, 2, 8)
    s.drain()

    # mac reset with a message held mid-way on each lane
    s.note("mac reset, messages held")
    s.ready(READY_UNTIL, READY_UNTIL, (4, 1))
    for lane in range(LANES):
        s.cut(s.message(2, lane, 0, 8), (4, 1)[lane])
    for lane in range(LANES):
        s.lose(s.message(1, lane, 1, 1))
        s.lose(s.message(3, lane, 2, 1, items=[("open", 0), ("entry", 0)]))
    s.idle(150)
    s.reset(core=False, mac=True)
    s.ready(READY_HIGH, READY_HIGH, delay=3)
    traffic(s)
    reload(s, templates)
    traffic(s)
    s.drain()

    # both resets together at the minimum length, messages held
    s.note("both resets, messages held")
    s.ready(READY_UNTIL, READY_UNTIL, (2, 5))
    for lane in range(LANES):
        s.cut(s.message(2, lane, 0, 8), (2, 5)[lane])
        s.lose(s.message(1, lane, 1, 1))
    s.idle(150)
    for lane in range(LANES):
        s.lose(s.message(2, lane, 1, 8))
    s.reset(core=True, mac=True)
    s.ready(READY_HIGH, READY_HIGH, delay=3)
    reload(s, templates)
    traffic(s)
    s.drain()

    # each reset alone with idle buffers, at the minimum length and longer, then an access at once
    for core, mac, length in ((True, False, 0), (False, True, 0), (True, True, 0), (True, False, 40000),
                              (False, True, 33000), (True, True, 21000)):
        s.note(f"idle reset core {int(core)} mac {int(mac)} {length} ps")
        s.reset(core=core, mac=mac, core_ps=length, mac_ps=length)
        if mac and not core:
            s.sync()
        reload(s, templates)
        traffic(s, count=2)
        s.drain()

    # overlapping resets, and a reset again while a handshake runs
    for core, mac, delay, again in ((True, True, 3120, 0), (True, True, 9880, 0), (True, False, 0, 6),
                                    (False, True, 0, 9), (True, True, 0, 12)):
        s.note(f"overlap core {int(core)} mac {int(mac)} delay {delay} again {again}")
        s.ready(READY_MOSTLY, READY_RANDOM)
        for lane in range(LANES):
            s.optional(s.message(2, lane, 0, 8))
            s.optional(s.message(1, lane, 1, 1))
        s.reset(core=core, mac=mac, mac_delay_ps=delay)
        if again:
            s.sync()
            s.idle(again)
            s.reset(core=mac, mac=core)
        s.ready(READY_HIGH, READY_HIGH)
        reload(s, templates)
        traffic(s, count=3)
        s.drain()

    # mac reset with the egress buffer full and the writer stalled inside a message
    s.note("mac reset, egress buffer full")
    s.ready(READY_LOW, READY_HIGH)
    # The mac side reads two beats of the first message into its output registers while eg_tready
    # is low, so two more one-beat messages fill the buffer before the 8-beat message stalls inside
    s.lose(s.message(3, 0, 0, 1, items=[("open", 0)] + [("entry", 0)] * 120))
    s.lose(s.message(1, 0, 3, 1))
    s.lose(s.message(1, 0, 3, 1))
    s.lose(s.message(2, 0, 1, 8))
    s.message(1, 0, 2, 1)
    s.idle(300)
    s.reset(core=False, mac=True)
    s.ready(READY_HIGH, READY_HIGH, delay=3)
    s.sync()
    reload(s, templates)
    traffic(s)
    s.drain()

    # the same on lane 1
    s.note("mac reset, egress buffer full, lane 1")
    s.ready(READY_HIGH, READY_LOW)
    s.lose(s.message(3, 1, 0, 1, items=[("open", 0)] + [("entry", 0)] * 120))
    s.lose(s.message(1, 1, 3, 1))
    s.lose(s.message(1, 1, 3, 1))
    s.lose(s.message(2, 1, 1, 8))
    s.message(1, 1, 2, 1)
    s.idle(300)
    s.reset(core=False, mac=True)
    s.ready(READY_HIGH, READY_HIGH, delay=3)
    s.sync()
    reload(s, templates)
    traffic(s)
    s.drain()

    # mac reset while a grouped message is open between its items, behind messages published but not sent.
    # The core side must keep the lane shut until the message ends, long after the mac side leaves reset.
    def mac_reset():
        s.reset(core=False, mac=True)
        s.ready(READY_HIGH, READY_HIGH, delay=3)

    for lane in range(LANES):
        s.note(f"mac reset inside an open grouped message, lane {lane}")
        s.ready(READY_LOW if lane == 0 else READY_HIGH, READY_LOW if lane == 1 else READY_HIGH)
        for session in range(3):
            s.lose(s.message(1, lane, session, 1))
        s.idle(40)
        s.lose(s.message(3, lane, 3, 1, items=[("open", 0)] + [("entry", 0)] * 40, spacing=3,
                         interrupt={10: mac_reset}))
        s.message(1, lane, 0, 1)
        s.message(2, lane, 1, 8)
        traffic(s)
        s.drain()

    # templates loaded before a core reset and not since, whose records the lanes must discard.
    # Their rows and the session table outlive the reset, so a valid bit that the reset left set
    # would encode them. The first record after each reset names one of them.
    for mac in (False, True):
        s.note(f"stale templates, {'both resets' if mac else 'core reset'}")
        s.reset(core=True, mac=mac)
        for lane in range(LANES):
            assert s.message(2 + lane, lane, 0, 8 if lane == 0 else 1, items=[("open", 0), ("entry", 0)]
                             if lane else ()) is None
        reload(s, {1: templates[1]})
        for lane in range(LANES):
            assert s.message(1, lane, 0, 1) is not None
            assert s.message(2, lane, 1, 8) is None
            assert s.message(3, lane, 2, 1, items=[("open", 0)] + [("entry", 0)] * 3) is None
            assert s.message(4, lane, 3, 2, items=[("open", 0), ("entry", 0), ("open", 1), ("entry", 1)]) is None
            assert s.message(1, lane, 1, 1) is not None
        s.drain()
        reload(s, templates)
        traffic(s, count=2)
        s.drain()
    return s


SWEEP_OFFSETS = 26


def reset_sweep_case():
    s = Scenario("reset_sweep", 88, "each reset in each cycle of a message crossing between the clocks")
    templates = {1: short_template(0), 5: Template(8, 2, 40, [[sequence(8), timestamp(16), copy(4, 8, 24)],
                                                               [copy(36, 8, 32), copy(44, 8, 40)]], version=5)}
    reload(s, templates, sessions=range(2))
    s.drain()
    for core, mac in ((True, False), (False, True), (True, True)):
        for offset in range(SWEEP_OFFSETS):
            lane = offset % LANES
            s.note(f"sweep core {int(core)} mac {int(mac)} offset {offset}")
            s.message(1, lane, 0, 1)
            s.drain()
            s.optional(s.message(5 if offset % 3 == 2 else 1, lane, 1, 2 if offset % 3 == 2 else 1))
            s.idle(offset)
            s.reset(core=core, mac=mac)
            if not core and offset % 2:
                s.sync()
            reload(s, templates, sessions=range(2))
            s.message(1, lane, 1, 1)
            s.message(5, 1 - lane, 0, 2)
            s.drain()
    return s


# Random traffic

RANDOM_RECORDS = 500


def random_case():
    s = Scenario("random", 99, "random templates, records, configuration and back-pressure on both lanes")
    rng = s.rng
    templates = [{}, {}]
    for lane in range(LANES):
        first = 0
        tid = 0
        while True:
            template = random_template(rng, first)
            rows = template.entry.root_rows + template.entry.groups
            if first + rows > 128:
                break
            templates[lane][tid] = template
            s.load(lane, tid, template)
            first += rows
            tid += rng.randint(1, 5)
        s.seed(lane, range(16))
    for step in range(RANDOM_RECORDS):
        choice = rng.random()
        lane = rng.randrange(LANES)
        if choice < 0.03:
            s.ready(rng.choice([READY_HIGH, READY_MOSTLY, READY_RANDOM, READY_LOW]),
                    rng.choice([READY_HIGH, READY_MOSTLY, READY_RANDOM]))
            s.ready(READY_MOSTLY, READY_HIGH, delay=rng.randint(50, 400))
        elif choice < 0.06:
            tid = rng.choice(list(templates[lane]))
            old = templates[lane][tid]
            template = random_template(rng, old.entry.first, groups=old.entry.groups)
            while template.entry.root_rows > old.entry.root_rows:
                template = random_template(rng, old.entry.first, groups=old.entry.groups)
            templates[lane][tid] = template
            s.load(lane, tid, template)
        elif choice < 0.08:
            s.configure(lane, [s.seed_command(rng.randrange(16), rng.getrandbits(64)) for _ in range(rng.randint(1, 3))])
        elif choice < 0.10:
            s.message(rng.choice([64, 128, 254, rng.randrange(64)]), rng.choice([lane, 2, 300]), rng.randrange(16),
                      rng.randint(1, 3))
        elif choice < 0.15:
            s.idle(rng.randint(1, 30))
        else:
            tid = rng.choice(list(templates[lane]))
            entry = templates[lane][tid].entry
            items = []
            if entry.groups:
                for _ in range(rng.choice([0, 1, 3, 10, 30])):
                    g = rng.randrange(entry.groups + 1)
                    code = rng.random()
                    items.append(("open", g) if code < 0.2 else ("entry", g) if code < 0.95 else rng.randrange(256))
            beats = entry.root_beats if rng.random() < 0.8 else rng.randint(1, entry.root_beats + 2)
            s.message(tid, lane, rng.randrange(16), beats, items=items, gaps=rng.choice([0, 0, 0.2]))
    s.ready(READY_HIGH, READY_HIGH)
    s.drain()
    return s


CASES = [templates_case, groups_case, sessions_case, backpressure_case, workload_case, latency_case, resets_case,
         reset_sweep_case, random_case, short_records_case, lane_throughput_case,
         group_headers_case]


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = os.path.join(root, "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    for build in CASES:
        scenario = build()
        scenario.write(folder, COMMAND_LINE)
        sent = [len(e) for e in scenario.expected]
        dropped = [len(d) for d in scenario.dropped]
        print(f"{scenario.name}: {len(scenario.commands)} commands, messages per lane {sent}, "
              f"dropped per lane {dropped}")


if __name__ == "__main__":
    main()
