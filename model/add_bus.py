from dataclasses import dataclass

from model import SLOTS_PER_FRAME
from model.mapper import PHASES, BusByte

REQUEST_LEAD = 3           # slot n is requested at the edge of slot n - 3
BYTE_LAG = 4               # and loaded into the outputs at the edge of slot n + 4
IDLE = BusByte(None, 0, 0, 0)


@dataclass(slots=True)
class Request:
    edge: int
    alignment: int
    slot: int
    number: int                # frame number that never wraps, phase 0 at multiples of 4
    frame: int                 # frame count mod 16 as the core sees it
    fate: str = "pending"      # pending, sent or dropped

    @property
    def phase(self):
        return self.number % PHASES

    @property
    def superframe(self):
        return self.number // PHASES


def shifted(number, slot, offset):
    frames, slot = divmod(slot + offset, SLOTS_PER_FRAME)
    return number + frames, slot


class AddBus:
    """Slot counter, requests and output bytes of the add bus, one step per ACLK edge.

    markers holds the edges that sample add_mark high, and resets holds
    (first edge, length) pairs of bus resets counted in ACLK edges. drive()
    then feeds the requests to a Mapper in order.
    """

    def __init__(self, markers=(), resets=()):
        self.markers = set(markers)
        self.reset_edges = set()
        for start, length in resets:
            self.reset_edges.update(range(start, start + length))

        self.requests = []
        self.loads = []            # request index loaded at each edge, None when idle
        self.mapper_resets = []    # request index at which each bus reset meets the mapper
        self.realigns = []         # (edge, old slot) of each realigning marker
        self.alignments = []       # edge of each marker that aligned the bus

        self.in_reset = False
        self.running = False
        self.alignment = 0
        self.slot = 0
        self.number = -1
        self.base = 0
        self.pending = {}

    def run(self, edges):
        for edge in range(len(self.loads), edges):
            self.step(edge)
        return self

    def step(self, edge):
        if edge in self.reset_edges:
            if not self.in_reset:
                self.enter_reset()
            self.loads.append(None)
            return
        self.in_reset = False

        # Output register and request
        # The marker sampled at this edge is not yet known, so a realigning
        # edge still loads and requests for the old alignment, up to slot s + 3.
        load = None
        if self.running:
            self.slot += 1
            if self.slot == SLOTS_PER_FRAME:
                self.slot = 0
                self.number += 1

            load = self.pending.pop(shifted(self.number, self.slot, -BYTE_LAG), None)
            if load is not None:
                self.requests[load].fate = "sent"
            self.request(edge)
        self.loads.append(load)

        # Marker
        if edge in self.markers:
            if not self.running:
                self.running = True
                self.number = self.base
                self.alignments.append(edge)
                self.start_alignment()
            elif self.slot != 0:
                self.realigns.append((edge, self.slot))
                self.drop_pending()
                self.number += 1
                self.start_alignment()

    def start_alignment(self):
        self.alignment += 1
        self.slot = 0

    def request(self, edge):
        number, slot = shifted(self.number, self.slot, REQUEST_LEAD)
        frame = (number - self.base) % 16
        self.pending[number, slot] = len(self.requests)
        self.requests.append(Request(edge, self.alignment, slot, number, frame))

    def drop_pending(self):
        for index in self.pending.values():
            self.requests[index].fate = "dropped"
        self.pending = {}

    def enter_reset(self):
        self.in_reset = True
        self.running = False
        self.drop_pending()
        self.mapper_resets.append(len(self.requests))

        # The frame after the reset is numbered from the next superframe, so
        # that superframes before and after the reset stay apart.
        self.base = (self.number // PHASES + 1) * PHASES
        self.number = self.base - 1

    def drive(self, mapper, edges=None):
        """Feed the requests issued before edges to the mapper and return the byte at each edge."""
        edges = len(self.loads) if edges is None else edges
        resets = set(self.mapper_resets)
        data = []
        for index, request in enumerate(self.requests):
            if request.edge >= edges:
                break
            if index in resets:
                mapper.reset()
            data.append(mapper.byte(request.slot, request.phase, request.frame))
        return [IDLE if load is None else data[load] for load in self.loads[:edges]]
