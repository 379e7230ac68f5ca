import random
from dataclasses import replace

import pytest

from model import JUST_NEG, JUST_NOM, JUST_POS, SLOTS_PER_FRAME
from model.add_bus import IDLE, AddBus
from model.mapper import Mapper, decode_slot

FRAME = SLOTS_PER_FRAME
ROW = 270
CHANNELS = frozenset(range(84))
V5_SLOT = {decode_slot(slot).chan: slot for slot in range(FRAME)
           if decode_slot(slot).kind == "vt" and decode_slot(slot).byte == 1}
FIRST_V5 = 99
LAST_V5 = 182

# Bus timing
LEAD = 3                   # slot n requested at the edge of slot n - 3
LAG = 4                    # byte of slot n out at the edge of slot n + 4
IDLE_EDGES = LEAD + LAG    # E+1 to E+7 after a realigning edge E
FIRST_SLOT = LEAD + 1      # first slot requested after a marker

JUST_OF_C = {(1, 0): JUST_NOM, (0, 0): JUST_POS, (1, 1): JUST_NEG}
S_BITS = {JUST_NOM: (0, 1), JUST_POS: (1, 1), JUST_NEG: (0, 0)}    # data bits are all ones


def deciders(cut):
    """Channels that decide in a phase 0 frame that a marker cuts at old slot cut."""
    return frozenset(chan for chan, slot in V5_SLOT.items() if slot <= cut + LEAD)


def edge_of(frame, slot):
    """Edge of a slot of the first alignment, which starts at edge 0."""
    return frame * FRAME + slot


# STORES AND SMOOTHER

class Channels:
    """Stores that return ones, and a smoother that answers positive or negative.

    A refilling channel answers nominal from its second decision on. No
    running channel answers nominal, so any repeat shows on the bus.
    """

    def __init__(self, seed, refill=()):
        self.rng = random.Random(seed)
        self.refill = set(refill)
        self.answers = {chan: [] for chan in CHANNELS}

    def fetch(self, chan, store, store_chan, count):
        return [1] * count

    def decide(self, chan):
        if chan in self.refill and self.answers[chan]:
            just = JUST_NOM
        else:
            just = self.rng.choice((JUST_POS, JUST_NEG))
        self.answers[chan].append(just)
        return just


def run_through(bus, superframe):
    """Run the bus until every byte requested for the superframe has left or been dropped."""
    while not bus.requests or bus.requests[-1].superframe <= superframe:
        assert len(bus.loads) < 40 * FRAME, "the bus never reached the superframe"
        bus.run(len(bus.loads) + ROW)
    bus.run(len(bus.loads) + IDLE_EDGES + 1)
    return bus


def drive(bus, seed=1, refill=(), keep_decisions=False, edges=None):
    channels = Channels(seed, refill)
    mapper = Mapper(channels.fetch, channels.decide, keep_decisions=keep_decisions)
    return bus.drive(mapper, edges), channels


# DECODING

def decisions(bus, channels, edges=None):
    """The smoother's answer for each (superframe, channel), paired with the V5 requests in order."""
    answers = {chan: iter(channels.answers[chan]) for chan in CHANNELS}
    made = {}
    for request in bus.requests:
        if edges is not None and request.edge >= edges:
            break
        decoded = decode_slot(request.slot)
        if request.phase == 0 and decoded.kind == "vt" and decoded.byte == 1:
            key = request.superframe, decoded.chan
            assert key not in made, f"second V5 request for {key}"
            made[key] = next(answers[decoded.chan])
    for chan in CHANNELS:
        assert next(answers[chan], None) is None, f"channel {chan} decided without a V5 request"
    return made


