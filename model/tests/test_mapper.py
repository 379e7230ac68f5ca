import itertools
import random

import pytest

from model import JUST_NEG, JUST_NOM, JUST_POS, SLOTS_PER_FRAME, channel_of, store_channel_of, store_of
from model.mapper import (
    Mapper, bip2_fold, bits_per_superframe, control_byte, data_positions, decode_slot,
    fetch_count, j1_bytes, parity, poh_byte, superframe_bytes, v1_flag, v5_byte, vt_byte,
)


# SLOT DECODE

def test_slot_zero_is_toh():
    slot = decode_slot(0)
    assert slot.kind == "toh"
    assert slot.pl == 0


def test_toh_columns():
    for slot in range(9):
        assert decode_slot(slot).kind == "toh"
    assert decode_slot(270 + 8).kind == "toh"


def test_j1_positions():
    for sts in range(3):
        slot = decode_slot(9 + sts)
        assert (slot.kind, slot.sts, slot.row, slot.column) == ("poh", sts, 0, 0)
        assert slot.pl == 1


def test_first_vt_column():
    slot = decode_slot(12)
    assert slot.kind == "vt"
    assert (slot.sts, slot.column, slot.vt) == (0, 1, 0)
    assert (slot.group, slot.tributary, slot.vt_column) == (0, 0, 0)
    assert (slot.chan, slot.store, slot.store_chan, slot.byte) == (0, 0, 0, 0)


def test_fixed_stuff_columns():
    for j in (29, 58):
        slot = decode_slot(3 * (j + 3) + 2)
        assert (slot.kind, slot.sts, slot.column, slot.pl) == ("stuff", 2, j, 1)


def test_vt_after_stuff():
    slot = decode_slot(3 * (30 + 3))
    assert slot.vt == 28
    assert (slot.group, slot.tributary, slot.vt_column) == (0, 0, 1)
    assert slot.byte == 1


def test_last_slot():
    slot = decode_slot(SLOTS_PER_FRAME - 1)
    assert (slot.row, slot.sts, slot.column, slot.vt) == (8, 2, 86, 83)
    assert (slot.group, slot.tributary, slot.vt_column) == (6, 3, 2)
    assert (slot.chan, slot.store, slot.store_chan, slot.byte) == (83, 5, 13, 26)


def test_decode_rejects_outside():
    with pytest.raises(ValueError):
        decode_slot(SLOTS_PER_FRAME)


def test_every_vt_byte_once_per_frame():
    seen = {}
    for slot in range(SLOTS_PER_FRAME):
        decoded = decode_slot(slot)
        if decoded.kind == "vt":
            key = (decoded.chan, decoded.byte)
            assert key not in seen
            seen[key] = slot
    assert len(seen) == 84 * 27


def test_channel_numbering_agrees_with_stores():
    for slot in range(SLOTS_PER_FRAME):
        decoded = decode_slot(slot)
        if decoded.kind == "vt":
            assert store_of(decoded.chan) == decoded.store
            assert store_channel_of(decoded.chan) == decoded.store_chan
            assert channel_of(decoded.store, decoded.store_chan) == decoded.chan


def test_v1_flag():
    assert v1_flag(12, 0) == 1
    assert v1_flag(12, 1) == 0
    assert v1_flag(9, 0) == 0
    v1_slots = [slot for slot in range(SLOTS_PER_FRAME) if v1_flag(slot, 0)]
    assert len(v1_slots) == 84
    assert all(decode_slot(slot).row == 0 for slot in v1_slots)


# PATH OVERHEAD

def test_poh_rows():
    trace = list(range(0x40, 0x50))
    assert poh_byte(0, 0, 5, trace, 0x99) == 0x45
    assert poh_byte(0, 0, 21, trace, 0x99) == 0x45
    assert poh_byte(1, 0, 0, trace, 0x99) == 0x99
    assert poh_byte(2, 0, 0, trace, 0) == 0x02
    assert poh_byte(3, 0, 0, trace, 0) == 0
    assert poh_byte(4, 0, 0, trace, 0) == 0
    assert [poh_byte(5, phase, 0, trace, 0) for phase in range(4)] == [0xFC, 0xFD, 0xFE, 0xFF]
    assert [poh_byte(row, 0, 0, trace, 0) for row in (6, 7, 8)] == [0, 0, 0]


def test_j1_trace_byte_order():
    word = int.from_bytes(bytes(range(1, 17)), "big")
    assert j1_bytes(word) == list(range(1, 17))


# VT OVERHEAD

def test_pointer_bytes():
    assert [vt_byte(0, phase, JUST_NOM, 0, []) for phase in range(4)] == [0x6C, 0x4E, 0x00, 0x00]


