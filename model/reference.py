# =============================================================================
# reference.py
# Transaction-level reference model of the scatter engine
# =============================================================================

import random
from collections import deque
from dataclasses import dataclass
from typing import NamedTuple


class UnspecifiedCase(Exception):
    pass


class RaceError(Exception):
    pass


# =============================================================================
# Sizes and codes
# =============================================================================

LIST_WORDS = 512
RANK_ENTRIES = 512
RANK_WORDS = 128
PAYLOAD_ENTRIES = 16
OFFSET_MODULUS = 1 << 36
COUNTERS = 512
COUNTER_MAX = (1 << 24) - 1
MAX_COMMAND_BEATS = 8
MAX_EXPLICIT_RANKS = 8
MAX_STRIDE_COUNT = 512
EVENT_PORT_DEPTH = 2

OPCODE_DESCRIPTOR_WRITE = 1
OPCODE_ARM              = 2
OPCODE_SET              = 3
OPCODE_CONTROL_WRITE    = 4
OPCODE_RANK_WRITE       = 5
OPCODE_PAYLOAD_WRITE    = 6

KIND_EXPLICIT      = 0
KIND_STRIDE        = 1
KIND_DISSEMINATION = 2
KIND_RESERVED      = 3

EVENT_NACK_RESERVED = 0
EVENT_LIST_DONE     = 1
EVENT_NOTIFY        = 2
EVENT_DISCARD       = 3

DISCARD_TOO_LONG       = 1
DISCARD_UNKNOWN_OPCODE = 2

REGISTER_RESEND_DELAY = 0


# =============================================================================
# Bit layouts
# =============================================================================

# Each field is (name, lsb, width).

DESCRIPTOR_WRITE_LAYOUT = (("opcode", 0, 4), ("start", 16, 9))
ARM_LAYOUT = (
    ("opcode",    0,  4),
    ("counter",   16, 9),
    ("threshold", 32, 24),
    ("head",      64, 9),
    ("notify",    80, 1),
)
SET_LAYOUT = (("opcode", 0, 4), ("counter", 16, 9), ("value", 32, 24))
CONTROL_WRITE_LAYOUT = (("opcode", 0, 4), ("register", 16, 8), ("value", 32, 32))
RANK_WRITE_LAYOUT = (("opcode", 0, 4), ("start_word", 16, 7))
RANK_BEAT_LAYOUT = (("low_word", 0, 64), ("high_word", 64, 64))
RANK_WORD_LAYOUT = tuple((f"node{i}", 16 * i, 16) for i in range(4))
PAYLOAD_WRITE_LAYOUT = (("opcode", 0, 4), ("start", 16, 4))
PAYLOAD_BEAT_LAYOUT = (("low_entry", 0, 64), ("high_entry", 64, 64))
PAYLOAD_ENTRY_LAYOUT = (("offset", 0, 36), ("part_length", 36, 21))

DESCRIPTOR_COMMON = (
    ("kind",               0,  2),
    ("last",               2,  1),
    ("fence",              3,  1),
    ("destination_class",  4,  2),
    ("completion_counter", 6,  9),
    ("payload_entry",      15, 4),
    ("tag",                19, 12),
    ("base",               31, 9),
    ("group_size",         40, 10),
)
EXPLICIT_LAYOUT = (
    DESCRIPTOR_COMMON
    + (("count", 50, 4),)
    + tuple((f"rank{i}", 54 + 9 * i, 9) for i in range(MAX_EXPLICIT_RANKS))
)
STRIDE_LAYOUT = DESCRIPTOR_COMMON + (
    ("start",  50, 9),
    ("stride", 59, 9),
    ("count",  68, 10),
)
DISSEMINATION_LAYOUT = DESCRIPTOR_COMMON + (
    ("own_rank", 50, 9),
    ("distance", 59, 9),
    ("k",        68, 2),
)
KIND_LAYOUTS = {
    KIND_EXPLICIT:      EXPLICIT_LAYOUT,
    KIND_STRIDE:        STRIDE_LAYOUT,
    KIND_DISSEMINATION: DISSEMINATION_LAYOUT,
    KIND_RESERVED:      DESCRIPTOR_COMMON,
}

