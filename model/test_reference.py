# =============================================================================
# test_reference.py
# Hand-computed checks of the scatter engine reference model
# =============================================================================

from collections import deque

import pytest

import generate_cases
import reference as ref

# Rank table used by most tests: entry e holds node ID 0x4000 + e
NODE_BASE = 0x4000

# Payload table used by most tests: entry p holds offset 0x1000 * p and part length 0x10 + p
PLAIN_PAYLOAD = [ref.payload_entry(0x1000 * p, 0x10 + p) for p in range(ref.PAYLOAD_ENTRIES)]


def plain_table():
    beats = []
    for first in range(0, ref.RANK_WORDS, 14):
        count = min(14, ref.RANK_WORDS - first)
        words = [ref.rank_word(NODE_BASE + 4 * word + i for i in range(4)) for word in range(first, first + count)]
        beats += ref.rank_write(first, words)
    beats += ref.payload_write(0, PLAIN_PAYLOAD[:14])
    beats += ref.payload_write(14, PLAIN_PAYLOAD[14:])
    return beats


def fields(header):
    decoded = ref.decode_header(header)
    return (decoded["node"], decoded["rank"], decoded["destination_class"], decoded["completion_counter"],
            decoded["descriptor_address"], decoded["tag"], decoded["resend"])


def payload_fields(header):
    decoded = ref.decode_header(header)
    return (decoded["payload_entry"], decoded["index"], decoded["part_length"], decoded["source_offset"])


def play(beats, events=()):
    outcome = ref.expected_outcome(plain_table() + beats, [ref.counter_event(*e) for e in events], seeds=range(8))
    return sorted(fields(h) for h in outcome.headers), sorted(outcome.host_events)


def play_payload(beats, events=()):
    outcome = ref.expected_outcome(plain_table() + beats, [ref.counter_event(*e) for e in events], seeds=range(8))
    return sorted(fields(h) + payload_fields(h) for h in outcome.headers)


def fire_one(descriptor, address=5, counter=1):
    return play(ref.descriptor_write(address, [descriptor]) + ref.arm(counter, 1, address), [(counter, 1)])


# =============================================================================
# Encodings
# =============================================================================

def test_header_bit_exact():
    descriptor = ref.explicit_descriptor([5], destination_class=2, completion_counter=17, payload_entry=0xB,
                                         tag=0xEEF, group_size=8)
    entry = ref.payload_entry(0x123456789, 0x1000)
    assert ref.build_header(descriptor, 3, 5, 0, 0x1234, entry) == 0x1234567890080000_1DDF60308C051234
    assert ref.build_header(descriptor, 3, 5, 0, 0x1234, entry, resend=True) == 0x1234567890080000_3DDF60308C051234
    assert fields(0x3DDF60308C051234) == (0x1234, 5, 2, 17, 3, 0xEEF, 1)

    # Index 2 moves the source offset by two parts
    header = ref.build_header(descriptor, 3, 5, 2, 0x1234, entry)
    assert header == 0x1234587890080000_9DDF60308C051234
    assert payload_fields(header) == (0xB, 2, 0x1000, 0x123458789)


def test_header_every_field_at_its_limit():
    descriptor = ref.explicit_descriptor([0x1FF], destination_class=3, completion_counter=0x1FF, payload_entry=0xF,
                                         tag=0xFFF, group_size=512)
    entry = ref.payload_entry(ref.OFFSET_MODULUS - 1, (1 << 21) - 1)
    header = ref.build_header(descriptor, 0x1FF, 0x1FF, 0, 0xFFFF, entry, resend=True)
    assert header == (1 << 128) - 1 - (0x1FF << 62)
    header = ref.build_header(descriptor, 0x1FF, 0x1FF, 0x1FF, 0xFFFF, entry, resend=True)
    assert header == (1 << 92) - 1 | 0x3FDF_FE00 << 92


def test_header_decode_rejects_wider_words():
    with pytest.raises(ValueError):
        ref.decode_header(1 << 128)


def test_descriptor_bit_exact():
    stride = ref.stride_descriptor(3, 4, 5, destination_class=1, completion_counter=2, group_size=5, last=1)
    assert stride == 0x50 << 64 | 0x200C050000000095

    dissemination = ref.dissemination_descriptor(9, 9, 3, destination_class=3, completion_counter=0x1FF,
                                                 payload_entry=0x4, tag=0x123, base=505, group_size=10, fence=1)
    assert dissemination == 0x30 << 64 | 0x48240AFC891A7FFA

    explicit = ref.explicit_descriptor([0x1FF, 1], last=1)
    assert explicit == 0xFFC8000000000004

    assert ref.reserved_descriptor(last=1, tag=1) == 0x80007
    assert ref.reserved_descriptor(payload_entry=0xF, tag=0xFFF) == 0x7FFF8003
    with pytest.raises(ValueError):
        ref.reserved_descriptor(tag=0x1000)


def test_command_beat_lines():
    beats = ref.arm(3, 0x10, 0x20, notify=True)
    assert len(beats) == 1
    assert generate_cases.command_line(beats[0]) == "1" + "0000000000010020" + "0000001000030002"

    beats = ref.set_counter(0x1FF, 0xFFFFFF)
    assert generate_cases.command_line(beats[0]) == "1" + "0000000000000000" + "00FFFFFF01FF0003".lower()

    beats = ref.descriptor_write(511, [1, 2])
    assert [generate_cases.command_line(beat) for beat in beats] == [
        "0" + "0" * 24 + "01FF0001".lower(),
        "0" + "0" * 31 + "1",
        "1" + "0" * 31 + "2",
    ]