def test_pointer_value_is_78():
    pointer = ((0x6C << 8) | 0x4E) & 0x3FF
    assert pointer == 78
    assert 0x6C >> 4 == 0b0110
    assert (0x6C >> 2) & 0b11 == 0b11


def test_v5_label_and_bip():
    assert v5_byte(0) == 0x04
    assert (v5_byte(0) >> 1) & 0b111 == 0b010
    assert v5_byte(0b10) == 0x84
    assert v5_byte(0b01) == 0x44
    assert [vt_byte(1, phase, JUST_NOM, 0b11, []) for phase in range(4)] == [0xC4, 0, 0, 0]


@pytest.mark.parametrize("just, c1, c2", [(JUST_NOM, 1, 0), (JUST_POS, 0, 0), (JUST_NEG, 1, 1)])
def test_control_c_bits(just, c1, c2):
    for phase in (1, 2):
        byte = control_byte(phase, just, [1])
        assert byte == (c1 << 7) | (c2 << 6) | 0b10
    assert control_byte(0, just, [1]) == 0b10
    assert control_byte(0, just, [0]) == 0


def test_control_s_bits():
    assert control_byte(3, JUST_NOM, [1]) == 0x80 | 0b010
    assert control_byte(3, JUST_POS, [1, 0]) == 0b100
    assert control_byte(3, JUST_POS, [0, 1]) == 0b010
    assert control_byte(3, JUST_NEG, []) == 0xC0


def test_fetch_counts():
    for just in (JUST_NOM, JUST_POS, JUST_NEG):
        for phase in range(4):
            assert fetch_count(0, phase, just) == 0
            assert fetch_count(1, phase, just) == 0
            for byte in range(3, 27):
                assert fetch_count(byte, phase, just) == 8
        for phase in range(3):
            assert fetch_count(2, phase, just) == 1
    assert fetch_count(2, 3, JUST_NEG) == 0
    assert fetch_count(2, 3, JUST_NOM) == 1
    assert fetch_count(2, 3, JUST_POS) == 2


def test_bits_per_superframe():
    assert bits_per_superframe(JUST_NEG) == 771
    assert bits_per_superframe(JUST_NOM) == 772
    assert bits_per_superframe(JUST_POS) == 773


@pytest.mark.parametrize("just", [JUST_NOM, JUST_POS, JUST_NEG])
def test_asynchronous_mapping_carries_the_bits(just):
    rng = random.Random(just)
    bits = [rng.randrange(2) for _ in range(800)]
    frames, used = superframe_bytes(bits, just)
    assert used == bits_per_superframe(just)

    positions = data_positions(just)
    assert len(positions) == used
    carried = [(frames[phase][byte] >> bit) & 1 for phase, byte, bit in positions]
    assert carried == bits[:used]


def test_data_bytes_first_bit_in_bit_7():
    frames, _ = superframe_bytes([1, 0, 0, 0, 0, 0, 0, 0] * 100, JUST_NOM)
    assert frames[0][2] == 0b10
    assert frames[0][3] == 0x01
    frames, _ = superframe_bytes([0] + [1, 0, 0, 0, 0, 0, 0, 0] * 100, JUST_NOM)
    assert frames[0][3] == 0x80


# PARITY

def test_bus_parity_is_odd():
    assert parity(0x00) == 1
    assert parity(0x01) == 0
    assert parity(0xFF) == 1
    assert parity(0x6C) == 1
    for data in range(256):
        assert (bin(data).count("1") + parity(data)) % 2 == 1


def test_bip2_fold():
    assert bip2_fold(0x00) == 0b00
    assert bip2_fold(0x80) == 0b10
    assert bip2_fold(0x40) == 0b01
    assert bip2_fold(0xAA) == 0b00
    assert bip2_fold(0x2A) == 0b10
    assert bip2_fold(0x15) == 0b01
    assert bip2_fold(0x04) == 0b01


# WHOLE MAPPER

class Sources:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.sent = {chan: [] for chan in range(84)}

    def fetch(self, chan, store, store_chan, count):
        assert store == store_of(chan)
        assert store_chan == store_channel_of(chan)
        bits = [self.rng.randrange(2) for _ in range(count)]
        self.sent[chan].extend(bits)
        return bits


def run_superframes(count, decide, seed=1, trace=None):
    sources = Sources(seed)
    mapper = Mapper(sources.fetch, decide, trace)
    frames = []
    for number in range(4 * count):
        frames.append(mapper.frame(number % 4, number % 16))
    return mapper, sources, frames


def test_frame_flags():
    _, _, frames = run_superframes(1, lambda chan: JUST_NOM)
    for phase, frame in enumerate(frames):
        assert len(frame) == SLOTS_PER_FRAME
        assert sum(byte.pl for byte in frame) == 3 * 87 * 9
        assert sum(byte.v1 for byte in frame) == (84 if phase == 0 else 0)
        for byte in frame:
            decoded = decode_slot(byte.slot)
            if decoded.kind == "toh":
                assert (byte.data, byte.pl, byte.par) == (0, 0, 1)