HEADER_LAYOUT = (
    ("node",               0,  16),
    ("rank",               16, 9),
    ("destination_class",  25, 2),
    ("completion_counter", 27, 9),
    ("descriptor_address", 36, 9),
    ("payload_entry",      45, 4),
    ("tag",                49, 12),
    ("resend",             61, 1),
    ("index",              62, 9),
    ("part_length",        71, 21),
    ("source_offset",      92, 36),
)

COUNTER_EVENT_LAYOUT = (("counter", 0, 9), ("increment", 9, 16))
ACK_LAYOUT = (("counter", 0, 9), ("count", 9, 16), ("kind", 31, 1))
NACK_LAYOUT = (("descriptor", 0, 9), ("rank", 9, 9), ("index", 18, 9), ("kind", 31, 1))

NACK_EVENT_LAYOUT = (("type", 0, 4), ("descriptor", 4, 9), ("rank", 13, 9))
LIST_EVENT_LAYOUT = (("type", 0, 4), ("counter", 4, 9), ("head", 13, 9))
DISCARD_EVENT_LAYOUT = (("type", 0, 4), ("opcode", 4, 4), ("reason", 8, 4))


def pack(layout, **values):
    word = 0
    for name, lsb, width in layout:
        value = int(values.pop(name, 0))
        if value < 0 or value >> width:
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= value << lsb
    if values:
        raise ValueError(f"no such field: {', '.join(sorted(values))}")
    return word


def unpack(layout, word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, lsb, width in layout}


def layout_mask(layout):
    return pack(layout, **{name: (1 << width) - 1 for name, _, width in layout})


# =============================================================================
# Host commands
# =============================================================================

# A beat is (tdata, tlast). A command is a list of beats, tlast on the final one.

def frame(words):
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def descriptor_write(start, descriptors):
    descriptors = list(descriptors)
    if len(descriptors) > MAX_COMMAND_BEATS - 1:
        raise ValueError("a descriptor write carries at most seven descriptors")
    return frame([pack(DESCRIPTOR_WRITE_LAYOUT, opcode=OPCODE_DESCRIPTOR_WRITE, start=start)] + descriptors)


def arm(counter, threshold, head, notify=False):
    return frame([pack(ARM_LAYOUT, opcode=OPCODE_ARM, counter=counter, threshold=threshold,
                       head=head, notify=int(notify))])


def set_counter(counter, value):
    return frame([pack(SET_LAYOUT, opcode=OPCODE_SET, counter=counter, value=value)])


def control_write(register, value):
    return frame([pack(CONTROL_WRITE_LAYOUT, opcode=OPCODE_CONTROL_WRITE, register=register, value=value)])


def rank_word(nodes):
    nodes = list(nodes)
    if len(nodes) != 4:
        raise ValueError("a rank table word holds four node IDs")
    return pack(RANK_WORD_LAYOUT, **{f"node{i}": node for i, node in enumerate(nodes)})


def rank_write(start_word, words):
    words = list(words)
    if len(words) % 2 or len(words) > 2 * (MAX_COMMAND_BEATS - 1):
        raise ValueError("a rank write carries an even number of words, at most fourteen")
    beats = [pack(RANK_WRITE_LAYOUT, opcode=OPCODE_RANK_WRITE, start_word=start_word)]
    for index in range(0, len(words), 2):
        beats.append(pack(RANK_BEAT_LAYOUT, low_word=words[index], high_word=words[index + 1]))
    return frame(beats)


def payload_entry(offset, part_length, ignored=0):
    return pack(PAYLOAD_ENTRY_LAYOUT, offset=offset, part_length=part_length) | ignored << 57


def payload_write(start, entries):
    entries = list(entries)
    if len(entries) % 2 or len(entries) > 2 * (MAX_COMMAND_BEATS - 1):
        raise ValueError("a payload write carries an even number of entries, at most fourteen")
    beats = [pack(PAYLOAD_WRITE_LAYOUT, opcode=OPCODE_PAYLOAD_WRITE, start=start)]
    for index in range(0, len(entries), 2):
        beats.append(pack(PAYLOAD_BEAT_LAYOUT, low_entry=entries[index], high_entry=entries[index + 1]))
    return frame(beats)


def split_commands(beats):
    commands = []
    current = []
    for data, last in beats:
        if data < 0 or data >> 128:
            raise ValueError("a command beat is 128 bits")
        current.append(data)
        if last:
            commands.append(current)
            current = []
    if current:
        raise UnspecifiedCase("the final command has no last beat")
    return commands