def test_counter_event_and_ack_words():
    assert ref.counter_event(8, 1) == 0x208
    assert ref.counter_event(0x1FF, 0xFFFF) == 0x1FFFFFF
    assert ref.ack_word(5, 1) == 0x205
    assert ref.nack_word(0x1FF, 3, 0) == 0x800007FF
    assert ref.nack_word(0x1FF, 3, 0x1FF) == 0x87FC07FF
    assert ref.decode_ack(0x87FC07FF) == {"descriptor": 0x1FF, "rank": 3, "index": 0x1FF, "kind": 1}
    assert ref.decode_ack(0xFFFC07FF) == {"descriptor": 0x1FF, "rank": 3, "index": 0x1FF, "kind": 1}


def test_payload_entry_and_write_beats():
    assert ref.payload_entry(0xF_FFFF_FFFF, 0x1F_FFFF) == (1 << 57) - 1
    assert ref.payload_entry(0x8_0000_0001, 0x10_0002) == 0x0100_0028_0000_0001
    beats = ref.payload_write(15, [ref.payload_entry(1, 2), ref.payload_entry(3, 4)])
    assert [generate_cases.command_line(beat) for beat in beats] == [
        "0" + "0" * 26 + "0F0006".lower(),
        "1" + "0000004000000003" + "0000002000000001",
    ]


def test_host_event_words():
    assert ref.list_done_event(5, 0x1FF) == 0x3FE051
    assert ref.notify_event(0x1FF, 1) == 0x3FF2
    assert ref.discard_event(1, 1) == 0x113
    assert ref.discard_event(7, 2) == 0x273
    assert ref.decode_host_event(0x3FE051) == {"type": 1, "counter": 5, "head": 0x1FF}
    with pytest.raises(ValueError):
        ref.decode_host_event(0x3FE051 | 1 << 40)


def test_nack_reserved_event_words():
    assert ref.nack_reserved_event(0, 0) == 0
    assert ref.nack_reserved_event(0x1FF, 0x1FF) == 0x3FFFF0
    assert ref.nack_reserved_event(261, 511) == 0x3FF050
    assert ref.nack_reserved_event(1, 2) == 0x4010
    assert ref.decode_host_event(0) == {"type": 0, "descriptor": 0, "rank": 0}
    assert ref.decode_host_event(0x3FFFF0) == {"type": 0, "descriptor": 0x1FF, "rank": 0x1FF}
    for wrong in (0x3FFFF0 | 1 << 22, 1 << 63, 0x4):
        with pytest.raises(ValueError):
            ref.decode_host_event(wrong)


# =============================================================================
# Descriptor kinds
# =============================================================================

def test_explicit_list():
    descriptor = ref.explicit_descriptor([3, 0, 7], destination_class=1, completion_counter=9, tag=0x77,
                                         base=510, group_size=8, last=1, payload_entry=2)
    headers, events = fire_one(descriptor)
    assert headers == sorted([
        (0x4001, 3, 1, 9, 5, 0x77, 0),
        (0x41FE, 0, 1, 9, 5, 0x77, 0),
        (0x4005, 7, 1, 9, 5, 0x77, 0),
    ])
    assert events == [0xA011]

    # Rank 3 is index 0, rank 0 index 1 and rank 7 index 2, parts of 0x12 bytes from 0x2000
    outcome = ref.expected_outcome(plain_table() + ref.descriptor_write(5, [descriptor]) + ref.arm(1, 1, 5),
                                   [ref.counter_event(1, 1)], seeds=range(4))
    by_rank = {ref.decode_header(h)["rank"]: payload_fields(h) for h in outcome.headers}
    assert by_rank == {3: (2, 0, 0x12, 0x2000), 0: (2, 1, 0x12, 0x2012), 7: (2, 2, 0x12, 0x2024)}


def test_explicit_eight_ranks_take_indexes_zero_to_seven():
    ranks = [6, 6, 0, 7, 1, 5, 2, 3]
    descriptor = ref.explicit_descriptor(ranks, count=15, payload_entry=9, group_size=8, last=1)
    assert ref.indexed_destinations(descriptor) == list(enumerate(ranks))
    headers = play_payload(ref.descriptor_write(5, [descriptor]) + ref.arm(1, 1, 5), [(1, 1)])
    assert sorted((h[1], h[8]) for h in headers) == sorted((rank, index) for index, rank in enumerate(ranks))
    assert sorted(h[10] for h in headers) == [0x9000 + 0x19 * index for index in range(8)]


def test_explicit_counts_zero_one_and_above_eight():
    assert ref.destinations(ref.explicit_descriptor([], group_size=4)) == []
    assert ref.destinations(ref.explicit_descriptor([2], group_size=4)) == [2]
    eight = [7, 6, 5, 4, 3, 2, 1, 0]
    assert ref.destinations(ref.explicit_descriptor(eight, group_size=8)) == eight
    assert ref.destinations(ref.explicit_descriptor(eight, count=9, group_size=8)) == eight
    assert ref.destinations(ref.explicit_descriptor(eight, count=15, group_size=8)) == eight


