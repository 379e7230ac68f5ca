import argparse
import copy
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

from model.m12_framer import BLOCK, DS2_RATE, HALF, M3_POS, MFRAME, SUBFRAME, Ds2Source, Framer

TAIL_BITS = 2 * MFRAME             # watched after the true frame
WATCH_BITS = int(20000 * DS2_RATE)  # a hunt that is not in its true frame by then is an error
SEARCH_M_BITS = 6

# name: hunts, payload copies F, C bits of a false frame held, C bit errors, M1 spoiled
STREAMS = {
    "random": (4, False, False, False, False),
    "mimic_fixed_c": (6, True, True, False, False),
    "m_spoiled": (4, False, False, False, True),
    "c_errors": (3, False, False, True, False),
}


@dataclass
class Record:
    start: int
    bits: list = field(default_factory=list)
    positions: list = field(default_factory=list)
    events: list = field(default_factory=list)   # (in frame after the step, bit index)
    takes: list = field(default_factory=list)
    true_frame: int = None


def record(source, framer):
    """Step a framer fresh from reset through the source until TAIL_BITS past its true frame."""
    hunt = Record(start=source.position)
    end = None
    while end is None or len(hunt.bits) < end:
        index = len(hunt.bits)
        if index >= WATCH_BITS:
            raise RuntimeError(f"no true frame within {WATCH_BITS} bits")
        bit, position = source.next_bit()
        was_in_frame = framer.in_frame
        framer.step(bit)
        hunt.bits.append(bit)
        hunt.positions.append(position)
        if framer.taken:
            hunt.takes.append(index)
        if framer.in_frame != was_in_frame:
            hunt.events.append((framer.in_frame, index))
            if framer.in_frame and position == M3_POS and end is None:
                hunt.true_frame = index
                end = index + 1 + TAIL_BITS
    return hunt


def first_in_frame(hunt):
    return next(index for in_frame, index in hunt.events if in_frame)


# M1 SPOILED
# The true F is taken while M1 reads 1, so that six M bits pass without 0 1 1
# and the candidate is dropped. The spoiled run ends just after those six M
# bits, and the ring has to come round to the true F again. The M1 count is
# found by replaying the hunt, since the spoiled M bits can move the ring.

def true_take(hunt):
    return next(index for index in hunt.takes if hunt.positions[index] % HALF == 2 * BLOCK)


def m1_count_for(hunt, take):
    m_bits = [index for index in range(take + 1, len(hunt.bits)) if hunt.positions[index] % SUBFRAME == 0]
    last = m_bits[SEARCH_M_BITS - 1]
    return sum(1 for index in range(last + 1) if hunt.positions[index] == 0)


def spoiled_hunt(source):
    spoil = 0
    for _ in range(8):
        trial = copy.deepcopy(source)
        trial.m1_errors = spoil
        hunt = record(trial, Framer())
        needed = m1_count_for(hunt, true_take(hunt))
        if needed == spoil:
            break
        spoil = needed
    else:
        raise RuntimeError("the M1 count for the first true take does not settle")

    # Without the six-M-bit drop the candidate stays and frames at the first clean M-frame.
    kept = copy.deepcopy(source)
    kept.m1_errors = spoil
    kept_hunt = record(kept, Framer(search_bits=10 ** 9))
    if first_in_frame(kept_hunt) >= first_in_frame(hunt):
        raise RuntimeError("the kept candidate does not frame before the dropped one")
    return trial, hunt, spoil, first_in_frame(kept_hunt)


# STREAM FILES

def write_stream(folder, name, seed, corrupt=False):
    hunts, mimic, fixed_c, c_errors, spoiled = STREAMS[name]
    source = Ds2Source(random.Random(seed), mimic, fixed_c)
    lines = []
    bit_lines = []
    notes = []
    for number in range(1, hunts + 1):
        source.restart()
        if c_errors:
            source.c_errors = 10 ** 9
        if spoiled:
            source, hunt, spoil, kept = spoiled_hunt(source)
            notes.append(f"hunt {number}: M1 spoiled {spoil} times, in frame at bit {hunt.true_frame}, "
                         f"{kept} if the candidate were kept")
        else:
            hunt = record(source, Framer())
        false_frames = sum(1 for in_frame, index in hunt.events if in_frame and index != hunt.true_frame)
        notes.append(f"hunt {number}: {len(hunt.bits)} bits, {len(hunt.takes)} takes, "
                     f"{false_frames} false frames, true frame at bit {hunt.true_frame}")

        lines.append(f"hunt {number} start {hunt.start} bits {len(hunt.bits)}")
        for in_frame, index in hunt.events:
            if corrupt and in_frame:
                index += 1
            lines.append(f"{'in' if in_frame else 'out'} {index}")
        lines.append("end")
        bit_lines.append("".join(str(bit) for bit in hunt.bits))

    (folder / f"{name}.expect").write_text("\n".join(lines) + "\n")
    (folder / f"{name}.bits").write_text("\n".join(bit_lines) + "\n")
    return notes


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write M12 streams and the model's frame events for the framer bench.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stream", choices=sorted(STREAMS), action="append",
                        help="write only this stream (repeatable)")
    parser.add_argument("--corrupt", action="store_true", help="expect every frame one bit late")
    args = parser.parse_args(argv)

    args.folder.mkdir(parents=True, exist_ok=True)
    for number, name in enumerate(STREAMS):
        if args.stream and name not in args.stream:
            continue
        for note in write_stream(args.folder, name, 100 * args.seed + number, args.corrupt):
            print(f"{name} {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
