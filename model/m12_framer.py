import random
from dataclasses import dataclass, field

BLOCK = 49
HALF = 3 * BLOCK
SUBFRAME = 2 * HALF
MFRAME = 4 * SUBFRAME
M3_POS = 2 * SUBFRAME
F_AFTER = 2 * BLOCK + 1

DS2_RATE = 6.312
DS1_RATE = 1.544
US_PER_BIT = 1.0 / DS2_RATE
STORE_TARGET = 6
MIMIC_PERIOD = 36

WAYS = 16
PASSES = 8
SEARCH_BITS = 6
FAST_CONFIRMS = 1
SLOW_CONFIRMS = 5


# DS2 SOURCE

class Ds1:
    def __init__(self, rng, mimic, fixed_c=False, inverted=False):
        self.prbs = rng.getrandbits(31) | 1
        self.mimic_phase = rng.randrange(MIMIC_PERIOD) if mimic else None
        self.fixed = set()
        if mimic and fixed_c:
            # The mimic bit is a false F0 where it reaches the DS2 as 0. The C
            # bits of that false subframe lie one block before it and one and
            # two blocks after it, 12 DS1 bits a block, and are held constant.
            f0 = self.mimic_phase + MIMIC_PERIOD * inverted
            self.fixed = {(f0 + offset) % (2 * MIMIC_PERIOD) for offset in (-12, 12, 24)}
        self.taken = 0
        self.start = 0
        self.start_bit = 0

    def rebase(self, bit_index):
        self.start = self.taken
        self.start_bit = bit_index

    def needs_stuff(self, bit_index):
        fill = int((bit_index - self.start_bit) * DS1_RATE / DS2_RATE + STORE_TARGET) - (self.taken - self.start)
        return fill < STORE_TARGET

    def next_bit(self):
        state = self.prbs
        value = ((state >> 30) ^ (state >> 27)) & 1
        self.prbs = ((state << 1) | value) & 0x7FFF_FFFF
        if self.mimic_phase is not None and self.taken % MIMIC_PERIOD == self.mimic_phase:
            value = (self.taken // MIMIC_PERIOD) % 2
        elif self.taken % (2 * MIMIC_PERIOD) in self.fixed:
            value = 0
        self.taken += 1
        return value


class Ds2Source:
    """M12 multiplexer as the bench builds it, with optional faults on the overhead bits.

    With fixed_c, payload that copies F also holds the C bits of its false frame constant, so
    that its C groups are unanimous. m1_errors inverts only M1, which leaves no 0 1 1 in
    the M bits until the count runs out.
    """

    def __init__(self, rng, mimic=False, fixed_c=False):
        self.rng = rng
        self.ds1 = [Ds1(rng, mimic, fixed_c, inverted=bool(lane % 2)) for lane in range(4)]
        self.position = 0
        self.stuff = False
        self.bit_index = 0
        self.c_errors = 0
        self.m_errors = 0
        self.m1_errors = 0
        self.f_errors = 0

    def restart(self, position=None):
        """Start the stream one bit after a random F bit, with every store at its target."""
        if position is None:
            position = F_AFTER + HALF * self.rng.randrange(8)
        self.position = position
        self.stuff = False
        for ds1 in self.ds1:
            ds1.rebase(self.bit_index)

    def overhead(self, subframe, block):
        if block == 0:
            value = int(subframe != 0)
            if self.m_errors and subframe < 3:
                self.m_errors -= 1
                value ^= 1
            if self.m1_errors and subframe == 0:
                self.m1_errors -= 1
                value ^= 1
            return value
        if block in (2, 5):
            value = int(block == 5)
            if self.f_errors:
                self.f_errors -= 1
                value ^= 1
            return value
        if block == 1:
            self.stuff = self.ds1[subframe].needs_stuff(self.bit_index)
        value = int(self.stuff)
        if self.c_errors and block == (1, 3, 4)[subframe % 3]:
            self.c_errors -= 1
            value ^= 1
        return value

    def next_bit(self):
        position = self.position
        subframe, offset = divmod(position, SUBFRAME)
        block, k = divmod(offset, BLOCK)
        if k == 0:
            value = self.overhead(subframe, block)
        elif block == 5 and k - 1 == subframe and self.stuff:
            value = 0
        else:
            j = k - 1
            value = self.ds1[j % 4].next_bit() ^ (j % 2)
        self.position = (position + 1) % MFRAME
        self.bit_index += 1
        return value, position


# FRAMER

@dataclass
class Framer:
    """Bit-level model of the M12 hunt in the demultiplexer, one step per DS2 bit."""

    ways: int = WAYS
    passes: int = PASSES
    search_bits: int = SEARCH_BITS
    fast_confirms: int = FAST_CONFIRMS
    slow_confirms: int = SLOW_CONFIRMS

    # hunt ring
    hunting: bool = True
    ring_count: int = 0
    ring_pass: int = 0
    alive: list = field(default_factory=list)
    last: list = field(default_factory=list)

    # candidate and frame
    bit_count: int = 0
    third: int = 2
    half: int = 0
    subframe: int = 0
    tracking: bool = False
    m_found: bool = False
    in_frame: bool = False
    m_history: int = 0b11
    m_count: int = 0
    m_bad: bool = False
    f_errors: int = 0
    c_first: int = 0
    c_second: int = 0
    c_clean: bool = False
    stuff: int = 0

    # events of the last step
    taken: bool = False
    accepted: bool = False
    dropped: bool = False
    lost: bool = False
    payload: bool = False

    def __post_init__(self):
        self.alive = [False] * self.ways
        self.last = [0] * self.ways

    def step(self, bit):
        ways = self.ways

        # position decode
        at_overhead = self.bit_count == 0
        at_block_end = self.bit_count == BLOCK - 1
        at_f = at_overhead and self.third == 2
        at_m = at_overhead and self.third == 0 and not self.half
        at_c3 = at_overhead and self.third == 1 and self.half
        subframe_end = at_block_end and self.third == 2 and self.half
        f_error = at_f and bit != self.half
        lane = (self.bit_count - 1) % 4

        # hunt ring
        in_window = self.hunting and self.ring_count < ways
        window_end = in_window and self.ring_count == ways - 1
        head_alive = self.ring_pass == 0 or (self.alive[0] and bit != self.last[0])
        preempt = self.tracking and not self.m_found and not self.c_clean
        take = (in_window and self.ring_pass == self.passes - 1 and head_alive and bit == 1
                and (not self.tracking or preempt))
        hunt_failed = in_window and (not head_alive or take) and not any(self.alive[1:])

        # candidate checks
        m_seen = ((self.m_history << 1) | bit) & 0b111 == 0b011
        searching = self.tracking and not self.m_found
        m_detect = at_m and searching and m_seen
        m_late = at_m and searching and not m_seen and self.m_count == self.search_bits - 1
        m_check = at_m and self.m_found and self.subframe == 2
        confirmed = m_check and self.tracking and m_seen
        needed = self.fast_confirms if self.c_clean else self.slow_confirms
        accept = confirmed and self.m_count + 1 >= needed
        drop = self.tracking and not take and (f_error or m_late or (m_check and not m_seen))

        # frame checks
        f_trip = f_error and self.in_frame and self.f_errors & 0b111 != 0
        m_trip = m_check and self.in_frame and not m_seen and self.m_bad
        lost = f_trip or m_trip
        c_unanimous = self.c_first == self.c_second == bit
        stuff_slot = (self.stuff and self.half and self.third == 2 and self.bit_count != 0
                      and self.bit_count <= 4 and lane == self.subframe)

        self.taken, self.accepted, self.dropped, self.lost = take, accept, drop, lost
        self.payload = self.in_frame and not lost and not at_overhead and not stuff_slot

        # ring position
        if lost:
            self.ring_count = 0
        elif hunt_failed:
            self.ring_count = 0 if window_end else self.ring_count + HALF - ways + 1
        else:
            self.ring_count = 0 if self.ring_count == HALF - 1 else self.ring_count + 1

        if in_window:
            self.alive = self.alive[1:] + [head_alive and not take]
            self.last = self.last[1:] + [bit]

        if lost or hunt_failed:
            self.ring_pass = 0
        elif window_end and self.ring_pass < self.passes - 1:
            self.ring_pass += 1

        # frame position
        if take:
            self.bit_count, self.third, self.half = 1, 2, 1
        elif at_block_end:
            self.bit_count = 0
            if self.third == 2:
                self.third = 0
                self.half ^= 1
            else:
                self.third += 1
        else:
            self.bit_count += 1

        if m_detect:
            self.subframe = 2
        elif subframe_end:
            self.subframe = (self.subframe + 1) % 4

        # frame state
        if lost:
            self.hunting, self.m_found, self.in_frame = True, False, False
        elif take:
            self.tracking, self.m_found = True, False
        elif drop:
            self.tracking, self.m_found = False, False
        elif accept:
            self.tracking, self.in_frame, self.hunting = False, True, False
        elif m_detect:
            self.m_found = True

        if take:
            self.m_history = 0b11
        elif at_m:
            self.m_history = ((self.m_history << 1) | bit) & 0b11

        if take or m_detect:
            self.m_count = 0
        elif confirmed or (at_m and searching):
            self.m_count += 1

        if m_check:
            self.m_bad = not m_seen

        if take:
            self.f_errors = 0
        elif at_f:
            self.f_errors = ((self.f_errors << 1) | int(f_error)) & 0b111

        if take:
            self.c_clean = True
        elif at_c3 and not c_unanimous:
            self.c_clean = False

        # stuffing control
        if at_overhead and not self.half and self.third == 1:
            self.c_first = bit
        if at_overhead and self.half and self.third == 0:
            self.c_second = bit
        if at_overhead and self.half and self.third == 1:
            self.stuff = int(self.c_first + self.c_second + bit >= 2)


# HUNTS

@dataclass
class Hunt:
    reframe_bits: int = None
    false_frames: int = 0
    false_bits: list = field(default_factory=list)
    false_payload: int = 0
    visits: int = 0


def run_hunt(source, framer, watch_bits, stop_in_frame=True):
    """Feed one restarted stream to a framer fresh from reset, and record its frames."""
    hunt = Hunt()
    false_start = None
    for index in range(watch_bits):
        bit, position = source.next_bit()
        framer.step(bit)
        if framer.taken:
            hunt.visits += 1
        if false_start is not None and framer.payload:
            hunt.false_payload += 1
        if framer.accepted:
            if position == M3_POS:
                hunt.reframe_bits = index + 1
                if stop_in_frame:
                    break
            else:
                false_start = index
                hunt.false_frames += 1
        if framer.lost and false_start is not None:
            hunt.false_bits.append(index - false_start)
            false_start = None
    if false_start is not None:
        hunt.false_bits.append(watch_bits - false_start)
    return hunt


def run_hunts(count, mimic, seed, watch_us=4000.0, **framer_options):
    rng = random.Random(seed)
    source = Ds2Source(rng, mimic)
    watch_bits = int(watch_us * DS2_RATE)
    hunts = []
    for _ in range(count):
        source.restart()
        hunts.append(run_hunt(source, Framer(**framer_options), watch_bits))
    return hunts


def summary(hunts):
    times = sorted(hunt.reframe_bits * US_PER_BIT for hunt in hunts if hunt.reframe_bits is not None)
    held = [bits * US_PER_BIT for hunt in hunts for bits in hunt.false_bits]
    return {
        "hunts": len(hunts),
        "visits": sum(hunt.visits for hunt in hunts),
        "false_frames": sum(hunt.false_frames for hunt in hunts),
        "false_payload_hunts": sum(1 for hunt in hunts if hunt.false_payload),
        "false_held_longest_us": max(held, default=0.0),
        "not_reframed": len(hunts) - len(times),
        "reframe_mean_us": sum(times) / len(times) if times else None,
        "reframe_p999_us": times[int(0.999 * (len(times) - 1))] if times else None,
        "reframe_longest_us": max(times, default=None),
    }


# FALSE FRAME PROBABILITY

def search_pass_probability(search_bits=SEARCH_BITS):
    """Chance that random M bits show 0 1 1 among the first search_bits, by state of the last two bits."""
    states = {(1, 1): 1.0}
    passed = 0.0
    for count in range(search_bits):
        following = {}
        for (older, newer), chance in states.items():
            for bit in (0, 1):
                if count >= 2 and (older, newer, bit) == (0, 1, 1):
                    passed += chance / 2
                else:
                    following[(newer, bit)] = following.get((newer, bit), 0.0) + chance / 2
        states = following
    return passed


def search_first_probabilities(search_bits=SEARCH_BITS):
    """Chance that random M bits show 0 1 1 first at M bit n (1-based), for n up to search_bits."""
    result = {}
    before = 0.0
    for count in range(1, search_bits + 1):
        total = search_pass_probability(count)
        result[count] = total - before
        before = total
    return result


def false_accept_probability(search_bits=SEARCH_BITS, fast=FAST_CONFIRMS, slow=SLOW_CONFIRMS):
    """Chance that a candidate on random M and C bits is taken as the frame, given that its F bits pass.

    The C groups checked by the time of acceptance are those of the subframes from the one after F up to
    the one before the last M3, n + 4 * confirms - 1 for a first 0 1 1 at M bit n. Each is unanimous by
    chance with probability 1/4. The slow path needs no C groups at all.
    """
    fast_part = 0.0
    for first, chance in search_first_probabilities(search_bits).items():
        groups = first + 4 * fast - 1
        fast_part += chance * 8.0 ** -fast * 4.0 ** -groups
    slow_part = search_pass_probability(search_bits) * 8.0 ** -slow
    return fast_part + slow_part, fast_part, slow_part


def main():
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument("--hunts", type=int, default=420)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mimic", action="store_true")
    args = parser.parse_args()
    total, fast, slow = false_accept_probability()
    print(f"false acceptance per visit {total:.3g} (fast path {fast:.3g}, slow path {slow:.3g})")
    for key, value in summary(run_hunts(args.hunts, args.mimic, args.seed)).items():
        print(f"{key} {value if not isinstance(value, float) else round(value, 1)}")


if __name__ == "__main__":
    main()