def test_stride_wraps_modulo_group():
    descriptor = ref.stride_descriptor(3, 4, 6, destination_class=2, completion_counter=4, tag=0x99,
                                       group_size=5, last=1)
    headers, _ = fire_one(descriptor, address=8)
    assert headers == sorted([
        (0x4003, 3, 2, 4, 8, 0x99, 0),
        (0x4002, 2, 2, 4, 8, 0x99, 0),
        (0x4001, 1, 2, 4, 8, 0x99, 0),
        (0x4000, 0, 2, 4, 8, 0x99, 0),
        (0x4004, 4, 2, 4, 8, 0x99, 0),
        (0x4003, 3, 2, 4, 8, 0x99, 0),
    ])


def test_stride_zero_and_count_zero():
    assert ref.destinations(ref.stride_descriptor(11, 0, 4, group_size=20)) == [11, 11, 11, 11]
    assert ref.destinations(ref.stride_descriptor(11, 3, 0, group_size=20)) == []
    assert ref.destinations(ref.stride_descriptor(0, 0, 3, group_size=1)) == [0, 0, 0]


def test_dissemination_wraps_modulo_group():
    assert ref.destinations(ref.dissemination_descriptor(5, 3, 3, group_size=7)) == [1, 4, 0]
    assert ref.destinations(ref.dissemination_descriptor(9, 9, 3, group_size=10)) == [8, 7, 6]
    assert ref.destinations(ref.dissemination_descriptor(26, 16, 3, group_size=27)) == [15, 4, 20]
    assert ref.destinations(ref.dissemination_descriptor(4, 1, 1, group_size=5)) == [0]
    assert ref.destinations(ref.dissemination_descriptor(4, 1, 0, group_size=5)) == []

    descriptor = ref.dissemination_descriptor(9, 4, 2, destination_class=3, completion_counter=300, tag=0xFFF,
                                              base=505, group_size=10, last=1)
    headers, _ = fire_one(descriptor, address=511)
    assert headers == sorted([
        (0x41FC, 3, 3, 300, 511, 0xFFF, 0),
        (0x4000, 7, 3, 300, 511, 0xFFF, 0),
    ])


def test_dissemination_index_is_j_minus_one():
    descriptor = ref.dissemination_descriptor(5, 3, 3, payload_entry=4, group_size=7, last=1)
    assert ref.indexed_destinations(descriptor) == [(0, 1), (1, 4), (2, 0)]
    headers = play_payload(ref.descriptor_write(5, [descriptor]) + ref.arm(1, 1, 5), [(1, 1)])
    assert sorted((h[1], h[8], h[10]) for h in headers) == [(0, 2, 0x4028), (1, 0, 0x4000), (4, 1, 0x4014)]


def test_reserved_kind_sends_nothing_but_ends_list():
    headers, events = fire_one(ref.reserved_descriptor(tag=5, completion_counter=3, last=1), address=6, counter=2)
    assert headers == []
    assert events == [0xC021]


def test_host_rules_are_enforced():
    with pytest.raises(ref.UnspecifiedCase):
        ref.destinations(ref.stride_descriptor(5, 1, 2, group_size=5))
    with pytest.raises(ref.UnspecifiedCase):
        ref.destinations(ref.dissemination_descriptor(0, 1, 1, group_size=0))
    with pytest.raises(ref.UnspecifiedCase):
        ref.destinations(ref.stride_descriptor(0, 1, 513, group_size=512))


# =============================================================================
# Split strides
# =============================================================================

def test_split_stride_hand_case():
    descriptor = ref.stride_descriptor(25, 20, 9, tag=0x40, base=10, group_size=27, completion_counter=7,
                                       payload_entry=3)
    assert ref.destinations(descriptor) == [25, 18, 11, 4, 24, 17, 10, 3, 23]
    even, odd = ref.split_stride(descriptor)
    assert ref.destinations(even) == [25, 11, 24, 10, 23]
    assert ref.destinations(odd) == [18, 4, 17, 3]

    # Each half keeps the index of the whole sequence: 2i in the even half, 2i + 1 in the odd one
    entry = ref.payload_entry(0x100, 0x40)
    assert ref.build_header(even, 64, 11, 2, 0x1111, entry) == ref.build_header(descriptor, 64, 11, 2, 0x1111, entry)
    assert ref.build_header(odd, 64, 4, 3, 0x2222, entry) == ref.build_header(descriptor, 64, 4, 3, 0x2222, entry)
    assert ref.decode_header(ref.build_header(odd, 64, 4, 3, 0x2222, entry))["source_offset"] == 0x1C0


def test_split_stride_offsets_hand_case():
    descriptor = ref.stride_descriptor(1, 2, 12, payload_entry=15, group_size=16, last=1)
    headers = play_payload(ref.descriptor_write(5, [descriptor]) + ref.arm(1, 1, 5), [(1, 1)])
    assert sorted((h[8], h[1], h[10]) for h in headers) == [
        (j, (1 + 2 * j) % 16, 0xF000 + 0x1F * j) for j in range(12)]


