import pytest

from model import ES_BITS, EV_CLEAR, EV_READ, EV_WRITE, JUST_NEG, JUST_NOM, JUST_POS, channel_of, store_channel_of, store_of
from model.smoother import (
    EVENT_AFTER, EVENT_BEFORE, PAIR_CHANNELS, SAME_CYCLE, Pair, Smoother, State, clear, decide, filter_fill,
    run_model, same_channel_pairs, Generator, write_vectors,
)


# STATE WORD

def test_pack_layout():
    assert State(active=1, sd=0xABC, avg=0x1234).pack() == 0x8ABC1234
    assert State.unpack(0x8ABC1234) == State(active=1, sd=0xABC, avg=0x1234)
    assert State(active=0, sd=2048, avg=0).pack() == 0x08000000


# UPDATE RULES

def test_clear():
    assert clear(State(1, 17, 999), 1, 96) == State(1, 2048, 1536)
    assert clear(State(1, 17, 999), 0, 16) == State(0, 2048, 256)
    assert clear(State(), 1, 191) == State(1, 2048, 3056)


def test_filter():
    assert filter_fill(State(1, 5, 1536), 102) == State(1, 5, 1542)
    assert filter_fill(State(0, 5, 1536), 96) == State(0, 5, 1536)
    assert filter_fill(State(1, 0, 0), 191) == State(1, 0, 191)
    assert filter_fill(State(1, 0, 3056), 191) == State(1, 0, 3056)
    assert filter_fill(State(1, 0, 15), 0) == State(1, 0, 15)
    assert filter_fill(State(1, 0, 16), 0) == State(1, 0, 15)


def test_filter_settles_at_sixteen_times_fill():
    state = State(1, 0, 0)
    for _ in range(400):
        state = filter_fill(state, 200)
    assert 3200 <= state.avg <= 3215


def test_decision_nominal_at_centre():
    assert decide(State(1, 2048, 1536), 0) == (State(1, 2048, 1536), JUST_NOM)


def test_decision_positive():
    assert decide(State(1, 4095, 3056), 0) == (State(1, 1519, 3056), JUST_POS)
    assert decide(State(1, 2560, 3072), 0) == (State(1, 0, 3072), JUST_POS)
    assert decide(State(1, 2559, 3072), 0) == (State(1, 4095, 3072), JUST_NOM)


def test_decision_negative():
    assert decide(State(1, 0, 0), 0) == (State(1, 2560, 0), JUST_NEG)
    assert decide(State(1, 1536, 0), 0) == (State(1, 0, 0), JUST_NOM)
    assert decide(State(1, 1535, 0), 0) == (State(1, 4095, 0), JUST_NEG)


def test_decision_inactive_or_busy():
    assert decide(State(0, 0, 0), 0) == (State(0, 0, 0), JUST_NOM)
    assert decide(State(1, 0, 0), 1) == (State(1, 0, 0), JUST_NOM)


# SMOOTHER

def test_events_and_counts():
    model = Smoother()
    model.event(EV_CLEAR, 1, 30, 176)
    model.event(EV_WRITE, 0, 30, 192 - 16)
    assert model.decision(30, 0b000) == JUST_NOM
    assert model.decision(30, 0b000) == JUST_POS
    assert model.decision(30, 0b010) == JUST_NOM
    model.event(EV_CLEAR, 1, 31, 0)
    model.event(EV_READ, 0, 31, 0)
    assert model.decision(31, 0b101) == JUST_NOM
    assert model.decision(31, 0b101) == JUST_NEG
    assert model.answers == [(30, JUST_NOM), (30, JUST_POS), (30, JUST_NOM), (31, JUST_NOM), (31, JUST_NEG)]
    assert model.counts == [(30, 0), (31, 1)]
    assert len(model.writes) == 9
    assert model.words[30] == State(1, 512, 2816).pack()


def test_port_of_decision():
    model = Smoother()
    for chan in (27, 28, 55, 56, 83):
        model.event(EV_CLEAR, 1, chan, 0)
    first = [model.decision(chan, 0b010) for chan in (27, 28, 55, 56, 83)]
    second = [model.decision(chan, 0b010) for chan in (27, 28, 55, 56, 83)]
    assert first == [JUST_NOM] * 5
    assert second == [JUST_NEG, JUST_NOM, JUST_NOM, JUST_NEG, JUST_NEG]


def test_unknown_event_rejected():
    with pytest.raises(ValueError):
        Smoother().event(3, 0, 0, 0)


@pytest.mark.parametrize("offset", [100, -37, 1, 1520, -1536])
def test_sigma_delta_rate(offset):
    """A constant avg gives exactly floor((2048 + n offset) / 4096) net POS after n decisions."""
    avg = 1536 + offset
    model = Smoother()
    model.words[5] = State(1, 2048, avg).pack()
    net = 0
    for decisions in range(1, 3001):
        just = model.decision(5, 0)
        net += {JUST_POS: 1, JUST_NEG: -1, JUST_NOM: 0}[just]
        assert net == (2048 + decisions * offset) // 4096
    assert abs(net - 3000 * offset / 4096) <= 1


