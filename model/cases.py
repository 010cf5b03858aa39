# Bench case builder

import random

from order_encoder import (BEAT_BYTES, check_template, CONFIG_TEMPLATE, COMMAND_DIRECTORY, COMMAND_ROW, COMMAND_SEED,
                           Descriptor, Encoder, Entry, ITEM_OPEN, copy, row_word, sequence, timestamp)

LANES = 2

# Command file layout: op, flags, tag, arg, ts, data (400 bits a line)
OP_END = 0x00
OP_BEAT = 0x01
OP_IDLE = 0x02
OP_DRAIN = 0x03
OP_READY = 0x04
OP_RESET = 0x05
OP_WINDOW = 0x06
OP_SYNC = 0x07
OP_NOTE = 0x08

BEAT_LAST = 0x01
BEAT_FIRST = 0x02
BEAT_UNGROUPED_LATENCY = 0x04
BEAT_GROUP_LATENCY = 0x08

# A measured last beat carries its expected latency, exact unless this bit makes it a bound
LATENCY_AT_MOST = 0x100

# A record shorter than its root part is illegal input, outside the latency bound and its figure
LATENCY_ILLEGAL = 0x200

READY_LOW = 0
READY_HIGH = 1
READY_RANDOM = 2
READY_MOSTLY = 3
READY_UNTIL = 4

RESET_CORE = 0x01
RESET_MAC = 0x02

# Expected file layout: flags, message, keep, data (312 bits a line)
EXPECT_LAST = 0x01
EXPECT_FIRST = 0x02
EXPECT_OPTIONAL = 0x04
EXPECT_CUT = 0x08
EXPECT_FOLLOW = 0x10
EXPECT_END = 0x80


class Template:
    """A template's rows and directory fields, placed at row `first`."""

    def __init__(self, first, beats, root_bytes, root_rows, groups=(), version=0):
        self.root_rows = [list(r) for r in root_rows]
        self.groups = [(block, list(slots)) for block, slots in groups]
        self.entry = Entry(first=first, root_rows=len(self.root_rows), root_beats=beats,
                           root_bytes=root_bytes, groups=len(self.groups), version=version)

    def row_words(self):
        words = [row_word(r) for r in self.root_rows]
        for block, slots in self.groups:
            slots = list(slots) or [Descriptor()]
            first = slots[0]
            slots[0] = Descriptor(first.src, first.length, first.dst, first.kind, block)
            words.append(row_word(slots))
        return words

    def moved(self, first):
        return Template(first, self.entry.root_beats, self.entry.root_bytes, self.root_rows, self.groups,
                        self.entry.version)


def latest_source(beats, rows, index):
    """The latest source beat that root row `index` may draw on (rules 2 and 6)."""
    return min(beats - 1, index + 4 + beats - rows)


