import argparse
import copy
import random
import sys
from collections import namedtuple
from pathlib import Path

from model.m12_framer import M3_POS, MFRAME, SUBFRAME, Ds2Source, Framer
from model.m12_streams import TAIL_BITS, WATCH_BITS

# States of the framer at the last bit before a hold
STATES = {
    "hunting": lambda held: held.hunting and not held.tracking and not held.in_frame,
    "tracking": lambda held: held.tracking and not held.m_found,
    "located": lambda held: held.tracking and held.m_found and held.c_clean,
    "slow": lambda held: held.tracking and held.m_found and not held.c_clean,
    "in_frame": lambda held: held.in_frame,
    "any": lambda held: True,
}

# A hold is (state, cycles, dropped bits), and cycles None draws 3 to 299.
# "aligned" drops one bit for each cycle of the hold and then whole
# subframes. The frame counters run on through the hold, so a candidate that
# was not cleared would still sit on its F and M bits. "random" drops 1 to
# 12999 bits.
RANDOM_HOLDS = [
    ("hunting", None, "random"), ("tracking", None, "aligned"), ("located", None, "random"),
    ("in_frame", 1, "random"), ("any", 2, "random"), ("located", 2, "aligned"), ("tracking", 1, "aligned"),
    ("in_frame", None, "aligned"), ("hunting", 1, "random"), ("any", None, "random"),
    ("in_frame", 2, "random"), ("tracking", None, "random"),
]
MIMIC_HOLDS = [
    ("tracking", 2, "aligned"), ("hunting", None, "aligned"), ("in_frame", None, "random"),
    ("tracking", None, "aligned"), ("located", 1, "aligned"), ("any", 1, "random"),
    ("in_frame", 1, "aligned"), ("hunting", 2, "random"),
]
C_ERROR_HOLDS = [
    ("slow", None, "random"), ("tracking", 1, "aligned"), ("slow", 1, "aligned"), ("in_frame", None, "random"),
    ("slow", 2, "aligned"), ("any", None, "random"), ("tracking", 2, "random"), ("in_frame", 1, "random"),
    ("slow", None, "aligned"),
]

# name: payload copies F, C bits of a false frame held, C bit errors, holds
STREAMS = {
    "hold_random": (False, False, False, RANDOM_HOLDS),
    "hold_mimic": (True, True, False, MIMIC_HOLDS),
    "hold_c_errors": (False, False, True, C_ERROR_HOLDS),
}


Flags = namedtuple("Flags", "hunting tracking m_found c_clean in_frame")


def flags(framer):
    return Flags(framer.hunting, framer.tracking, framer.m_found, framer.c_clean, framer.in_frame)


def trial(source):
    """States of a fresh framer on a copy of the source, up to one M-frame past the true frame."""
    source = copy.deepcopy(source)
    framer = Framer()
    states = []
    end = None
    while end is None or len(states) < end:
        if len(states) >= WATCH_BITS:
            raise RuntimeError(f"no true frame within {WATCH_BITS} bits")
        bit, position = source.next_bit()
        was_in_frame = framer.in_frame
        framer.step(bit)
        states.append(flags(framer))
        if framer.in_frame and not was_in_frame and position == M3_POS and end is None:
            end = len(states) + MFRAME
    return states


def segment(source, length):
    """Step a fresh framer through the next length bits of the source."""
    framer = Framer()
    start = source.position
    bits = []
    events = []
    true_frame = None
    for index in range(length):
        bit, position = source.next_bit()
        was_in_frame = framer.in_frame
        framer.step(bit)
        bits.append(bit)
        if framer.in_frame != was_in_frame:
            events.append((framer.in_frame, index))
            if framer.in_frame and position == M3_POS and true_frame is None:
                true_frame = index
    return start, bits, events, framer, true_frame


def last_segment(source):
    states = trial(source)
    start, bits, events, _, true_frame = segment(source, len(states) - MFRAME + TAIL_BITS)
    return start, bits, events, true_frame


def write_stream(folder, name, seed):
    mimic, fixed_c, c_errors, holds = STREAMS[name]
    source = Ds2Source(random.Random(seed), mimic, fixed_c)
    source.restart()
    if c_errors:
        source.c_errors = 10 ** 9
    choices = random.Random(seed + 1)
    lines = []
    bit_lines = []
    notes = []
    dropped_total = 0

    for number, (state, cycles, drop) in enumerate(holds, start=1):
        states = trial(source)
        places = [index for index, held in enumerate(states) if STATES[state](held)]
        if not places:
            raise RuntimeError(f"{name} hold {number}: the framer is never {state}")
        length = choices.choice(places) + 1
        start, bits, events, framer, true_frame = segment(source, length)
        if cycles is None:
            cycles = choices.randrange(3, 300)
        if drop == "aligned":
            dropped = cycles + SUBFRAME * choices.randrange(9)
        else:
            dropped = choices.randrange(1, 13000)
        for _ in range(dropped):
            source.next_bit()
        dropped_total += dropped

        lines.append(f"segment {number} start {start} bits {length}")
        lines += [f"{'in' if in_frame else 'out'} {index}" for in_frame, index in events]
        lines.append(f"hold {cycles} drop {dropped} state {state} "
                     + " ".join(f"{flag} {int(value)}" for flag, value in flags(framer)._asdict().items()))
        bit_lines.append("".join(str(bit) for bit in bits))
        notes.append(f"segment {number}: {length} bits, {state}, true frame at bit {true_frame}, "
                     f"hold {cycles} cycles, {dropped} bits dropped")

    number = len(holds) + 1
    start, bits, events, true_frame = last_segment(source)
    lines.append(f"segment {number} start {start} bits {len(bits)}")
    lines += [f"{'in' if in_frame else 'out'} {index}" for in_frame, index in events]
    lines.append("end")
    bit_lines.append("".join(str(bit) for bit in bits))
    notes.append(f"segment {number}: {len(bits)} bits, true frame at bit {true_frame}")
    notes.append(f"{len(holds)} holds, {sum(len(line) for line in bit_lines)} bits, {dropped_total} dropped")

    (folder / f"{name}.expect").write_text("\n".join(lines) + "\n")
    (folder / f"{name}.bits").write_text("\n".join(bit_lines) + "\n")
    return notes


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Write M12 streams cut by DS3 losses of frame, with a fresh framer's events after each.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stream", choices=sorted(STREAMS), action="append",
                        help="write only this stream (repeatable)")
    args = parser.parse_args(argv)

    args.folder.mkdir(parents=True, exist_ok=True)
    for number, name in enumerate(STREAMS):
        if args.stream and name not in args.stream:
            continue
        for note in write_stream(args.folder, name, 100 * args.seed + 10 + number):
            print(f"{name} {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