def test_sigma_delta_rate_from_filtered_fill():
    model = Smoother()
    model.event(EV_CLEAR, 1, 40, 150)
    net = 0
    for decisions in range(1, 2001):
        for _ in range(10):
            model.event(EV_WRITE, 1, 40, 150)
        just = model.decision(40, 0)
        net += {JUST_POS: 1, JUST_NEG: -1, JUST_NOM: 0}[just]
    assert model.state(40).avg == 2400
    assert net == (2048 + 2000 * 864) // 4096


# CHANNEL MAP

def test_store_map():
    assert [store_of(c) for c in (0, 1, 2, 3, 4, 27, 28, 31, 83)] == [0, 0, 1, 1, 0, 1, 2, 3, 5]
    assert [store_channel_of(c) for c in (0, 1, 2, 3, 4, 5, 27)] == [0, 1, 0, 1, 2, 3, 13]
    for chan in range(84):
        assert channel_of(store_of(chan), store_channel_of(chan)) == chan


# VECTORS

def test_generator_respects_stores():
    lines = Generator(7).build(2000)
    for line in lines:
        for store, event in enumerate(line.lanes):
            if event is not None:
                assert store_of(event[2]) == store
                assert 0 <= event[3] <= ES_BITS
        if line.decision is not None:
            assert line.barrier & 1
            assert line.hold == 0


def test_vector_files(tmp_path):
    summary = write_vectors(tmp_path, 500, 3)
    assert summary["positive"] > 0 and summary["negative"] > 0
    sizes = [int(text, 16) for text in (tmp_path / "sizes.hex").read_text().split()]
    assert sizes[0] == summary["lines"]
    assert sizes[1] == summary["decisions"]
    assert len((tmp_path / "stimulus.hex").read_text().split()) == sizes[0]
    assert len((tmp_path / "final.hex").read_text().split()) == 256
    offsets = [int(text, 16) for text in (tmp_path / "offsets.hex").read_text().split()]
    assert len(offsets) == 85 and offsets[-1] == sizes[3]
    assert sizes[4] == summary["pairs"] == len((tmp_path / "pairs.hex").read_text().split())


def test_corrupt_vectors_differ(tmp_path):
    write_vectors(tmp_path / "good", 300, 4)
    write_vectors(tmp_path / "bad", 300, 4, corrupt="final")
    assert (tmp_path / "good" / "final.hex").read_text() != (tmp_path / "bad" / "final.hex").read_text()
    assert (tmp_path / "good" / "answers.hex").read_text() == (tmp_path / "bad" / "answers.hex").read_text()


def test_replay_matches_generated_order():
    generator = Generator(11)
    words = generator.random_state_words()
    lines = generator.build(300)
    first = run_model(lines, words)
    second = run_model(lines, words)
    assert first.words == second.words and first.answers == second.answers


# SAME CHANNEL PAIRS

def test_directed_pairs_change_the_answer():
    pairs = same_channel_pairs(1)
    read, write, clear_pair = pairs[:3]
    assert [pair.outcome(True)[1] for pair in (read, write, clear_pair)] == [JUST_NOM, JUST_NOM, JUST_POS]
    assert [pair.outcome(False)[1] for pair in (read, write, clear_pair)] == [JUST_POS, JUST_NEG, JUST_NOM]


def test_pairs_cover_every_timing_and_channel():
    pairs = same_channel_pairs(2)
    assert {(pair.chan, pair.timing) for pair in pairs} == {
        (chan, timing) for chan in PAIR_CHANNELS for timing in (EVENT_BEFORE, SAME_CYCLE, EVENT_AFTER)}
    assert all(pair.telling() for pair in pairs)
    assert {store_of(chan) for chan in PAIR_CHANNELS} >= {0, 5}


def test_pair_that_cannot_tell_the_order():
    # At the centre with a fill that keeps avg, either order gives the same words.
    pair = Pair(5, SAME_CYCLE, State(1, 100, 1536).pack(), (EV_READ, 1, 5, 96))
    assert not pair.telling()


def test_pair_encoding():
    pair = same_channel_pairs(3)[-1]
    line = pair.encode()
    (first_d, second_d), just_d = pair.outcome(True)
    (first_e, second_e), just_e = pair.outcome(False)
    fields = [(0, 32, pair.word), (32, 32, first_d), (64, 32, second_d), (96, 32, first_e), (128, 32, second_e),
              (160, 2, just_d), (162, 2, just_e), (164, 9, pair.event[3]), (173, 2, pair.event[0]),
              (175, 1, pair.event[1]), (176, 2, pair.timing), (178, 7, pair.chan)]
    for low, width, value in fields:
        assert (line >> low) & ((1 << width) - 1) == value
    assert line >> 185 == 0