@pytest.mark.parametrize("start, stride, count, size", [
    (8, 7, 9, 10),
    (9, 7, 37, 10),
    (11, 0, 12, 20),
    (26, 26, 60, 27),
    (100, 50, 101, 101),
    (500, 3, 16, 512),
    (0, 1, 512, 512),
])
def test_split_stride_same_destinations(start, stride, count, size):
    descriptor = ref.stride_descriptor(start, stride, count, group_size=size)
    halves = ref.split_stride(descriptor)
    assert len(halves) == 2
    whole = ref.destinations(descriptor)
    assert ref.destinations(halves[0]) == whole[0::2]
    assert ref.destinations(halves[1]) == whole[1::2]


def test_short_stride_is_not_split():
    descriptor = ref.stride_descriptor(0, 1, 8, group_size=8)
    assert ref.split_stride(descriptor) == [descriptor]


# =============================================================================
# Counters
# =============================================================================

LIST_ONE = ref.descriptor_write(5, [ref.reserved_descriptor(last=1)])


def test_saturation_fires_where_wrap_would_not():
    beats = LIST_ONE + ref.set_counter(50, 0xFFFFF0) + ref.arm(50, 0xFFFFFF, 5)
    _, events = play(beats, [(50, 0x20)])
    assert events == [0xA321]

    engine = ref.ScatterEngine()
    engine.update_counter(50, value=0xFFFFF0)
    engine.counter_event(ref.counter_event(50, 0x20))
    assert engine.counters[50].value == 0xFFFFFF
    engine.counter_event(ref.counter_event(50, 0xFFFF))
    engine.ack(ref.ack_word(50, 0xFFFF))
    assert engine.counters[50].value == 0xFFFFFF


def test_fire_at_most_once_per_arm():
    beats = LIST_ONE + ref.arm(7, 2, 5)
    _, events = play(beats, [(7, 1), (7, 1), (7, 1), (7, 1), (7, 5)])
    assert events == [0xA071]


def test_arm_on_counter_at_or_past_threshold():
    _, events = play(LIST_ONE + ref.set_counter(7, 5) + ref.arm(7, 5, 5))
    assert events == [0xA071]
    _, events = play(LIST_ONE + ref.set_counter(7, 9) + ref.arm(7, 5, 5))
    assert events == [0xA071]
    _, events = play(LIST_ONE + ref.arm(7, 0, 5))
    assert events == [0xA071]
    _, events = play(LIST_ONE + ref.set_counter(7, 5) + ref.arm(7, 6, 5))
    assert events == []


def test_set_keeps_arm_and_fires_at_threshold():
    _, events = play(LIST_ONE + ref.arm(7, 10, 5) + ref.set_counter(7, 12))
    assert events == [0xA071]

    _, events = play(LIST_ONE + ref.arm(7, 10, 5, notify=True) + ref.set_counter(7, 3), [(7, 6)])
    assert events == []
    _, events = play(LIST_ONE + ref.arm(7, 10, 5, notify=True) + ref.set_counter(7, 3), [(7, 7)])
    assert events == [0xA071, 0xA072]

    _, events = play(LIST_ONE + ref.set_counter(7, 20), [(7, 1)])
    assert events == []


def test_later_arm_replaces_earlier():
    beats = ref.descriptor_write(5, [ref.reserved_descriptor(last=1), ref.reserved_descriptor(last=1)])
    beats += ref.arm(7, 1, 5) + ref.arm(7, 2, 6)
    _, events = play(beats, [(7, 1)])
    assert events == []
    _, events = play(beats, [(7, 1), (7, 1)])
    assert events == [0xC071]


# =============================================================================
# Multi-round collective through completion counters
# =============================================================================

def test_two_round_dissemination_through_acks():
    rounds = [
        ref.dissemination_descriptor(0, 1, 2, completion_counter=21, tag=0xA0, group_size=5, last=1),
        ref.dissemination_descriptor(0, 3, 2, completion_counter=22, tag=0xA1, group_size=5, last=1,
                                     destination_class=1),
        ref.reserved_descriptor(last=1),
    ]
    beats = ref.descriptor_write(10, rounds)
    beats += ref.arm(20, 1, 10) + ref.arm(21, 2, 11, notify=True) + ref.arm(22, 2, 12, notify=True)
    headers, events = play(beats, [(20, 1)])
    assert headers == sorted([
        (0x4001, 1, 0, 21, 10, 0xA0, 0),
        (0x4002, 2, 0, 21, 10, 0xA0, 0),
        (0x4003, 3, 1, 22, 11, 0xA1, 0),
        (0x4001, 1, 1, 22, 11, 0xA1, 0),
    ])
    assert events == [0x14141, 0x16151, 0x16152, 0x18161, 0x18162]


def test_completion_counter_with_threshold_below_header_count_fires_once():
    beats = ref.descriptor_write(10, [
        ref.stride_descriptor(0, 1, 3, completion_counter=21, group_size=3, last=1),
        ref.reserved_descriptor(last=1),
    ])
    beats += ref.arm(20, 1, 10) + ref.arm(21, 1, 11)
    headers, events = play(beats, [(20, 1)])
    assert len(headers) == 3
    assert events == [0x14141, 0x16151]


# =============================================================================
# Discarded commands
# =============================================================================

