from dataclasses import dataclass
from functools import lru_cache

from model import JUST_NEG, JUST_NOM, JUST_POS, SLOTS_PER_FRAME

ROWS = 9
COLUMNS = 270
TOH_COLUMNS = 3
SPE_COLUMNS = 87
FIXED_STUFF = (29, 58)
VT_BYTES = 27
PHASES = 4

C2_LABEL = 0x02
V1_BYTE = 0x6C
V2_BYTE = 0x4E
V5_LABEL = 0b010


# SLOT DECODE

@dataclass(frozen=True)
class Slot:
    row: int
    sts: int
    kind: str                  # toh, poh, stuff or vt
    column: int = None         # SPE column j, 0..86
    vt: int = None             # VT column index v, 0..83
    group: int = None
    tributary: int = None
    vt_column: int = None
    chan: int = None
    store: int = None
    store_chan: int = None
    byte: int = None           # VT byte index b, 0..26

    @property
    def pl(self):
        return int(self.kind != "toh")


@lru_cache(maxsize=None)
def decode_slot(slot):
    if not 0 <= slot < SLOTS_PER_FRAME:
        raise ValueError(f"slot {slot} outside the frame")
    row, col = divmod(slot, COLUMNS)
    sts = col % 3
    sub_column = col // 3
    if sub_column < TOH_COLUMNS:
        return Slot(row=row, sts=sts, kind="toh")

    j = sub_column - TOH_COLUMNS
    if j == 0:
        return Slot(row=row, sts=sts, kind="poh", column=j)
    if j in FIXED_STUFF:
        return Slot(row=row, sts=sts, kind="stuff", column=j)

    v = j - 1 - (j > 29) - (j > 58)
    group = v % 7
    tributary = (v // 7) % 4
    vt_column = v // 28
    return Slot(
        row=row, sts=sts, kind="vt", column=j, vt=v,
        group=group, tributary=tributary, vt_column=vt_column,
        chan=sts * 28 + group * 4 + tributary,
        store=2 * sts + tributary // 2,
        store_chan=group * 2 + tributary % 2,
        byte=row * 3 + vt_column,
    )


def v1_flag(slot, phase):
    decoded = decode_slot(slot)
    return int(decoded.kind == "vt" and phase == 0 and decoded.byte == 0)


def parity(data):
    """Odd parity bit for the add bus: data and parity hold an odd count of ones."""
    return 1 - (bin(data).count("1") & 1)


# PATH OVERHEAD

def poh_byte(row, phase, frame, j1_trace, b3):
    if row == 0:
        return j1_trace[frame % 16]
    if row == 1:
        return b3
    if row == 2:
        return C2_LABEL
    if row == 5:
        return 0xFC | phase
    return 0


def j1_bytes(trace_word):
    """Split the 128-bit j1_trace port value, byte i at bits [127-8i -: 8]."""
    return [(trace_word >> (120 - 8 * i)) & 0xFF for i in range(16)]


# VT OVERHEAD AND ASYNCHRONOUS MAPPING

def fetch_count(byte, phase, just):
    """Number of DS1 bits that the byte of VT index b carries."""
    if byte >= 3:
        return 8
    if byte == 2:
        if phase < 3:
            return 1
        return s1_is_data(just) + s2_is_data(just)
    return 0


def s1_is_data(just):
    return int(just == JUST_POS)


def s2_is_data(just):
    return int(just != JUST_NEG)


def bits_per_superframe(just):
    return sum(fetch_count(byte, phase, just) for phase in range(PHASES) for byte in range(VT_BYTES))


def v5_byte(bip2):
    return (bip2 << 6) | (V5_LABEL << 1)


def control_byte(phase, just, bits):
    """Control byte for VT byte 2 from the bits fetched for it, first bit first."""
    c1 = int(just != JUST_POS)
    c2 = int(just == JUST_NEG)
    if phase == 0:
        return bits[0] << 1
    if phase < 3:
        return (c1 << 7) | (c2 << 6) | (bits[0] << 1)
    bits = list(bits)
    s1 = bits.pop(0) if s1_is_data(just) else 0
    s2 = bits.pop(0) if s2_is_data(just) else 0
    return (c1 << 7) | (c2 << 6) | (s1 << 2) | (s2 << 1)


def data_byte(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def vt_byte(byte, phase, just, bip2, bits):
    """Byte b of one VT in the given frame phase; bits are the fetched data bits."""
    if byte == 0:
        return (V1_BYTE, V2_BYTE, 0x00, 0x00)[phase]
    if byte == 1:
        return v5_byte(bip2) if phase == 0 else 0
    if byte == 2:
        return control_byte(phase, just, bits)
    return data_byte(bits)


def bip2_fold(data):
    """Fold one byte into the two BIP-2 bits: bit 1 over 7,5,3,1 and bit 0 over 6,4,2,0."""
    odd = (data >> 7 ^ data >> 5 ^ data >> 3 ^ data >> 1) & 1
    even = (data >> 6 ^ data >> 4 ^ data >> 2 ^ data) & 1
    return (odd << 1) | even


def data_positions(just):
    """(phase, byte, bit) of every DS1 bit of a superframe, in the order sent."""
    positions = []
    for phase in range(PHASES):
        for byte in range(2, VT_BYTES):
            if byte == 2:
                if phase < 3:
                    positions.append((phase, 2, 1))
                else:
                    if s1_is_data(just):
                        positions.append((phase, 2, 2))
                    if s2_is_data(just):
                        positions.append((phase, 2, 1))
            else:
                positions.extend((phase, byte, bit) for bit in range(7, -1, -1))
    return positions


def superframe_bytes(bits, just, bip2=0):
    """All 27 x 4 bytes of one VT superframe for a given justification.

    bits must hold at least bits_per_superframe(just) DS1 bits. Returns the
    bytes by [phase][byte] and the number of bits used.
    """
    source = iter(bits)
    frames = []
    used = 0
    for phase in range(PHASES):
        row = []
        for byte in range(VT_BYTES):
            count = fetch_count(byte, phase, just)
            taken = [next(source) for _ in range(count)]
            used += count
            row.append(vt_byte(byte, phase, just, bip2, taken))
        frames.append(row)
    return frames, used


# MAPPER

@dataclass(frozen=True)
class BusByte:
    slot: int
    data: int
    pl: int
    v1: int

    @property
    def par(self):
        return parity(self.data)


class Mapper:
    """Byte by byte model of vt_mapper, fed with requests in bus order.

    fetch(chan, store, store_chan, k) returns k bits, first bit first.
    decide(chan) returns the justification for the superframe of that channel.
    The first request of each phase 0 frame sets every channel to nominal, so
    a channel whose V5 a realignment skipped sends nominal C and S bits.
    keep_decisions models release 1.4 instead, where such a channel repeats
    its decision of the superframe before (C-2).
    """

    def __init__(self, fetch, decide, j1_trace=None, keep_decisions=False):
        self.fetch = fetch
        self.decide = decide
        self.j1_trace = list(j1_trace) if j1_trace is not None else [0] * 16
        self.keep_decisions = keep_decisions
        self.fetch_log = []
        self.reset()

    def reset(self):
        self.b3_sum = [0, 0, 0]
        self.b3_value = [0, 0, 0]
        self.bip_sum = [0] * 84
        self.bip_value = [0] * 84
        self.just = [JUST_NOM] * 84
        self.last_frame = None

    def byte(self, slot, phase, frame):
        if frame != self.last_frame:
            self.last_frame = frame
            if phase == 0 and not self.keep_decisions:
                self.just = [JUST_NOM] * 84

        decoded = decode_slot(slot)
        if decoded.kind == "toh":
            return BusByte(slot, 0, 0, 0)

        sts = decoded.sts
        if decoded.kind == "poh":
            if decoded.row == 0:
                self.b3_value[sts] = self.b3_sum[sts]
                self.b3_sum[sts] = 0
            data = poh_byte(decoded.row, phase, frame, self.j1_trace, self.b3_value[sts])
        elif decoded.kind == "stuff":
            data = 0
        else:
            data = self._vt(decoded, phase)

        self.b3_sum[sts] ^= data
        return BusByte(slot, data, 1, int(decoded.kind == "vt" and phase == 0 and decoded.byte == 0))

    def _vt(self, decoded, phase):
        chan = decoded.chan
        byte = decoded.byte
        if phase == 0 and byte == 1:
            self.bip_value[chan] = self.bip_sum[chan]
            self.bip_sum[chan] = 0
            self.just[chan] = self.decide(chan)

        just = self.just[chan]
        count = fetch_count(byte, phase, just)
        bits = []
        if count:
            bits = list(self.fetch(chan, decoded.store, decoded.store_chan, count))
            self.fetch_log.append((chan, count))
        data = vt_byte(byte, phase, just, self.bip_value[chan], bits)

        if byte >= 1:
            self.bip_sum[chan] ^= bip2_fold(data)
        return data

    def frame(self, phase, frame):
        return [self.byte(slot, phase, frame) for slot in range(SLOTS_PER_FRAME)]