# =============================================================================
# Descriptors
# =============================================================================

def _descriptor(kind, layout, fields):
    return pack(layout, kind=kind, **fields)


def explicit_descriptor(ranks, count=None, **common):
    ranks = list(ranks)
    if count is None:
        count = len(ranks)
    fields = dict(common, count=count)
    fields.update({f"rank{i}": rank for i, rank in enumerate(ranks)})
    return _descriptor(KIND_EXPLICIT, EXPLICIT_LAYOUT, fields)


def stride_descriptor(start, stride, count, **common):
    return _descriptor(KIND_STRIDE, STRIDE_LAYOUT, dict(common, start=start, stride=stride, count=count))


def dissemination_descriptor(own_rank, distance, k, **common):
    return _descriptor(KIND_DISSEMINATION, DISSEMINATION_LAYOUT,
                       dict(common, own_rank=own_rank, distance=distance, k=k))


def reserved_descriptor(**common):
    return _descriptor(KIND_RESERVED, DESCRIPTOR_COMMON, common)


def decode_descriptor(word):
    kind = word & 3
    return unpack(KIND_LAYOUTS[kind], word)


def destinations(word):
    fields = decode_descriptor(word)
    kind = fields["kind"]
    size = fields["group_size"]

    # Operands and destination count
    if kind == KIND_EXPLICIT:
        count = min(fields["count"], MAX_EXPLICIT_RANKS)
        operands = [fields[f"rank{i}"] for i in range(count)]
    elif kind == KIND_STRIDE:
        count = fields["count"]
        operands = [fields["start"], fields["stride"]]
    elif kind == KIND_DISSEMINATION:
        count = fields["k"]
        operands = [fields["own_rank"], fields["distance"]]
    else:
        return []
    if count == 0:
        return []

    # Host rules
    if kind == KIND_STRIDE and count > MAX_STRIDE_COUNT:
        raise UnspecifiedCase(f"stride count {count} above {MAX_STRIDE_COUNT}")
    if not 1 <= size <= RANK_ENTRIES:
        raise UnspecifiedCase(f"group size {size} outside 1..{RANK_ENTRIES}")
    if any(operand >= size for operand in operands):
        raise UnspecifiedCase(f"rank operand not below the group size {size}")

    # Destination ranks in generation order
    if kind == KIND_EXPLICIT:
        return operands
    if kind == KIND_STRIDE:
        start, stride = operands
        return [(start + j * stride) % size for j in range(count)]
    own, distance = operands
    return [(own + j * distance) % size for j in range(1, count + 1)]


def indexed_destinations(word):
    # The index is the position in the sequence, so j - 1 for dissemination
    return list(enumerate(destinations(word)))