def test_long_and_unknown_commands_are_discarded():
    live = ref.explicit_descriptor([1], completion_counter=3, tag=0x11, group_size=4, last=1)
    other = ref.explicit_descriptor([2], completion_counter=3, tag=0x22, group_size=4, last=1)
    nine_beats = ref.frame([0x50001] + [other] * 8)
    beats = ref.descriptor_write(5, [live])
    beats += nine_beats
    beats += ref.frame([0x7, 0])
    beats += ref.frame([0x0])
    beats += ref.frame([0xC] + [0] * 9)
    beats += ref.arm(1, 1, 5)
    headers, events = play(beats, [(1, 1)])
    assert headers == [(0x4001, 1, 0, 3, 5, 0x11, 0)]
    assert events == sorted([0x113, 0x273, 0x203, 0x1C3, 0xA011])


def test_eight_beat_descriptor_write_is_taken():
    words = [ref.explicit_descriptor([i], completion_counter=3, tag=i, group_size=8) for i in range(6)]
    words.append(ref.explicit_descriptor([6], completion_counter=3, tag=6, group_size=8, last=1))
    beats = ref.descriptor_write(40, words)
    assert len(beats) == 8
    headers, events = play(beats + ref.arm(1, 1, 40), [(1, 1)])
    assert [h[1] for h in headers] == [0, 1, 2, 3, 4, 5, 6]
    assert [h[4] for h in headers] == [40, 41, 42, 43, 44, 45, 46]
    assert events == [0x50011]


def test_nine_beat_rank_write_is_discarded():
    words = [ref.rank_word([0xFFFF] * 4)] * 16
    beats = ref.frame([5] + [ref.pack(ref.RANK_BEAT_LAYOUT, low_word=words[i], high_word=words[i]) for i in range(8)])
    beats += ref.descriptor_write(5, [ref.explicit_descriptor([0], group_size=1, last=1)])
    headers, events = play(beats + ref.arm(1, 1, 5), [(1, 1)])
    assert headers == [(0x4000, 0, 0, 0, 5, 0, 0)]
    assert events == [0x153, 0xA011]


# =============================================================================
# Rank table, list RAM and control writes
# =============================================================================

def test_rank_word_layout():
    assert ref.rank_word([0x1111, 0x2222, 0x3333, 0x4444]) == 0x4444333322221111


def test_rank_write_wraps_and_replaces():
    engine = ref.ScatterEngine()
    low = ref.rank_word([0xA508, 0xA509, 0xA50A, 0xA50B])
    high = ref.rank_word([0xB000, 0xB001, 0xB002, 0xB003])
    engine.execute_command([w for w, _ in ref.rank_write(127, [low, high])])
    assert engine.rank_table[508:512] == [0xA508, 0xA509, 0xA50A, 0xA50B]
    assert engine.rank_table[0:4] == [0xB000, 0xB001, 0xB002, 0xB003]
    assert engine.rank_table[4] is None and engine.rank_table[507] is None

    engine.execute_command([5 | 3 << 16])
    assert engine.rank_table[12] is None

    beats = ref.rank_write(127, [low, high])
    beats += ref.descriptor_write(5, [ref.explicit_descriptor([3, 0], base=510, group_size=4, last=1)])
    headers, _ = play(beats + ref.arm(1, 1, 5), [(1, 1)])
    assert [h[0] for h in headers] == [0xA50A, 0xB001]


def test_unwritten_rank_entry_is_refused():
    beats = ref.descriptor_write(5, [ref.explicit_descriptor([0], group_size=1, last=1)]) + ref.arm(1, 1, 5)
    with pytest.raises(ref.UnspecifiedCase):
        ref.run_case(beats, [ref.counter_event(1, 1)])


def test_descriptor_write_wraps_and_list_stops_at_511():
    beats = ref.descriptor_write(510, [
        ref.explicit_descriptor([1], tag=0x510, group_size=2),
        ref.explicit_descriptor([0], tag=0x511, group_size=2),
        ref.explicit_descriptor([1], tag=0x000, group_size=2, last=1),
    ])
    headers, events = play(beats + ref.arm(1, 1, 510), [(1, 1)])
    assert headers == sorted([
        (0x4001, 1, 0, 0, 510, 0x510, 0),
        (0x4000, 0, 0, 0, 511, 0x511, 0),
    ])
    assert events == [0x3FC011]


def test_payload_write_wraps_masks_and_replaces():
    engine = ref.ScatterEngine()
    entries = [ref.payload_entry(0x100 * i, i, ignored=0x7F) for i in range(14)]
    engine.execute_command([w for w, _ in ref.payload_write(13, entries)])
    assert engine.payload_table[13:16] == [ref.payload_entry(0x100 * i, i) for i in range(3)]
    assert engine.payload_table[0:11] == [ref.payload_entry(0x100 * i, i) for i in range(3, 14)]
    assert engine.payload_table[11:13] == [None, None]

    engine.execute_command([w for w, _ in ref.payload_write(0, [1, 2])])
    assert engine.payload_table[0:2] == [1, 2]

    # A single beat writes nothing, and nine beats are discarded whole
    engine.execute_command([6 | 11 << 16])
    assert engine.payload_table[11] is None
    engine.execute_command([6 | 11 << 16] + [(1 << 128) - 1] * 8)
    assert engine.payload_table[11] is None
    assert engine.host_events == [ref.discard_event(6, ref.DISCARD_TOO_LONG)]