def sent_justifications(bus, data):
    """Justification decoded from the C and S bits on the bus, by (superframe, channel).

    Returns the justifications, the phases whose control byte was sent, and
    the faults found in the bits themselves.
    """
    controls = {}
    for index, byte in zip(bus.loads, data):
        if index is None:
            continue
        request = bus.requests[index]
        decoded = decode_slot(request.slot)
        if decoded.kind == "vt" and decoded.byte == 2 and request.phase != 0:
            controls.setdefault((request.superframe, decoded.chan), {})[request.phase] = byte.data

    sent = {}
    phases = {}
    faults = []
    for key, by_phase in controls.items():
        c_bits = {(byte >> 7 & 1, byte >> 6 & 1) for byte in by_phase.values()}
        if len(c_bits) != 1:
            faults.append(f"{key}: C1 and C2 copies differ {sorted(c_bits)}")
            continue
        c_pair = c_bits.pop()
        if c_pair not in JUST_OF_C:
            faults.append(f"{key}: C1 C2 = {c_pair}")
            continue
        just = JUST_OF_C[c_pair]
        if 3 in by_phase and (by_phase[3] >> 2 & 1, by_phase[3] >> 1 & 1) != S_BITS[just]:
            faults.append(f"{key}: S bits {by_phase[3]:#04x} against C bits {c_pair}")
        sent[key] = just
        phases[key] = set(by_phase)
    return sent, phases, faults


def wrong_justifications(bus, data, channels, superframes):
    """Channels of the given superframes whose bits carry neither nominal nor their own decision."""
    made = decisions(bus, channels, len(data))
    sent, _, faults = sent_justifications(bus, data)
    assert faults == []
    return {key: just for key, just in sent.items()
            if key[0] in superframes and just != made.get(key, JUST_NOM)}


def last_decision(made, superframe, chan):
    earlier = [key for key in made if key[1] == chan and key[0] < superframe]
    return made[max(earlier)] if earlier else JUST_NOM


def check_table(bus, data, channels, expected):
    """Compare the bus with the deciders expected per superframe and with their decisions."""
    made = decisions(bus, channels)
    sent, phases, faults = sent_justifications(bus, data)
    assert faults == []

    for superframe, chans in expected.items():
        assert {chan for sf, chan in made if sf == superframe} == chans, f"deciders of superframe {superframe}"
        for chan in CHANNELS:
            key = superframe, chan
            if key in sent:
                assert sent[key] == made.get(key, JUST_NOM), f"{key} sent {sent[key]}, decided {made.get(key)}"

    last = max(expected)
    for superframe in (last - 1, last):
        for chan in CHANNELS:
            assert phases.get((superframe, chan)) == {1, 2, 3}, f"C bytes of {(superframe, chan)} not all sent"


def repeats_in_1_4(bus, expected, refill=()):
    """Justifications that release 1.4 sends on the same bus without a decision of their superframe.

    The mapper runs up to the end of the last superframe that misses deciders.
    """
    partial = [superframe for superframe, chans in expected.items() if chans != CHANNELS]
    last_partial = max(partial, default=min(expected))
    edges = next(request.edge for request in bus.requests if request.superframe > last_partial) + IDLE_EDGES + 1
    data, channels = drive(bus, refill=refill, keep_decisions=True, edges=edges)
    made = decisions(bus, channels, edges)
    wrong = wrong_justifications(bus, data, channels, set(expected))
    for (superframe, chan), just in wrong.items():
        assert (superframe, chan) not in made
        assert just == last_decision(made, superframe, chan) != JUST_NOM

    sent, _, _ = sent_justifications(bus, data)
    skipped = {(superframe, chan) for superframe, chans in expected.items() for chan in CHANNELS - chans
               if (superframe, chan) in sent and last_decision(made, superframe, chan) != JUST_NOM}
    assert set(wrong) == skipped, "release 1.4 repeats in other cases than the skipped V5 requests"
    return wrong


def check_realign(markers, expected, resets=(), refill=()):
    """Run a marker schedule and check it against the table, then under release 1.4.

    Returns the bus, its bytes and the repeats of release 1.4.
    """
    bus = run_through(AddBus(markers, resets), max(expected))
    data, channels = drive(bus, refill=refill)
    check_table(bus, data, channels, expected)
    return bus, data, repeats_in_1_4(bus, expected, refill)


def partial(expected):
    return any(chans != CHANNELS for chans in expected.values())


# BUS ORDER

def test_nothing_before_the_first_marker():
    marker = 100
    bus = AddBus(markers=[marker]).run(marker + 3 * FRAME)
    assert bus.requests[0].edge == marker + 1
    first_byte = marker + FIRST_SLOT + LAG
    assert bus.loads[:first_byte] == [None] * first_byte
    first = bus.requests[bus.loads[first_byte]]
    assert first is bus.requests[0]
    assert (first.slot, first.phase, first.frame) == (FIRST_SLOT, 0, 0)


