import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

from model import (
    AVG_SHIFT, CHANNELS, ES_BITS, ES_HALF, EV_CLEAR, EV_READ, EV_WRITE, FILL_W,
    JUST_NEG, JUST_NOM, JUST_POS, SD_BITS, SD_INIT, port_of, store_of,
)

SD_MODULUS = 1 << SD_BITS
CENTRE = ES_HALF << AVG_SHIFT
WORDS = 256
MAX_FILL = ES_BITS


@dataclass(frozen=True)
class State:
    active: int = 0
    sd: int = 0
    avg: int = 0

    def pack(self):
        return (self.active << 31) | (self.sd << 16) | self.avg

    @classmethod
    def unpack(cls, word):
        return cls(active=(word >> 31) & 1, sd=(word >> 16) & 0xFFF, avg=word & 0xFFFF)


# UPDATE RULES

def clear(state, active, fill):
    return State(active=active, sd=SD_INIT, avg=fill << AVG_SHIFT)


def filter_fill(state, fill):
    avg = state.avg - (state.avg >> AVG_SHIFT) + fill
    assert 0 <= avg <= 0xFFFF
    return State(active=state.active, sd=state.sd, avg=avg)


def decide(state, busy):
    """Return the new state and the justification of one decision."""
    if not state.active or busy:
        return state, JUST_NOM

    s = state.sd + state.avg - CENTRE
    if s >= SD_MODULUS:
        just, sd = JUST_POS, s - SD_MODULUS
    elif s < 0:
        just, sd = JUST_NEG, s + SD_MODULUS
    else:
        just, sd = JUST_NOM, s
    assert 0 <= sd < SD_MODULUS, "avg outside the range that fill can reach"
    return State(active=state.active, sd=sd, avg=state.avg), just


class Smoother:
    def __init__(self, words=None):
        self.words = list(words) if words is not None else [0] * WORDS
        self.writes = []
        self.answers = []
        self.counts = []
        self.blocked = 0                   # decisions of inactive or busy channels

    def state(self, chan):
        return State.unpack(self.words[chan])

    def _store(self, chan, state):
        self.words[chan] = state.pack()
        self.writes.append((chan, self.words[chan]))

    def event(self, kind, active, chan, fill):
        old = self.state(chan)
        if kind == EV_CLEAR:
            new = clear(old, active, fill)
        elif kind in (EV_WRITE, EV_READ):
            new = filter_fill(old, fill)
        else:
            raise ValueError(f"unknown event type {kind}")
        self._store(chan, new)

    def decision(self, chan, port_busy):
        busy = (port_busy >> port_of(chan)) & 1
        old = self.state(chan)
        new, just = decide(old, busy)
        self.blocked += int(busy or not old.active)
        self._store(chan, new)
        self.answers.append((chan, just))
        if just != JUST_NOM:
            self.counts.append((chan, 1 if just == JUST_NEG else 0))
        return just


# VECTOR FILES
# One stimulus line per bench cycle, 144 bits:
#   [20s +: 20]  store lane s: valid, type[1:0], active, chan[6:0], fill[8:0]
#   [127:120]    decision: valid, chan[6:0]
#   [130:128]    port_busy
#   [131]        hold
#   [132]        wait until every earlier item of the decision's channel is written
#   [133]        wait until every decision so far is answered
#   [134]        wait until the pipeline and all queues are empty

LANES = 6
BARRIER_CHANNEL = 1
BARRIER_ANSWERS = 2
BARRIER_DRAIN = 4


@dataclass
class Line:
    lanes: list
    decision: int = None
    port_busy: int = 0
    hold: int = 0
    barrier: int = 0

    def encode(self):
        word = 0
        for lane, event in enumerate(self.lanes):
            if event is None:
                continue
            kind, active, chan, fill = event
            assert 0 <= fill < 1 << FILL_W, f"fill {fill} does not fit {FILL_W} bits"
            field = (1 << 19) | (kind << 17) | (active << 16) | (chan << 9) | fill
            word |= field << (20 * lane)
        if self.decision is not None:
            word |= ((1 << 7) | self.decision) << 120
        word |= self.port_busy << 128
        word |= self.hold << 131
        word |= self.barrier << 132
        return word