def test_payload_write_then_arm_uses_the_new_entry():
    descriptor = ref.explicit_descriptor([1, 2], payload_entry=3, group_size=4, last=1)
    beats = ref.descriptor_write(5, [descriptor]) + ref.payload_write(2, [0, ref.payload_entry(0x50, 0x8)])
    headers = play_payload(beats + ref.arm(1, 0, 5))
    assert [h[8:] for h in headers] == [(0, 0x8, 0x50), (1, 0x8, 0x58)]


@pytest.mark.parametrize("offset, part_length, index, expected", [
    (0x12345, 0, 511, 0x12345),
    (0xF_FFFF_FFFF, 1, 1, 0),
    (0xF_FFFF_FF00, 0x1F_FFFF, 511, 0x3FDF_FD01),
    (0, 0x1F_FFFF, 511, 0x3FDF_FE01),
    (0x8_0000_0000, 0x10_0000, 511, 0x8_1FF0_0000),
])
def test_source_offset_wraps_modulo_two_to_the_36(offset, part_length, index, expected):
    entry = ref.unpack(ref.PAYLOAD_ENTRY_LAYOUT, ref.payload_entry(offset, part_length))
    assert ref.source_offset(entry, index) == expected


def test_source_offset_wraps_in_headers():
    descriptor = ref.stride_descriptor(0, 1, 3, payload_entry=5, group_size=3, last=1)
    beats = ref.payload_write(4, [0, ref.payload_entry(0xF_FFFF_FFFF - 0x1F_FFFF, 0x1F_FFFF)])
    headers = play_payload(beats + ref.descriptor_write(5, [descriptor]) + ref.arm(1, 0, 5))
    assert [h[8:] for h in headers] == [
        (0, 0x1F_FFFF, 0xF_FFE0_0000),
        (1, 0x1F_FFFF, 0xF_FFFF_FFFF),
        (2, 0x1F_FFFF, 0x1F_FFFE),
    ]


def test_headerless_descriptor_needs_no_payload_entry():
    engine = ref.ScatterEngine()
    beats = ref.descriptor_write(5, [ref.dissemination_descriptor(0, 1, 0, payload_entry=9, group_size=2),
                                     ref.reserved_descriptor(payload_entry=10, last=1)])
    outcome = ref.run_case(beats + ref.arm(1, 0, 5), [], engine=engine)
    assert outcome.headers == ()
    assert outcome.host_events == (ref.list_done_event(1, 5),)


def test_unwritten_payload_entry_is_refused():
    beats = plain_table()[:-2] + ref.descriptor_write(5, [ref.explicit_descriptor([0], payload_entry=15, group_size=1,
                                                                                   last=1)])
    with pytest.raises(ref.UnspecifiedCase):
        ref.run_case(beats + ref.arm(1, 0, 5), [])


def test_payload_write_racing_a_fired_list_is_refused():
    beats = ref.descriptor_write(5, [ref.explicit_descriptor([0], payload_entry=1, group_size=1, last=1)])
    beats += ref.arm(1, 0, 5) + ref.payload_write(0, [0, ref.payload_entry(0x40, 4)])
    with pytest.raises(ref.RaceError):
        ref.expected_outcome(plain_table() + beats, [], seeds=range(4))


@pytest.mark.parametrize("opcode", [0, 7, 8, 9, 10, 11, 12, 13, 14, 15])
def test_unknown_opcodes(opcode):
    engine = ref.ScatterEngine()
    engine.execute_command([opcode, 0])
    assert engine.host_events == [ref.discard_event(opcode, ref.DISCARD_UNKNOWN_OPCODE)]


def test_control_write_register_zero_only():
    engine = ref.ScatterEngine()
    engine.execute_command([w for w, _ in ref.control_write(0, 0x12345)])
    assert engine.resend_delay == 0x2345
    engine.execute_command([w for w, _ in ref.control_write(1, 7)])
    assert engine.resend_delay == 0x2345


def test_nack_resends_with_flag_and_no_ack():
    engine = ref.ScatterEngine()
    for command in ref.split_commands(plain_table() + ref.descriptor_write(5, [
            ref.stride_descriptor(0, 1, 2, completion_counter=9, group_size=2, last=1)]) + ref.arm(1, 0, 5)):
        engine.execute_command(command)
    engine.start_list()
    engine.read_descriptor(0)
    engine.send_header(0)
    engine.send_header(0)
    engine.ack(ref.nack_word(5, 1, 1))
    engine.resend()
    header = engine.send_header(0)
    assert fields(header) == (0x4001, 1, 0, 9, 5, 0, 1)
    assert payload_fields(header) == (0, 1, 0x10, 0x10)
    assert len(engine.acks) == 2


def resend_engine(descriptor, address=5):
    engine = ref.ScatterEngine()
    for command in ref.split_commands(plain_table() + ref.descriptor_write(address, [descriptor])):
        engine.execute_command(command)
    return engine


def test_nack_index_sets_the_resent_offset():
    # Neither the rank nor the index is checked, and the offset follows the nack's index
    engine = resend_engine(ref.stride_descriptor(0, 1, 2, payload_entry=7, group_size=2, last=1))
    for rank, index in [(1, 1), (0, 300), (1, 0x1FF)]:
        engine.ack(ref.nack_word(5, rank, index))
        engine.resend()
        header = engine.send_header(0)
        assert ref.decode_header(header)["rank"] == rank
        assert payload_fields(header) == (7, index, 0x17, 0x7000 + 0x17 * index)
    assert engine.acks == deque()