def test_requests_in_bus_order():
    bus = AddBus(markers=[0]).run(17 * FRAME + 50)
    slots = [(request.frame, request.phase, request.slot) for request in bus.requests]
    expected = [((n // FRAME) % 16, (n // FRAME) % 4, n % FRAME) for n in range(FIRST_SLOT, FIRST_SLOT + len(slots))]
    assert slots == expected
    assert [request.edge for request in bus.requests] == list(range(1, len(slots) + 1))

    for edge, index in enumerate(bus.loads):
        if edge < FIRST_SLOT + LAG:
            assert index is None
        else:
            assert bus.requests[index].slot == (edge - LAG) % FRAME


def test_marker_at_slot_0_changes_nothing():
    every_frame = AddBus(markers=[edge_of(frame, 0) for frame in range(6)]).run(6 * FRAME)
    first_only = AddBus(markers=[0]).run(6 * FRAME)
    assert every_frame.requests == first_only.requests
    assert every_frame.loads == first_only.loads
    assert every_frame.realigns == []


@pytest.mark.parametrize("slot", [1, 2, 3, 4, 5, 32, 1000, FRAME - 4, FRAME - 3, FRAME - 2, FRAME - 1])
def test_realign_drops_the_old_requests(slot):
    realign = edge_of(2, slot)
    bus = AddBus(markers=[0, realign]).run(realign + 3 * FRAME)
    assert bus.realigns == [(realign, slot)]
    position = 2 * FRAME + slot

    at_marker = [request for request in bus.requests if request.edge == realign]
    assert len(at_marker) == 1
    old = at_marker[0]
    assert old.alignment == 1
    assert old.number * FRAME + old.slot == position + 3

    new = next(request for request in bus.requests if request.alignment == 2)
    assert new.edge == realign + 1
    assert (new.slot, new.number, new.phase) == (4, 3, 3)

    dropped = [request for request in bus.requests if request.fate == "dropped"]
    assert [request.number * FRAME + request.slot for request in dropped] == list(range(position - 3, position + 4))
    assert all(request.fate == "sent" for request in bus.requests if request.edge < realign + 2 * FRAME
               and request not in dropped)

    loaded = bus.requests[bus.loads[realign]]
    assert loaded.alignment == 1 and loaded.number * FRAME + loaded.slot == position - 4
    assert bus.loads[realign + 1:realign + 8] == [None] * 7
    assert bus.requests[bus.loads[realign + 8]] is new

    data, _ = drive(bus)
    assert data[realign + 1:realign + 8] == [IDLE] * 7
    assert data[realign + 8] != IDLE


@pytest.mark.parametrize("offset", range(1, IDLE_EDGES + 1))
def test_marker_in_the_idle_edges_realigns_again(offset):
    realign = edge_of(1, 500)
    bus = AddBus(markers=[0, realign, realign + offset]).run(realign + 2 * FRAME)
    assert bus.realigns == [(realign, 500), (realign + offset, offset)]
    second = [request for request in bus.requests if request.alignment == 2]
    assert [request.edge for request in second] == list(range(realign + 1, realign + offset + 1))
    assert [request.slot for request in second] == list(range(FIRST_SLOT, offset + LEAD + 1))
    assert all(request.fate == "dropped" for request in second)
    third = [request for request in bus.requests if request.alignment == 3]
    assert third[0].phase == 3 and third[0].edge == realign + offset + 1
    last_idle = realign + offset + IDLE_EDGES
    assert bus.loads[realign + 1:last_idle + 1] == [None] * (last_idle - realign)
    assert bus.requests[bus.loads[last_idle + 1]] is third[0]


def test_bus_reset_idles_and_restarts_at_phase_0():
    start = edge_of(5, 1200)
    aligned = start + 60
    bus = AddBus(markers=[0, start + 10, aligned], resets=[(start, 40)]).run(start + 3 * FRAME)
    assert bus.alignments == [0, aligned]
    assert all(load is None for load in bus.loads[start:aligned + FIRST_SLOT + LAG])
    assert bus.loads[aligned + FIRST_SLOT + LAG] is not None
    assert not any(request.fate == "pending" for request in bus.requests if request.edge < start)
    after = [request for request in bus.requests if request.edge >= start]
    assert after[0].edge == aligned + 1
    assert (after[0].slot, after[0].phase, after[0].frame, after[0].superframe) == (FIRST_SLOT, 0, 0, 2)

    data, _ = drive(bus)
    assert data[aligned + V5_SLOT[0] + LAG].data == 0x04


# JUSTIFICATIONS ACROSS A REALIGNMENT

def slot_class(slot):
    if slot == 0:
        return "expected"
    if slot <= 95:
        return "before"
    if slot <= 178:
        return "inside"
    return "after"


def test_decider_table():
    assert sorted(V5_SLOT.values()) == list(range(FIRST_V5, LAST_V5 + 1))
    for slot in range(1, FRAME):
        chans = deciders(slot)
        assert chans == {chan for chan, v5 in V5_SLOT.items() if FIRST_V5 <= v5 <= slot + 3}
        assert {"before": not chans, "inside": chans and chans != CHANNELS,
                "after": chans == CHANNELS}[slot_class(slot)], f"slot {slot}"


CUT_SLOTS = [0, 1, 32, 95, 96, 97, 140, 178, 179, 183, 1000, 2428, 2429]


@pytest.mark.parametrize("phase", range(4))
@pytest.mark.parametrize("slot", CUT_SLOTS)
def test_one_marker(phase, slot):
    expected = {1: CHANNELS, 2: CHANNELS, 3: CHANNELS}
    if phase == 0 and slot != 0:
        expected[1] = deciders(slot)
    bus, _, repeats = check_realign([0, edge_of(4 + phase, slot)], expected)
    assert len(bus.realigns) == int(slot != 0)
    assert len(repeats) == len(CHANNELS - expected[1])
    if phase == 0:
        skipped = {"expected": 0, "before": 84, "inside": LAST_V5 - slot - LEAD, "after": 0}
        assert len(repeats) == skipped[slot_class(slot)]


def several_markers():
    cases = {}

    first = edge_of(4, 1000)
    cases["phase 0 at 1000, E+3"] = [0, first, first + 3], {1: CHANNELS, 2: CHANNELS, 3: CHANNELS}

    first = edge_of(7, 500)
    for offset in (1, 4, 7):
        cases[f"phase 3 at 500, E+{offset}"] = (
            [0, first, first + offset], {1: CHANNELS, 2: frozenset(), 3: CHANNELS, 4: CHANNELS})
    cases["phase 3 at 500, E+3, E+7"] = (
        [0, first, first + 3, first + 7], {1: CHANNELS, 2: frozenset(), 3: CHANNELS, 4: CHANNELS})

    first = edge_of(4, 130)
    cases["phase 0 at 130, E+5, slot 800"] = (
        [0, first, first + 5, first + 805], {1: deciders(130), 2: CHANNELS, 3: CHANNELS})

    first = edge_of(4, 60)
    cases["phase 0 at 60, E+2, E+8"] = [0, first, first + 2, first + 8], {1: frozenset(), 2: CHANNELS, 3: CHANNELS}

    first = edge_of(4, 96)
    cases["phase 0 at 96, E+7"] = [0, first, first + 7], {1: deciders(96), 2: CHANNELS, 3: CHANNELS}

    first = edge_of(6, 700)
    for slot in (95, 96, 150, 178, 179):
        cases[f"phase 2 at 700, E+7, slot {slot}"] = (
            [0, first, first + 7, first + 7 + slot], {1: CHANNELS, 2: deciders(slot), 3: CHANNELS, 4: CHANNELS})
    return cases


SEVERAL_MARKERS = several_markers()


@pytest.mark.parametrize("name", SEVERAL_MARKERS)
def test_several_markers_in_a_superframe(name):
    markers, expected = SEVERAL_MARKERS[name]
    _, _, repeats = check_realign(markers, expected)
    assert bool(repeats) == partial(expected)


@pytest.mark.parametrize("second", [50, 96, 130, 178])
@pytest.mark.parametrize("phase", range(4))
def test_second_realign_in_the_next_frame(phase, second):
    first = edge_of(4 + phase, 130)
    expected = {1: deciders(130) if phase == 0 else CHANNELS, 2: CHANNELS, 3: CHANNELS}
    if phase == 3:
        expected.update({2: deciders(second), 4: CHANNELS})
    _, _, repeats = check_realign([0, first, first + second], expected)
    assert bool(repeats) == partial(expected)


RESET_CASES = [(0, 32, offset) for offset in range(1, 9)] + [(0, 140, 1), (0, 140, 8), (2, 1000, 1), (2, 1000, 8)]


@pytest.mark.parametrize("phase, slot, offset", RESET_CASES)
def test_bus_reset_after_realign(phase, slot, offset):
    realign = edge_of(4 + phase, slot)
    start = realign + offset
    aligned = start + 140
    markers = [0, realign, start + 20, aligned]
    expected = {1: deciders(slot) if phase == 0 else CHANNELS, 2: CHANNELS, 3: CHANNELS}
    bus, data, repeats = check_realign(markers, expected, resets=[(start, 100)])
    assert repeats == {}

    assert bus.alignments == [0, aligned]
    first_byte = aligned + FIRST_SLOT + LAG
    assert bus.loads[realign + 1:first_byte] == [None] * (first_byte - realign - 1)
    first = bus.requests[bus.loads[first_byte]]
    assert (first.slot, first.phase, first.frame, first.superframe) == (FIRST_SLOT, 0, 0, 2)
    for chan in CHANNELS:
        assert data[aligned + V5_SLOT[chan] + LAG].data == 0x04


@pytest.mark.parametrize("phase, slot", [(0, 120), (2, 1000)])
def test_realign_while_channels_refill(phase, slot):
    refill = {0, 41, 83}
    expected = {1: deciders(slot) if phase == 0 else CHANNELS, 2: CHANNELS, 3: CHANNELS}
    markers = [0, edge_of(4 + phase, slot)]
    bus, data, repeats = check_realign(markers, expected, refill=refill)
    assert {chan for _, chan in repeats} & refill == ({41, 83} if phase == 0 else set())

    sent, phases, _ = sent_justifications(bus, data)
    for superframe in expected:
        for chan in refill:
            assert sent[superframe, chan] == JUST_NOM
            assert phases[superframe, chan] == {1, 2, 3}


# CHECKS ON BAD INPUT

def test_table_check_fails_on_release_1_4():
    bus = run_through(AddBus([0, edge_of(4, 32)]), 3)
    data, channels = drive(bus, keep_decisions=True)
    with pytest.raises(AssertionError, match=r"\(1, \d+\) sent"):
        check_table(bus, data, channels, {1: frozenset(), 2: CHANNELS, 3: CHANNELS})


@pytest.mark.parametrize("slot, wrong", [(96, 95), (96, 97), (178, 177), (178, 179), (179, 178)])
def test_table_check_fails_on_a_class_edge_one_slot_off(slot, wrong):
    bus = run_through(AddBus([0, edge_of(4, slot)]), 3)
    data, channels = drive(bus)
    check_table(bus, data, channels, {1: deciders(slot), 2: CHANNELS, 3: CHANNELS})
    with pytest.raises(AssertionError, match="deciders of superframe 1"):
        check_table(bus, data, channels, {1: deciders(wrong), 2: CHANNELS, 3: CHANNELS})


def test_repeat_check_fails_on_a_class_edge_one_slot_off():
    bus = run_through(AddBus([0, edge_of(4, 140)]), 3)
    repeats_in_1_4(bus, {1: deciders(140), 2: CHANNELS, 3: CHANNELS})
    with pytest.raises(AssertionError, match="release 1.4 repeats in other cases"):
        repeats_in_1_4(bus, {1: deciders(141), 2: CHANNELS, 3: CHANNELS})


def test_decoder_finds_copies_that_differ():
    bus = run_through(AddBus([0]), 1)
    data, _ = drive(bus)
    edge = next(edge for edge, index in enumerate(bus.loads) if index is not None
                and bus.requests[index].phase == 2 and decode_slot(bus.requests[index].slot).byte == 2)
    data[edge] = replace(data[edge], data=data[edge].data ^ 0x40)
    _, _, faults = sent_justifications(bus, data)
    assert len(faults) == 1 and "copies differ" in faults[0]