def test_first_frame_values():
    trace = list(range(0xA0, 0xB0))
    _, _, frames = run_superframes(1, lambda chan: JUST_NOM, trace=trace)
    first = frames[0]
    assert [first[9 + sts].data for sts in range(3)] == [0xA0] * 3
    assert [first[270 + 9 + sts].data for sts in range(3)] == [0] * 3
    assert first[2 * 270 + 9].data == 0x02
    assert first[5 * 270 + 9].data == 0xFC
    assert first[12].data == 0x6C
    assert first[3 * 33].data == 0x04


def test_b3_covers_previous_spe():
    _, _, frames = run_superframes(1, lambda chan: JUST_POS)
    for sts in range(3):
        expected = 0
        for byte in frames[0]:
            decoded = decode_slot(byte.slot)
            if decoded.sts == sts and byte.pl:
                expected ^= byte.data
        assert frames[1][270 + 9 + sts].data == expected


def test_bip2_covers_previous_vt_spe():
    _, _, frames = run_superframes(2, lambda chan: JUST_NEG)
    for chan in (0, 41, 83):
        total = 0
        v5 = None
        for phase in range(8):
            for byte in frames[phase]:
                decoded = decode_slot(byte.slot)
                if decoded.kind != "vt" or decoded.chan != chan or decoded.byte == 0:
                    continue
                if phase == 4 and decoded.byte == 1:
                    v5 = byte.data
                if phase < 4:
                    total ^= bip2_fold(byte.data)
        assert v5 >> 6 == total


def test_decision_latched_for_the_superframe():
    asked = []

    def decide(chan):
        asked.append(chan)
        return (JUST_NOM, JUST_POS, JUST_NEG)[len(asked) % 3]

    mapper, sources, frames = run_superframes(2, decide)
    assert sorted(asked) == sorted(list(range(84)) * 2)
    for chan in range(84):
        counts = [k for logged, k in mapper.fetch_log if logged == chan]
        assert sum(counts[: len(counts) // 2]) in (771, 772, 773)


def test_bits_delivered_in_order():
    justs = itertools.cycle([JUST_POS, JUST_NEG, JUST_NOM])
    answers = {}

    def decide(chan):
        answers.setdefault(chan, []).append(next(justs))
        return answers[chan][-1]

    mapper, sources, frames = run_superframes(2, decide)
    slots = {}
    for slot in range(SLOTS_PER_FRAME):
        decoded = decode_slot(slot)
        if decoded.kind == "vt":
            slots[decoded.chan, decoded.byte] = slot

    for chan in range(84):
        carried = []
        for superframe in range(2):
            just = answers[chan][superframe]
            for phase, byte_index, bit in data_positions(just):
                frame = frames[4 * superframe + phase]
                carried.append((frame[slots[chan, byte_index]].data >> bit) & 1)
        assert carried == sources.sent[chan]


def test_b3_hand_worked():
    mapper = Mapper(lambda chan, store, store_chan, count: [0] * count, lambda chan: JUST_NOM)
    first = mapper.frame(0, 0)
    second = mapper.frame(1, 1)
    assert [first[270 + 9 + sts].data for sts in range(3)] == [0, 0, 0]
    # C2 0x02 and H4 0xFC; V1, V5 and the control bytes cancel in pairs
    assert [second[270 + 9 + sts].data for sts in range(3)] == [0xFE] * 3


def test_bip2_hand_worked():
    mapper = Mapper(lambda chan, store, store_chan, count: [0] * count, lambda chan: JUST_NOM)
    frames = [mapper.frame(number % 4, number) for number in range(5)]
    # V5 0x04 folds to 01, each of the three C bytes 0x80 to 10
    assert frames[0][3 * 33].data == 0x04
    assert frames[4][3 * 33].data == 0xC4


@pytest.mark.parametrize("keep_decisions, c_bits", [(False, 0b10), (True, 0b11)])
def test_skipped_v5_sends_nominal(keep_decisions, c_bits):
    mapper = Mapper(lambda chan, store, store_chan, count: [1] * count, lambda chan: JUST_NEG,
                    keep_decisions=keep_decisions)
    for number in range(4):
        mapper.frame(number, number)
    for slot in range(50):
        mapper.byte(slot, 0, 4)
    frame = mapper.frame(1, 5)
    control = next(slot for slot in range(SLOTS_PER_FRAME)
                   if decode_slot(slot).chan == 0 and decode_slot(slot).byte == 2)
    assert frame[control].data >> 6 == c_bits