def test_resend_reads_the_payload_entry_again():
    engine = resend_engine(ref.explicit_descriptor([2, 3], payload_entry=12, group_size=4, last=1))
    engine.ack(ref.nack_word(5, 3, 1))
    engine.execute_command([w for w, _ in ref.payload_write(12, [ref.payload_entry(0xF_FFFF_FFF0, 0x20), 0])])
    engine.resend()
    assert payload_fields(engine.send_header(0)) == (12, 1, 0x20, 0x10)


def test_nack_of_a_reserved_descriptor_posts_one_event_and_no_header():
    engine = resend_engine(ref.reserved_descriptor(destination_class=2, completion_counter=9, tag=0x123, base=4,
                                                   group_size=16, payload_entry=3, last=1), address=0x1A5)
    engine.ack(ref.nack_word(0x1A5, 0x1C3, 0x155) | 0xF << 27)
    engine.resend()
    assert engine.jobs == []
    assert engine.host_events == [ref.nack_reserved_event(0x1A5, 0x1C3)]
    assert ref.decode_host_event(engine.host_events[0]) == {"type": 0, "descriptor": 0x1A5, "rank": 0x1C3}
    assert engine.idle()


def test_nack_of_a_reserved_descriptor_needs_no_payload_entry():
    engine = ref.ScatterEngine()
    engine.execute_command([w for w, _ in ref.descriptor_write(7, [ref.reserved_descriptor(payload_entry=11)])])
    engine.ack(ref.nack_word(7, 3, 0))
    engine.resend()
    assert engine.host_events == [ref.nack_reserved_event(7, 3)]


def test_descriptor_as_read_at_the_resend_decides():
    explicit = ref.explicit_descriptor([2, 3], completion_counter=12, group_size=4, payload_entry=1, last=1)
    reserved = ref.reserved_descriptor(completion_counter=12, last=1)

    # Written reserved while the nack waits: an event and no header
    engine = resend_engine(explicit)
    engine.ack(ref.nack_word(5, 3, 1))
    engine.execute_command([w for w, _ in ref.descriptor_write(5, [reserved])])
    engine.resend()
    assert engine.jobs == [] and engine.host_events == [ref.nack_reserved_event(5, 3)]

    # Written back while the nack waits: a header and no event
    engine = resend_engine(reserved)
    engine.ack(ref.nack_word(5, 2, 0))
    engine.execute_command([w for w, _ in ref.descriptor_write(5, [explicit])])
    engine.resend()
    assert engine.host_events == []
    assert fields(engine.send_header(0)) == (0x4002, 2, 0, 12, 5, 0, 1)

    # Written after the read: the read word stands
    engine = resend_engine(explicit)
    engine.ack(ref.nack_word(5, 3, 1))
    engine.resend()
    engine.execute_command([w for w, _ in ref.descriptor_write(5, [reserved])])
    assert fields(engine.send_header(0)) == (0x4003, 3, 0, 12, 5, 0, 1)
    assert engine.host_events == []


def test_nacks_of_every_kind_give_one_header_or_one_event_each():
    beats = ref.descriptor_write(20, [
        ref.explicit_descriptor([1, 2], completion_counter=70, group_size=4),
        ref.stride_descriptor(0, 1, 10, completion_counter=70, group_size=16),
        ref.dissemination_descriptor(1, 1, 1, completion_counter=70, group_size=4),
        ref.reserved_descriptor(completion_counter=70, last=1),
    ]) + ref.arm(40, 1, 20) + ref.arm(70, 100, 20)
    nacks = [ref.nack_word(20 + i % 4, i, 15 - i) for i in range(16)]
    outcome = ref.expected_outcome(plain_table() + beats, [ref.counter_event(40, 1)], seeds=range(8), nacks=nacks)
    resent = [h for h in outcome.headers if ref.decode_header(h)["resend"]]
    reported = [e for e in outcome.host_events if e & 0xF == ref.EVENT_NACK_RESERVED]
    assert len(resent) == 12 and len(reported) == 4
    assert sorted(reported) == sorted(ref.nack_reserved_event(23, i) for i in (3, 7, 11, 15))
    assert sorted((ref.decode_header(h)["descriptor_address"], ref.decode_header(h)["rank"]) for h in resent) == \
        sorted((20 + i % 4, i) for i in range(16) if i % 4 != 3)
    assert len(outcome.headers) == 2 + 10 + 1 + 12
    assert ref.list_done_event(40, 20) in outcome.host_events


def test_resend_of_an_unwritten_entry_is_refused():
    engine = ref.ScatterEngine()
    engine.execute_command([w for w, _ in ref.descriptor_write(5, [ref.explicit_descriptor([0], group_size=1)])])
    engine.ack(ref.nack_word(5, 0, 0))
    with pytest.raises(ref.UnspecifiedCase):
        engine.resend()


# =============================================================================
# Resets of one domain alone
# =============================================================================

RESET_LIST = ref.descriptor_write(5, [ref.explicit_descriptor([1, 2], completion_counter=40, group_size=8, last=1)])


def engine_after(beats, events):
    engine = ref.ScatterEngine()
    ref.run_case(plain_table() + beats, [ref.counter_event(*e) for e in events], engine=engine)
    return engine