def run_model(lines, init_words):
    model = Smoother(init_words)
    for line in lines:
        if line.decision is not None:
            model.decision(line.decision, line.port_busy)
        for event in line.lanes:
            if event is not None:
                model.event(*event)
    return model


class Generator:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.fill = [self.rng.randrange(ES_BITS) for _ in range(CHANNELS)]
        self.active = [1] * CHANNELS
        self.port_busy = 0
        self.lines = []
        self.by_store = [[c for c in range(CHANNELS) if store_of(c) == s] for s in range(LANES)]

    def random_state_words(self):
        words = []
        for address in range(WORDS):
            if address < CHANNELS:
                state = State(active=int(self.rng.random() < 0.8), sd=self.rng.randrange(SD_MODULUS),
                              avg=self.rng.randrange((MAX_FILL << AVG_SHIFT) + 16))
                self.active[address] = state.active
                words.append(state.pack())
            else:
                words.append(self.rng.getrandbits(32))
        return words

    def random_event(self, chan):
        roll = self.rng.random()
        if not self.active[chan] and roll < 0.2:
            self.fill[chan] = self.rng.randrange(ES_HALF, ES_HALF + 16)
            return self.clear_event(chan, 1, self.fill[chan])
        if roll < 0.04:
            fill = self.rng.choice([0, 16, ES_HALF, MAX_FILL, self.rng.randrange(ES_BITS)])
            return self.clear_event(chan, int(self.rng.random() < 0.8), fill)
        if roll < 0.25:
            self.fill[chan] = min(self.fill[chan] + 16 * self.rng.randrange(1, 4), MAX_FILL)
            return (EV_WRITE, self.rng.randrange(2), chan, self.fill[chan])
        self.fill[chan] = max(self.fill[chan] - self.rng.randrange(9), 0)
        return (EV_READ, self.rng.randrange(2), chan, self.fill[chan])

    def clear_event(self, chan, active, fill):
        self.fill[chan] = fill
        self.active[chan] = active
        return (EV_CLEAR, active, chan, fill)

    def line(self, lanes=None, decision=None, hold=0, barrier=0):
        lanes = lanes if lanes is not None else [None] * LANES
        if decision is not None:
            barrier |= BARRIER_CHANNEL
        self.lines.append(Line(lanes, decision, self.port_busy, hold, barrier))

    def lane_event(self, chan, event=None):
        lanes = [None] * LANES
        lanes[store_of(chan)] = event if event is not None else self.random_event(chan)
        return lanes

    # DIRECTED BOUNDARIES
    # After a clear sd is 2048 and avg is 16 fill, so the first decision is POS
    # from the fill pos_edge on; with shallow stores that lies beyond the store.
    def boundaries(self):
        pos_edge = min((4096 - 2048 + CENTRE) // 16, MAX_FILL)
        cases = [(pos_edge, 1), (pos_edge - 1, 1), (16, 1), (15, 1), (0, 1), (MAX_FILL, 1), (ES_HALF, 1), (pos_edge, 0)]
        for chan, (fill, active) in zip(range(0, CHANNELS, 11), cases):
            self.line(self.lane_event(chan, self.clear_event(chan, active, fill)))
            self.line(decision=chan)
            self.line(decision=chan)

    # Half of the short patterns start on empty queues, so that they reach
    # stage 1 exactly in the order pushed.
    def quiet_start(self):
        if self.rng.random() < 0.5:
            self.line(barrier=BARRIER_DRAIN)

    def same_channel_run(self, length):
        chan = self.rng.randrange(CHANNELS)
        self.quiet_start()
        for _ in range(length):
            self.line(self.lane_event(chan))

    def interleaved(self, pattern):
        """Each letter names a channel in a store of its own, one event per line."""
        stores = self.rng.sample(range(LANES), len(set(pattern)))
        chans = {name: self.rng.choice(self.by_store[s]) for name, s in zip(sorted(set(pattern)), stores)}
        self.quiet_start()
        for name in pattern:
            self.line(self.lane_event(chans[name]))

    def burst(self, length, density, decision_rate):
        for _ in range(length):
            lanes = [None] * LANES
            for store in range(LANES):
                if self.rng.random() < density:
                    lanes[store] = self.random_event(self.rng.choice(self.by_store[store]))
            decision = self.rng.randrange(CHANNELS) if self.rng.random() < decision_rate else None
            self.line(lanes, decision)

    def busy_change(self):
        self.port_busy = self.rng.choice([0, 0, 0, self.rng.randrange(8)])
        self.line(barrier=BARRIER_ANSWERS)

    def hold_segment(self):
        self.line(barrier=BARRIER_DRAIN)
        for _ in range(self.rng.randrange(3, 9)):
            lanes = [None] * LANES
            store = self.rng.randrange(LANES)
            lanes[store] = self.random_event(self.rng.choice(self.by_store[store]))
            self.line(lanes, hold=1)

    # Clear sweep of one port after its reset, beside traffic of the others.
    def sweep(self):
        port = self.rng.randrange(3)
        for store_chan in range(14):
            lanes = [None] * LANES
            for store in range(LANES):
                chan = self.by_store[store][store_chan]
                if store // 2 == port:
                    lanes[store] = self.clear_event(chan, 0, 0)
                elif self.rng.random() < 0.7:
                    lanes[store] = self.random_event(self.rng.choice(self.by_store[store]))
            self.line(lanes)

    def build(self, count):
        self.boundaries()
        while len(self.lines) < count:
            roll = self.rng.random()
            if roll < 0.25:
                self.same_channel_run(self.rng.randrange(2, 7))
            elif roll < 0.40:
                self.interleaved(self.rng.choice(["cdc", "cdec", "cdcd", "ccdc"]))
            elif roll < 0.85:
                self.burst(self.rng.randrange(4, 40), self.rng.choice([0.2, 0.5, 0.9]), 0.15)
            elif roll < 0.92:
                self.busy_change()
            elif roll < 0.99:
                self.hold_segment()
            else:
                self.sweep()
        return self.lines


# SAME CHANNEL PAIRS
# A decision and a store event of one channel, with the event a cycle before
# the decision, in its cycle or a cycle after it. The order of the two is
# free, so each pair carries the two words written and the answer for either
# order. One line per pair, 185 bits:
#   [31:0]     word before the pair
#   [95:32]    decision first: second word, first word
#   [159:96]   event first: second word, first word
#   [163:160]  answers: event first, decision first
#   [172:164]  event fill
#   [175:173]  event active, type[1:0]
#   [177:176]  timing
#   [184:178]  channel

EVENT_BEFORE, SAME_CYCLE, EVENT_AFTER = 0, 1, 2
PAIR_CHANNELS = (5, 30, 83)
RANDOM_PAIRS = 4


@dataclass(frozen=True)
class Pair:
    chan: int
    timing: int
    word: int
    event: tuple

    def _run(self, steps):
        model = Smoother()
        model.words[self.chan] = self.word
        for step in steps:
            if step == "decision":
                model.decision(self.chan, 0)
            else:
                model.event(*self.event)
        return model

    def outcome(self, decision_first):
        """Both words written and the answer, with the two taken in one order."""
        model = self._run(["decision", "event"] if decision_first else ["event", "decision"])
        return [word for _, word in model.writes], model.answers[0][1]

    def telling(self):
        """The first word tells the order, and the second shows a stale read.

        A clear replaces the whole word, so a clear taken second cannot show one.
        """
        first = {order: self.outcome(order)[0] for order in (True, False)}
        if first[True][0] == first[False][0]:
            return False
        if self.event[0] != EV_CLEAR and first[True][1] == self._run(["event"]).words[self.chan]:
            return False
        return first[False][1] != self._run(["decision"]).words[self.chan]

    def encode(self):
        kind, active, chan, fill = self.event
        assert chan == self.chan and 0 <= fill < 1 << FILL_W
        assert self.telling()
        (first_d, second_d), just_d = self.outcome(True)
        (first_e, second_e), just_e = self.outcome(False)
        word = self.word | (first_d << 32) | (second_d << 64) | (first_e << 96) | (second_e << 128)
        word |= (just_d << 160) | (just_e << 162) | (fill << 164) | (kind << 173) | (active << 175)
        return word | (self.timing << 176) | (self.chan << 178)


def same_channel_pairs(seed):
    """Directed pairs whose order changes the answer, then random ones."""
    rng = random.Random(seed)
    pairs = []
    for chan in PAIR_CHANNELS:
        # Taken first, the decision is nominal, and after the read it is
        # positive. The write turns nominal into negative, the clear positive
        # into nominal.
        directed = [
            (State(1, 4000, CENTRE + 64), (EV_READ, 1, chan, 184)),
            (State(1, 40, CENTRE - 36), (EV_WRITE, 1, chan, 64)),
            (State(1, 4090, CENTRE + 24), (EV_CLEAR, 1, chan, ES_HALF)),
        ]
        for timing in (EVENT_BEFORE, SAME_CYCLE, EVENT_AFTER):
            for state, event in directed:
                pairs.append(Pair(chan, timing, state.pack(), event))
            added = 0
            while added < RANDOM_PAIRS:
                state = State(active=int(rng.random() < 0.8), sd=rng.randrange(SD_MODULUS),
                              avg=rng.randrange((MAX_FILL << AVG_SHIFT) + 16))
                kind = rng.choice([EV_WRITE, EV_READ, EV_CLEAR])
                pair = Pair(chan, timing, state.pack(), (kind, rng.randrange(2), chan, rng.randrange(MAX_FILL + 1)))
                if pair.telling():
                    pairs.append(pair)
                    added += 1
    return pairs


def write_vectors(folder, count, seed, corrupt=None):
    generator = Generator(seed)
    init_words = generator.random_state_words()
    lines = generator.build(count)
    model = run_model(lines, init_words)

    writes = sorted(enumerate(model.writes), key=lambda item: (item[1][0], item[0]))
    offsets = [0] * (CHANNELS + 1)
    for _, (chan, _) in writes:
        offsets[chan + 1] += 1
    for chan in range(CHANNELS):
        offsets[chan + 1] += offsets[chan]

    answers = [(chan << 2) | just for chan, just in model.answers]
    counts = [(chan << 1) | neg for chan, neg in model.counts]
    final = list(model.words)
    write_words = [(chan << 32) | word for _, (chan, word) in writes]
    pairs = [pair.encode() for pair in same_channel_pairs(seed)]

    # A deliberately wrong expectation, used to show that the bench fails.
    if corrupt == "answer":
        answers[len(answers) // 2] ^= 0x2
    elif corrupt == "write":
        write_words[len(write_words) // 2] ^= 1 << 4
    elif corrupt == "final":
        final[CHANNELS - 1] ^= 1 << 16
    elif corrupt == "pair":
        pairs[len(pairs) // 2] ^= (1 << 64) | (1 << 128)

    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    def dump(name, values, digits):
        with open(folder / name, "w") as handle:
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    dump("stimulus.hex", [line.encode() for line in lines], 36)
    dump("answers.hex", answers or [0], 3)
    dump("counts.hex", counts or [0], 2)
    dump("writes.hex", write_words or [0], 10)
    dump("offsets.hex", offsets, 8)
    dump("init.hex", init_words, 8)
    dump("final.hex", final, 8)
    dump("pairs.hex", pairs, 47)
    dump("sizes.hex", [len(lines), len(answers), len(counts), len(write_words), len(pairs)], 8)

    justs = [just for _, just in model.answers]
    return {
        "lines": len(lines),
        "events": len(model.writes) - len(answers),
        "decisions": len(answers),
        "positive": justs.count(JUST_POS),
        "negative": justs.count(JUST_NEG),
        "nominal": justs.count(JUST_NOM),
        "blocked": model.blocked,
        "pairs": len(pairs),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write smoother unit bench vectors.")
    parser.add_argument("folder")
    parser.add_argument("--vectors", type=int, default=20000, help="stimulus lines, at least")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=["answer", "write", "final", "pair"])
    args = parser.parse_args(argv)

    summary = write_vectors(args.folder, args.vectors, args.seed, args.corrupt)
    print(" ".join(f"{key}={value}" for key, value in summary.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
