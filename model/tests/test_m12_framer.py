import itertools
import random

from model.m12_framer import (
    BLOCK, DS2_RATE, F_AFTER, HALF, M3_POS, MFRAME, MIMIC_PERIOD, SUBFRAME, US_PER_BIT, Ds2Source, Framer,
    false_accept_probability, run_hunt, run_hunts, search_pass_probability, summary,
)

WATCH_BITS = int(4000 * DS2_RATE)


def framed_source(seed, mimic=False):
    """A framer in its true frame on a clean stream, with the source at the bit after the accepting M3."""
    source = Ds2Source(random.Random(seed), mimic)
    source.restart()
    framer = Framer()
    hunt = run_hunt(source, framer, WATCH_BITS)
    assert hunt.reframe_bits is not None and framer.in_frame
    return source, framer


def run_bits(source, framer, count):
    events = []
    for _ in range(count):
        bit, position = source.next_bit()
        framer.step(bit)
        events.append((position, framer.lost, framer.payload))
    return events


# STREAM

def test_stream_overhead():
    source = Ds2Source(random.Random(3))
    source.restart(0)
    bits = [source.next_bit()[0] for _ in range(2 * MFRAME)]
    for start in (0, MFRAME):
        for subframe in range(4):
            base = start + subframe * SUBFRAME
            assert bits[base + 2 * BLOCK] == 0
            assert bits[base + 5 * BLOCK] == 1
            assert len({bits[base + BLOCK * block] for block in (1, 3, 4)}) == 1
        assert [bits[start + subframe * SUBFRAME] for subframe in range(3)] == [0, 1, 1]


def test_mimic_positions_alternate():
    source = Ds2Source(random.Random(4), mimic=True)
    source.restart(0)
    bits = [source.next_bit()[0] for _ in range(MFRAME)]
    alternating = [offset for offset in range(HALF)
                   if all(bits[offset + HALF * n] != bits[offset + HALF * (n + 1)] for n in range(7))]
    assert 2 * BLOCK in alternating
    assert len(alternating) >= 3


def test_fixed_c_groups_of_false_frames():
    """Where no stuff slot falls between them, the C bits around every false F0 are equal."""
    source = Ds2Source(random.Random(4), mimic=True, fixed_c=True)
    source.restart(0)
    bits = []
    where = {}
    for index in range(12 * MFRAME):
        before = [ds1.taken for ds1 in source.ds1]
        bits.append(source.next_bit()[0])
        for lane, ds1 in enumerate(source.ds1):
            if ds1.taken != before[lane]:
                where[lane, before[lane]] = index
    groups = 0
    for lane, ds1 in enumerate(source.ds1):
        for n in range(ds1.mimic_phase, ds1.taken - 100, MIMIC_PERIOD):
            f0 = where[lane, n]
            if bits[f0] != 0 or [where.get((lane, n + offset)) for offset in (-12, 12, 24)] != [
                    f0 - BLOCK, f0 + BLOCK, f0 + 2 * BLOCK]:
                continue
            groups += 1
            assert bits[f0 - BLOCK] == bits[f0 + BLOCK] == bits[f0 + 2 * BLOCK]
    assert groups > 100


def test_m1_errors_leave_no_pattern():
    source = Ds2Source(random.Random(5))
    source.restart(0)
    source.m1_errors = 3
    bits = [source.next_bit()[0] for _ in range(5 * MFRAME)]
    m_bits = [bits[n * SUBFRAME] for n in range(20)]
    assert m_bits[:12] == [1] * 12
    assert m_bits[12:16] == [0, 1, 1, 1]
    assert all(bits[n * SUBFRAME + 2 * BLOCK] == 0 for n in range(20))


# HUNT

def test_true_frame_on_random_payload():
    summary_random = summary(run_hunts(30, mimic=False, seed=21))
    assert summary_random["not_reframed"] == 0
    assert summary_random["false_frames"] == 0
    assert summary_random["reframe_longest_us"] < 3000


def test_mimic_payload_never_framed():
    summary_mimic = summary(run_hunts(60, mimic=True, seed=22))
    assert summary_mimic["visits"] > 4 * 60
    assert summary_mimic["false_frames"] == 0
    assert summary_mimic["not_reframed"] == 0
    assert summary_mimic["reframe_longest_us"] < 3000


def test_weak_rule_frames_on_mimic():
    weak = summary(run_hunts(60, mimic=True, seed=22, fast_confirms=1, slow_confirms=1))
    assert weak["false_frames"] > 0
    assert weak["false_payload_hunts"] > 0


def test_acceptance_follows_take():
    source = Ds2Source(random.Random(5))
    source.restart()
    framer = Framer()
    take = None
    for index in range(WATCH_BITS):
        bit, position = source.next_bit()
        assert not framer.payload
        framer.step(bit)
        if framer.taken:
            take = index
        if framer.accepted:
            break
    assert position == M3_POS
    assert 6 * SUBFRAME + BLOCK <= index - take <= 9 * SUBFRAME + BLOCK


def test_slow_confirmation_under_c_errors():
    source = Ds2Source(random.Random(6))
    source.restart()
    source.c_errors = 10 ** 9
    framer = Framer()
    take = None
    for index in range(3 * WATCH_BITS):
        bit, position = source.next_bit()
        framer.step(bit)
        if framer.taken:
            take = index
        if framer.accepted:
            break
    assert framer.in_frame and position == M3_POS
    assert index - take >= 5 * MFRAME


def test_stream_start_after_f():
    source = Ds2Source(random.Random(7))
    for _ in range(20):
        source.restart()
        assert (source.position - F_AFTER) % HALF == 0


# FRAME CHECKS

def test_single_m_error_kept():
    source, framer = framed_source(8)
    source.m_errors = 1
    events = run_bits(source, framer, 3 * MFRAME)
    assert not any(lost for _, lost, _ in events)
    assert framer.in_frame


def test_m_errors_in_two_frames_lose():
    source, framer = framed_source(9)
    source.m_errors = 2
    run_bits(source, framer, MFRAME // 2)
    source.m_errors = 0
    events = run_bits(source, framer, MFRAME // 2)
    assert not any(lost for _, lost, _ in events)
    source.m_errors = 1
    events = run_bits(source, framer, 2 * MFRAME)
    assert any(lost for _, lost, _ in events)


def test_single_f_error_kept():
    source, framer = framed_source(10)
    source.f_errors = 1
    events = run_bits(source, framer, 2 * MFRAME)
    assert not any(lost for _, lost, _ in events)


def test_two_f_errors_lose():
    source, framer = framed_source(11)
    source.f_errors = 2
    events = run_bits(source, framer, 2 * HALF + 1)
    assert any(lost for _, lost, _ in events)
    assert not framer.in_frame and framer.hunting


def test_payload_bits_per_frame():
    source, framer = framed_source(12)
    events = run_bits(source, framer, MFRAME)
    assert 4 * 288 - 4 <= sum(payload for _, _, payload in events) <= 4 * 288


# PROBABILITY

def test_search_probability_by_count():
    for count in range(3, 8):
        hits = sum(any(bits[n:n + 3] == (0, 1, 1) for n in range(count - 2))
                   for bits in itertools.product((0, 1), repeat=count))
        assert abs(search_pass_probability(count) - hits / 2 ** count) < 1e-12


def test_false_accept_probability():
    total, fast, slow = false_accept_probability()
    assert abs(slow - search_pass_probability() / 8 ** 5) < 1e-15
    assert total == fast + slow
    assert total < 2.5e-5
    assert US_PER_BIT * MFRAME < 187