def worst_root(beats, root_bytes=None, rows_count=None):
    """D = 4 Nr slots: row r writes destination beat r from source beat r and the latest beat allowed."""
    if root_bytes is None:
        root_bytes = 32 * beats - 8
    if rows_count is None:
        rows_count = beats
    message_beats = -(-(8 + root_bytes) // BEAT_BYTES)
    rows = []
    for r in range(rows_count):
        dst_beat = min(r, message_beats - 1)
        a, b = r, latest_source(beats, rows_count, r)
        base = 32 * dst_beat
        if r == 0:
            rows.append([sequence(base + 8), timestamp(base + 16),
                         copy(32 * a + 4, 4, base + 24), copy(32 * b + 12, 4, base + 28)])
        elif dst_beat == r:
            rows.append([copy(32 * a + 0, 8, base + 0), copy(32 * b + 8, 8, base + 8),
                         copy(32 * a + 16, 8, base + 16), copy(32 * b + 24, 8, base + 24)])
        else:
            rows.append([copy(32 * a + 1, 1, base + 7), copy(32 * b + 2, 1, base + 6),
                         copy(32 * a + 3, 1, base + 5), copy(32 * b + 5, 1, base + 4)])
    return rows


def random_template(rng, first, beats=None, root_bytes=None, groups=None, version=None, rows_count=None):
    """Return a legal template with fields that never overlap."""
    while True:
        template = random_layout(rng, first, beats, root_bytes, groups, version, rows_count)
        rows = [None] * 128
        for offset, word in enumerate(template.row_words()):
            rows[(first + offset) % 128] = word
        reason = check_template(template.entry, rows)
        if reason is None or reason == "rule 1: row range":
            return template


def random_layout(rng, first, beats, root_bytes, groups, version, rows_count=None):
    beats = beats or rng.randint(1, 8)
    if root_bytes is None:
        root_bytes = rng.randint(0, min(248, 32 * beats - 8))
    message_beats = -(-(8 + root_bytes) // BEAT_BYTES)
    assert message_beats <= beats
    if rows_count is None:
        rows_count = rng.randint(message_beats, beats)
    targets = sorted(list(range(message_beats)) + [rng.randrange(message_beats)
                                                  for _ in range(rows_count - message_beats)])
    used = set()
    rows = []
    special = [1, 2]
    rng.shuffle(special)
    for dst_beat in targets:
        sources = rng.sample(range(beats), min(beats, rng.choice([1, 2, 2])))
        slots = []
        for _ in range(rng.randint(1, 4)):
            for _ in range(8):
                kind = 0
                if special and rng.random() < 0.4:
                    kind = special[-1]
                length = 8 if kind else rng.choice([1, 2, 3, 4, 5, 8, 12, 16, 32])
                start = rng.randint(0, 32 - length)
                dst = 32 * dst_beat + start
                span = set(range(dst, dst + length))
                if span & used:
                    continue
                used |= span
                if kind:
                    special.pop()
                    slots.append(Descriptor(length=8, dst=dst, kind=kind))
                else:
                    src_beat = rng.choice(sources)
                    src = 32 * src_beat + rng.randint(0, 32 - length)
                    slots.append(copy(src, length, dst))
                break
        if not slots:
            for offset in range(32):
                if 32 * dst_beat + offset not in used:
                    used.add(32 * dst_beat + offset)
                    slots.append(copy(32 * sources[0], 1, 32 * dst_beat + offset))
                    break
        slots += [Descriptor()] * (4 - len(slots))
        rng.shuffle(slots)
        rows.append(slots)
    if groups is None:
        groups = rng.choice([0, 0, 1, 2, 3, 8])
    group_rows = [random_group_row(rng) for _ in range(groups)]
    if version is None:
        version = rng.randrange(1 << 16)
    return Template(first, beats, root_bytes, rows, group_rows, version)


def random_group_row(rng, block=None):
    if block is None:
        block = rng.choice([0, 1, 4, 7, 12, 16, 24, 31, 32])
    used = set()
    slots = []
    for _ in range(rng.randint(0, 4)):
        if block == 0:
            break
        length = rng.randint(1, block)
        dst = rng.randint(0, block - length)
        span = set(range(dst, dst + length))
        if span & used:
            continue
        used |= span
        slots.append(copy(rng.randint(0, 32 - length), length, dst))
    slots += [Descriptor()] * (4 - len(slots))
    return block, slots


def write_latency(template):
    """Edges from the last root beat to the last beat's write, beats on consecutive edges, idle lane."""
    entry = template.entry
    accept = [s - (entry.root_beats - 1) for s in range(entry.root_beats)]
    passed = None
    for i, row in enumerate(template.root_rows):
        sources = [s.src >> 5 for s in row if s.length and s.kind == 0]
        highest = max(sources) if sources else 0
        candidates = [accept[0] + 4 + i, accept[highest] + 1]
        if passed is not None:
            candidates.append(passed + 1)
        passed = max(candidates)
    passed = max(passed, accept[-1] + 1)
    return passed + 4


GROUP_TAKE_CYCLES = 8
GROUP_HEADER_CYCLES = 5


class Scenario:
    def __init__(self, name, seed, title):
        self.name = name
        self.title = title
        self.rng = random.Random(seed)
        self.encoder = Encoder(LANES)
        self.commands = []
        self.expected = [[] for _ in range(LANES)]
        self.dropped = [[] for _ in range(LANES)]
        self.ts = self.rng.getrandbits(64)

    # stream primitives

    def beat_bytes(self, fill=None):
        return bytearray(self.rng.getrandbits(8) for _ in range(BEAT_BYTES)) if fill is None else bytearray(fill)

    def emit(self, op, flags=0, tag=0, arg=0, ts=0, data=bytes(BEAT_BYTES)):
        self.commands.append((op, flags, tag, arg, ts, bytes(data)))

    def note(self, text):
        label = text.encode()[:BEAT_BYTES]
        self.emit(OP_NOTE, data=label + bytes(BEAT_BYTES - len(label)))
        self.commands[-1] = self.commands[-1] + (text,)

    def idle(self, cycles):
        if cycles:
            self.emit(OP_IDLE, arg=cycles)

    def drain(self, settle=0):
        marks = [len(e) for e in self.expected]
        self.emit(OP_DRAIN, arg=lambda: self.kept(0, marks[0]) | self.kept(1, marks[1]) << 16, tag=settle)

    def ready(self, lane0, lane1, until=(0, 0), delay=0):
        """Set eg_tready modes, `delay` core cycles from now. `until` counts beats from here."""
        marks = [len(e) for e in self.expected]
        tag = lambda: (self.beats_before(0, marks[0]) + until[0]) | (self.beats_before(1, marks[1]) + until[1]) << 16
        self.emit(OP_READY, flags=1 if delay else 0, arg=lane0 | lane1 << 4, tag=tag, ts=delay)

    def reset(self, core, mac, core_ps=0, mac_ps=0, mac_delay_ps=0):
        """Apply resets (0 ps for the minimum length) and run on at once."""
        self.emit(OP_RESET, flags=(RESET_CORE if core else 0) | (RESET_MAC if mac else 0), tag=core_ps, arg=mac_ps,
                  ts=mac_delay_ps)
        if core:
            self.encoder.reset_core()

    def sync(self):
        self.emit(OP_SYNC)

    def kept(self, lane, mark):
        return sum(1 for m in self.expected[lane][:mark] if not getattr(m, "lost", False))

    def beats_before(self, lane, mark):
        total = 0
        for m in self.expected[lane][:mark]:
            if getattr(m, "lost", False):
                continue
            total += getattr(m, "cut_after", None) or len(m.beats())
        return total

    def lose(self, message):
        """The specification drops this message at a reset."""
        message.lost = True

    def optional(self, message):
        """The message may leave whole, or not at all, or be cut by a mac reset."""
        message.expect_flags = EXPECT_OPTIONAL

    def follow(self, message):
        """The message must start in the cycle after the one before it ends."""
        message.expect_flags = EXPECT_FOLLOW

    def cut(self, message, after):
        """The message is cut by a mac reset after `after` beats."""
        message.expect_flags = EXPECT_CUT
        message.cut_after = after

    def record(self, beats, ts=None, measure=0, gaps=0, latency=None, spacing=0, interrupt=None):
        """Send one record and pass it to the model. Return its Message or None.

        `spacing` idle cycles follow every beat but the last, and interrupt[n]() runs after beat n, so that a
        reset can fall inside the record."""
        if ts is None:
            self.ts = (self.ts + self.rng.randint(1, 5000)) & ((1 << 64) - 1)
            ts = self.ts
        message = self.encoder.record(beats, ts)
        tag = 0
        if message is not None:
            lane = message.lane
            if message.dropped:
                self.dropped[lane].append(message)
            else:
                # tag: lane, then the item count (grouped) or beat count (ungrouped), then the message number
                mark = len(self.expected[lane])
                count = message.instances + message.entries if message.grouped else len(beats)
                tag = (lambda lane=lane, mark=mark, count=count: lane << 31 | count << 16 | self.kept(lane, mark))
                self.expected[lane].append(message)
        for index, beat in enumerate(beats):
            flags = 0
            if index == 0:
                flags |= BEAT_FIRST
            if index == len(beats) - 1:
                flags |= BEAT_LAST | measure
            # a measured last beat carries its expected latency instead of random tkeep bits
            keep = latency if measure and index == len(beats) - 1 else self.rng.getrandbits(32)
            self.emit(OP_BEAT, flags, tag, keep, ts if index == 0 else 0, beat)
            if gaps and index + 1 < len(beats) and self.rng.random() < gaps:
                self.idle(self.rng.randint(1, 3))
            if spacing and index + 1 < len(beats):
                self.idle(spacing)
            if interrupt and index in interrupt:
                interrupt[index]()
        return message

    # records

    def header(self, template, lane, session, fill=None):
        beat = self.beat_bytes(fill)
        beat[0] = template
        beat[1] = self.rng.getrandbits(8)
        session_id = lane << 7 | session
        beat[2] = session_id & 0xFF
        beat[3] = session_id >> 8
        return beat

    def message(self, template, lane, session, beats, items=(), root=None, **kw):
        """A message record: `beats` root beats then one beat per group item."""
        record = [self.header(template, lane, session)]
        for _ in range(beats - 1):
            record.append(self.beat_bytes())
        if root is not None:
            record = root(record)
        for item in items:
            record.append(self.item(item))
        return self.record(record, **kw)

    def item(self, item):
        beat = self.beat_bytes()
        if isinstance(item, tuple):
            kind, g = item
            beat[0] = (ITEM_OPEN | g) if kind == "open" else g if kind == "entry" else kind
        else:
            beat[0] = item
        return beat

    # configuration

    def config_header(self, lane):
        beat = self.beat_bytes()
        beat[0] = CONFIG_TEMPLATE
        session_id = lane << 7 | self.rng.randrange(128)
        beat[2] = session_id & 0xFF
        beat[3] = session_id >> 8
        return beat

    def command(self, code, address, high_bits=True):
        beat = self.beat_bytes()
        beat[0] = code
        if high_bits:
            address |= self.rng.randrange(512) << 7
        beat[2] = address & 0xFF
        beat[3] = (address >> 8) & 0xFF
        return beat

    def row_command(self, row, word):
        beat = self.command(COMMAND_ROW, row)
        beat[16:32] = word.to_bytes(16, "little")
        return beat

    def directory_command(self, template, entry):
        beat = self.command(COMMAND_DIRECTORY, template)
        beat[2] = template | (self.rng.randrange(4) << 6)
        beat[16] = entry.first
        beat[17] = entry.root_rows
        beat[18] = entry.root_beats
        beat[19] = entry.root_bytes
        beat[20] = entry.groups
        beat[22] = entry.version & 0xFF
        beat[23] = entry.version >> 8
        return beat

    def seed_command(self, session, value):
        beat = self.command(COMMAND_SEED, session)
        beat[8:16] = value.to_bytes(8, "little")
        return beat

    def nop_command(self):
        return self.command(self.rng.choice([0, 4, 5, 0x7F, 0xFF]), self.rng.randrange(1 << 16), False)

    def configure(self, lane, commands, **kw):
        return self.record([self.config_header(lane)] + list(commands), **kw)

    def load(self, lane, template_id, template, extra=(), refused=False):
        commands = [self.row_command(template.entry.first + i, w) for i, w in enumerate(template.row_words())]
        commands.append(self.directory_command(template_id, template.entry))
        self.configure(lane, commands + list(extra))
        reason = self.encoder.lanes[lane].refusals[-1][1]
        assert bool(reason) == refused, (template_id, reason)
        return reason

    def seed(self, lane, sessions, value=None):
        commands = []
        for session in sessions:
            commands.append(self.seed_command(session, self.rng.getrandbits(64) if value is None else value))
        self.configure(lane, commands)

    # output

    def write(self, folder, command_line):
        first = f"// Generated by {command_line}; do not edit"
        with open(f"{folder}/{self.name}.commands.hex", "w") as out:
            out.write(first + "\n")
            out.write(f"// {self.title}\n")
            for command in self.commands:
                op, flags, tag, arg, ts, data = command[:6]
                tag = tag() if callable(tag) else tag
                arg = arg() if callable(arg) else arg
                if len(command) > 6:
                    out.write(f"// {command[6]}\n")
                word = int.from_bytes(data, "little") | ts << 256 | arg << 320 | tag << 352 | flags << 384 \
                    | op << 392
                out.write(f"{word:0100x}\n")
            out.write(f"{0:0100x}\n")
        for lane in range(LANES):
            with open(f"{folder}/{self.name}.lane{lane}.hex", "w") as out:
                out.write(first + "\n")
                kept = [m for m in self.expected[lane] if not getattr(m, "lost", False)]
                for number, message in enumerate(kept):
                    out.write(f"// message {number} record {message.record} session {message.session} "
                              f"sequence {message.sequence:#x} bytes {len(message.data)}"
                              f"{' optional' if getattr(message, 'expect_flags', 0) == EXPECT_OPTIONAL else ''}"
                              f"{' cut' if getattr(message, 'expect_flags', 0) == EXPECT_CUT else ''}\n")
                    beats = message.beats()
                    for index, (data, keep, last) in enumerate(beats):
                        flags = (EXPECT_LAST if last else 0) | (EXPECT_FIRST if index == 0 else 0) \
                            | getattr(message, "expect_flags", 0)
                        word = int.from_bytes(data, "little") | keep << 256 | (number & 0xFFFF) << 288 \
                            | flags << 304
                        out.write(f"{word:078x}\n")
                out.write(f"{EXPECT_END << 304:078x}\n")