def test_core_reset_keeps_lists_rank_table_and_offered_events():
    engine = engine_after(RESET_LIST + ref.control_write(0, 300) + ref.arm(1, 1, 5, notify=True), [(1, 1)])
    notify = ref.notify_event(1, 5)
    list_done = ref.list_done_event(1, 5)
    assert sorted(engine.host_events) == sorted([notify, list_done])
    assert len(engine.headers) == 2

    engine.core_reset(taken=(), offered=[notify])
    assert engine.host_events == [notify]
    assert engine.optional_host_events == [list_done]
    assert engine.resend_delay == 0
    assert all(counter == ref.CounterWord() for counter in engine.counters)

    # List RAM, rank table and payload table survive, so the same list runs again
    assert engine.payload_table == PLAIN_PAYLOAD
    outcome = ref.run_case(ref.arm(2, 1, 5), [ref.counter_event(2, 1)], engine=engine)
    assert [fields(h) for h in outcome.headers] == 2 * [(0x4001, 1, 0, 40, 5, 0, 0)] + 2 * [(0x4002, 2, 0, 40, 5, 0, 0)]
    assert sorted(engine.host_events) == sorted([notify, ref.list_done_event(2, 5)])


def test_core_reset_keeps_both_events_of_the_port():
    engine = engine_after(RESET_LIST + ref.arm(1, 1, 5, notify=True), [(1, 1)])
    events = list(engine.host_events)
    engine.core_reset(taken=(), offered=events)
    assert sorted(engine.host_events) == sorted(events)
    assert engine.optional_host_events == []


def test_host_reset_keeps_core_state():
    engine = engine_after(RESET_LIST + ref.control_write(0, 300) + ref.arm(1, 2, 5, notify=True) + [(0x9, True)],
                          [(1, 1)])
    discard = ref.discard_event(9, ref.DISCARD_UNKNOWN_OPCODE)
    assert engine.host_events == [discard]
    engine.host_reset(taken=())
    assert engine.host_events == []
    assert engine.optional_host_events == [discard]
    assert engine.resend_delay == 300
    assert engine.payload_table == PLAIN_PAYLOAD
    assert engine.counters[1] == ref.CounterWord(value=1, threshold=2, head=5, armed=True, notify=True)

    # The armed counter fires on the next event
    ref.run_case([], [ref.counter_event(1, 1)], engine=engine)
    assert len(engine.headers) == 2
    assert sorted(engine.host_events) == sorted([ref.notify_event(1, 5), ref.list_done_event(1, 5)])


def test_core_reset_loses_a_waiting_nack_and_host_reset_keeps_it():
    reserved = ref.descriptor_write(5, [ref.reserved_descriptor(last=1)])
    engine = engine_after(reserved, [])
    engine.ack(ref.nack_word(5, 9, 0))
    engine.core_reset(taken=(), offered=())
    assert engine.nacks == deque() and engine.idle()

    engine = engine_after(reserved, [])
    engine.ack(ref.nack_word(5, 9, 0))
    engine.host_reset(taken=())
    engine.resend()
    assert engine.host_events == [ref.nack_reserved_event(5, 9)]


def test_reset_refuses_events_never_raised_or_beyond_the_port():
    engine = engine_after(RESET_LIST + ref.arm(1, 1, 5, notify=True), [(1, 1)])
    with pytest.raises(ValueError):
        engine.core_reset(taken=(), offered=[ref.notify_event(3, 5)])
    engine.host_events.append(ref.discard_event(9, ref.DISCARD_UNKNOWN_OPCODE))
    with pytest.raises(ValueError):
        engine.core_reset(taken=(), offered=list(engine.host_events))


# =============================================================================
# Schedules and generated files
# =============================================================================

def test_race_between_set_and_acks_is_refused():
    beats = ref.descriptor_write(5, [
        ref.stride_descriptor(0, 1, 2, completion_counter=30, group_size=2, last=1),
        ref.reserved_descriptor(last=1),
    ])
    beats += ref.arm(1, 0, 5) + ref.set_counter(30, 0) + ref.arm(30, 2, 6)
    with pytest.raises(ref.RaceError):
        ref.expected_outcome(plain_table() + beats, [ref.counter_event(2, 1)], seeds=range(4))


def test_generated_files_are_current():
    files, cases, _ = generate_cases.render_all()
    for name, text in files.items():
        path = generate_cases.CASE_FOLDER / name
        assert path.read_text() == text, f"{name} differs from the generator; rerun it"
    listed = generate_cases.case_names(generate_cases.CASE_FOLDER / "cases.txt")
    assert listed == {case.name for case in cases}
    for name, text in files.items():
        first = text.splitlines()[0]
        assert first == generate_cases.COMMENT or (name == "README.rst" and "generate_cases.py" in first)
    assert {case.run for case in cases} == set(generate_cases.RUNS)


def test_generated_line_widths():
    files, _, _ = generate_cases.render_all()
    widths = {".commands.hex": 33, ".events.hex": 8, ".nacks.hex": 8, ".headers.hex": 32, ".host_events.hex": 16}
    for name, text in files.items():
        for suffix, width in widths.items():
            if name.endswith(suffix):
                body = text.splitlines()[1:]
                assert body or suffix == ".nacks.hex"
                assert all(len(line) == width for line in body)
                if suffix in (".headers.hex", ".host_events.hex"):
                    assert body == sorted(body)