def split_stride(word):
    fields = decode_descriptor(word)
    if fields["kind"] != KIND_STRIDE or fields["count"] <= MAX_EXPLICIT_RANKS:
        return [word]
    size = fields["group_size"]
    common = {name: fields[name] for name, _, _ in DESCRIPTOR_COMMON if name != "kind"}
    doubled = (2 * fields["stride"]) % size
    count = fields["count"]
    even = stride_descriptor(fields["start"], doubled, (count + 1) // 2, **common)
    odd = stride_descriptor((fields["start"] + fields["stride"]) % size, doubled, count // 2, **common)
    return [even, odd]


# =============================================================================
# Headers, counter events, acks and host events
# =============================================================================

def source_offset(entry, index):
    return (entry["offset"] + index * entry["part_length"]) % OFFSET_MODULUS


def build_header(descriptor, address, rank, index, node, entry, resend=False):
    fields = decode_descriptor(descriptor)
    entry = unpack(PAYLOAD_ENTRY_LAYOUT, entry)
    return pack(HEADER_LAYOUT,
                node=node,
                rank=rank,
                destination_class=fields["destination_class"],
                completion_counter=fields["completion_counter"],
                descriptor_address=address,
                payload_entry=fields["payload_entry"],
                tag=fields["tag"],
                resend=int(resend),
                index=index,
                part_length=entry["part_length"],
                source_offset=source_offset(entry, index))


def decode_header(word):
    if word < 0 or word >> 128:
        raise ValueError("a header is 128 bits")
    return unpack(HEADER_LAYOUT, word)


def counter_event(counter, increment):
    return pack(COUNTER_EVENT_LAYOUT, counter=counter, increment=increment)


def decode_counter_event(word):
    return unpack(COUNTER_EVENT_LAYOUT, word)


def ack_word(counter, count=1):
    return pack(ACK_LAYOUT, counter=counter, count=count, kind=0)


def nack_word(descriptor, rank, index):
    return pack(NACK_LAYOUT, descriptor=descriptor, rank=rank, index=index, kind=1)


def decode_ack(word):
    if word >> 31 & 1:
        return unpack(NACK_LAYOUT, word)
    return unpack(ACK_LAYOUT, word)


def nack_reserved_event(descriptor, rank):
    return pack(NACK_EVENT_LAYOUT, type=EVENT_NACK_RESERVED, descriptor=descriptor, rank=rank)


def list_done_event(counter, head):
    return pack(LIST_EVENT_LAYOUT, type=EVENT_LIST_DONE, counter=counter, head=head)


def notify_event(counter, head):
    return pack(LIST_EVENT_LAYOUT, type=EVENT_NOTIFY, counter=counter, head=head)


def discard_event(opcode, reason):
    return pack(DISCARD_EVENT_LAYOUT, type=EVENT_DISCARD, opcode=opcode, reason=reason)


def decode_host_event(word):
    layouts = {
        EVENT_NACK_RESERVED: NACK_EVENT_LAYOUT,
        EVENT_LIST_DONE:     LIST_EVENT_LAYOUT,
        EVENT_NOTIFY:        LIST_EVENT_LAYOUT,
        EVENT_DISCARD:       DISCARD_EVENT_LAYOUT,
    }
    layout = layouts.get(word & 0xF)
    if layout is None:
        raise ValueError(f"host event type {word & 0xF} is not defined")
    if word & ~layout_mask(layout):
        raise ValueError("host event has bits set outside its fields")
    return unpack(layout, word)


# =============================================================================
# Engine state and transactions
# =============================================================================

@dataclass
class CounterWord:
    value: int = 0
    threshold: int = 0
    head: int = 0
    armed: bool = False
    notify: bool = False


@dataclass
class HeaderJob:
    descriptor: int
    address: int
    rank: int
    index: int
    entry: int
    resend: bool


class ScatterEngine:

    def __init__(self):
        self.list_ram = [None] * LIST_WORDS
        self.rank_table = [None] * RANK_ENTRIES
        self.payload_table = [None] * PAYLOAD_ENTRIES
        self.counters = [CounterWord() for _ in range(COUNTERS)]
        self.resend_delay = 0
        self.fire_queue = deque()
        self.lists = []
        self.jobs = []
        self.nacks = deque()
        self.acks = deque()
        self.headers = []
        self.host_events = []
        self.optional_host_events = []
        self.touched = set()

    def idle(self):
        return not (self.fire_queue or self.lists or self.jobs or self.nacks or self.acks)

    # Command decoder

    def execute_command(self, words):
        opcode = words[0] & 0xF
        if len(words) > MAX_COMMAND_BEATS:
            self.host_events.append(discard_event(opcode, DISCARD_TOO_LONG))
            return

        if opcode == OPCODE_DESCRIPTOR_WRITE:
            start = unpack(DESCRIPTOR_WRITE_LAYOUT, words[0])["start"]
            for offset, descriptor in enumerate(words[1:]):
                self.list_ram[(start + offset) % LIST_WORDS] = descriptor
        elif opcode == OPCODE_ARM:
            fields = unpack(ARM_LAYOUT, words[0])
            self.update_counter(fields["counter"], arm=fields)
        elif opcode == OPCODE_SET:
            fields = unpack(SET_LAYOUT, words[0])
            self.update_counter(fields["counter"], value=fields["value"])
        elif opcode == OPCODE_CONTROL_WRITE:
            fields = unpack(CONTROL_WRITE_LAYOUT, words[0])
            if fields["register"] == REGISTER_RESEND_DELAY:
                self.resend_delay = fields["value"] & 0xFFFF
        elif opcode == OPCODE_RANK_WRITE:
            start = unpack(RANK_WRITE_LAYOUT, words[0])["start_word"]
            for beat, data in enumerate(words[1:]):
                halves = unpack(RANK_BEAT_LAYOUT, data)
                self.write_rank_word(start + 2 * beat, halves["low_word"])
                self.write_rank_word(start + 2 * beat + 1, halves["high_word"])
        elif opcode == OPCODE_PAYLOAD_WRITE:
            start = unpack(PAYLOAD_WRITE_LAYOUT, words[0])["start"]
            for beat, data in enumerate(words[1:]):
                halves = unpack(PAYLOAD_BEAT_LAYOUT, data)
                self.write_payload_entry(start + 2 * beat, halves["low_entry"])
                self.write_payload_entry(start + 2 * beat + 1, halves["high_entry"])
        else:
            self.host_events.append(discard_event(opcode, DISCARD_UNKNOWN_OPCODE))

    def write_rank_word(self, word_address, data):
        word_address %= RANK_WORDS
        nodes = unpack(RANK_WORD_LAYOUT, data)
        for i in range(4):
            self.rank_table[4 * word_address + i] = nodes[f"node{i}"]

    def write_payload_entry(self, entry, data):
        self.payload_table[entry % PAYLOAD_ENTRIES] = data & layout_mask(PAYLOAD_ENTRY_LAYOUT)

    def read_payload_entry(self, descriptor):
        number = decode_descriptor(descriptor)["payload_entry"]
        entry = self.payload_table[number]
        if entry is None:
            raise UnspecifiedCase(f"payload entry {number} read before it was written")
        return entry

    # Counter pipeline

    def update_counter(self, number, add=0, arm=None, value=None):
        counter = self.counters[number]
        self.touched.add(number)
        if arm is not None:
            counter.threshold = arm["threshold"]
            counter.head = arm["head"]
            counter.notify = bool(arm["notify"])
            counter.armed = True
        if value is not None:
            counter.value = value
        counter.value = min(counter.value + add, COUNTER_MAX)

        if counter.armed and counter.value >= counter.threshold:
            counter.armed = False
            self.fire_queue.append((counter.head, number))
            if counter.notify:
                self.host_events.append(notify_event(number, counter.head))

    def counter_event(self, word):
        fields = decode_counter_event(word)
        self.update_counter(fields["counter"], add=fields["increment"])

    def ack(self, word):
        fields = decode_ack(word)
        if fields["kind"]:
            self.nacks.append((fields["descriptor"], fields["rank"], fields["index"]))
        else:
            self.update_counter(fields["counter"], add=fields["count"])

    # List scheduler and lanes

    def start_list(self):
        head, counter = self.fire_queue.popleft()
        self.lists.append([head, head, counter])

    def read_descriptor(self, index):
        cursor = self.lists[index]
        address, head, counter = cursor
        descriptor = self.list_ram[address]
        if descriptor is None:
            raise UnspecifiedCase(f"list address {address} read before it was written")
        # The payload entry is taken as it stands at the hand-off to a lane
        targets = indexed_destinations(descriptor)
        if targets:
            entry = self.read_payload_entry(descriptor)
        for position, rank in targets:
            self.jobs.append(HeaderJob(descriptor, address, rank, position, entry, False))

        if decode_descriptor(descriptor)["last"] or address == LIST_WORDS - 1:
            self.host_events.append(list_done_event(counter, head))
            del self.lists[index]
        else:
            cursor[0] = address + 1

    def resend(self):
        address, rank, index = self.nacks.popleft()
        descriptor = self.list_ram[address]
        if descriptor is None:
            raise UnspecifiedCase(f"nack names list address {address}, never written")
        # A reserved descriptor, as read here, sends no header and reports the nack instead
        if decode_descriptor(descriptor)["kind"] == KIND_RESERVED:
            self.host_events.append(nack_reserved_event(address, rank))
            return
        entry = self.read_payload_entry(descriptor)
        self.jobs.append(HeaderJob(descriptor, address, rank, index, entry, True))

    def send_header(self, index):
        job = self.jobs.pop(index)
        base = decode_descriptor(job.descriptor)["base"]
        entry = (base + job.rank) % RANK_ENTRIES
        node = self.rank_table[entry]
        if node is None:
            raise UnspecifiedCase(f"rank table entry {entry} read before it was written")
        header = build_header(job.descriptor, job.address, job.rank, job.index, node, job.entry, job.resend)
        self.headers.append(header)

        # Testbench auto-ack
        if not job.resend:
            self.acks.append(ack_word(decode_header(header)["completion_counter"], 1))
        return header

    def deliver_ack(self):
        self.ack(self.acks.popleft())

    # Resets of one domain alone

    def core_reset(self, taken, offered):
        # taken holds the host events that the host has taken, offered those in
        # the host event port's two registers. Both are kept, and every other
        # event raised before the reset may or may not be posted.
        self.keep_host_events(taken, offered)
        self.counters = [CounterWord() for _ in range(COUNTERS)]
        self.resend_delay = 0
        self.fire_queue.clear()
        self.lists.clear()
        self.jobs.clear()
        self.nacks.clear()
        self.acks.clear()

    def host_reset(self, taken):
        # The core keeps its state. Events not yet taken were in a FIFO, which is
        # emptied, or still in the core, which posts them after the reset.
        self.keep_host_events(taken, ())

    def keep_host_events(self, taken, offered):
        offered = list(offered)
        if len(offered) > EVENT_PORT_DEPTH:
            raise ValueError(f"the host event port holds at most {EVENT_PORT_DEPTH} events")
        kept = list(taken) + offered
        rest = list(self.host_events)
        for event in kept:
            if event not in rest:
                raise ValueError(f"host event {event:#x} was not raised")
            rest.remove(event)
        self.host_events = kept
        self.optional_host_events += rest


# =============================================================================
# Case playback
# =============================================================================

class Outcome(NamedTuple):
    headers: tuple
    host_events: tuple


EAGER = "eager"
LAZY = "lazy"

# Priority orders of the two fixed schedules. Eager finishes every consequence
# of a command or event before the next is taken, lazy takes every input first.
PRIORITIES = {
    EAGER: ("ack", "header", "resend", "descriptor", "list", "nack", "event", "command"),
    LAZY:  ("command", "event", "nack", "list", "descriptor", "resend", "header", "ack"),
}


def run_case(beats, events, schedule=EAGER, engine=None, nacks=()):
    if engine is None:
        engine = ScatterEngine()
    commands = deque(split_commands(beats))
    events = deque(events)
    nacks = deque(nacks)
    event_phase = False
    nack_phase = False
    chooser = random.Random(schedule) if isinstance(schedule, int) else None

    while True:
        # Events start once the commands are taken and the engine is idle
        if not commands and not event_phase and engine.idle():
            event_phase = True

        # Nacks start once the counter events are taken and the engine is idle again
        if event_phase and not events and not nack_phase and engine.idle():
            nack_phase = True

        choices = {}
        if commands:
            choices["command"] = 1
        if event_phase and events:
            choices["event"] = 1
        if nack_phase and nacks:
            choices["nack"] = 1
        if engine.fire_queue:
            choices["list"] = 1
        if engine.lists:
            choices["descriptor"] = len(engine.lists)
        if engine.nacks:
            choices["resend"] = 1
        if engine.jobs:
            choices["header"] = len(engine.jobs)
        if engine.acks:
            choices["ack"] = 1
        if not choices:
            break

        if chooser is None:
            action = next(name for name in PRIORITIES[schedule] if name in choices)
            index = 0 if schedule == EAGER else choices[action] - 1
        else:
            action = chooser.choice(sorted(choices))
            index = chooser.randrange(choices[action])

        if action == "command":
            engine.execute_command(commands.popleft())
        elif action == "event":
            engine.counter_event(events.popleft())
        elif action == "nack":
            engine.ack(nacks.popleft())
        elif action == "list":
            engine.start_list()
        elif action == "descriptor":
            engine.read_descriptor(index)
        elif action == "resend":
            engine.resend()
        elif action == "header":
            engine.send_header(index)
        else:
            engine.deliver_ack()

    return Outcome(tuple(sorted(engine.headers)), tuple(sorted(engine.host_events)))


def expected_outcome(beats, events, seeds=range(32), nacks=()):
    # The outcome must not depend on how inputs and internal work interleave,
    # so every case is played under both fixed schedules and many random ones.
    reference = run_case(beats, events, EAGER, nacks=nacks)
    for schedule in [LAZY, *seeds]:
        outcome = run_case(beats, events, schedule, nacks=nacks)
        if outcome != reference:
            raise RaceError(f"outcome depends on the interleaving (schedule {schedule!r})")
    return reference
