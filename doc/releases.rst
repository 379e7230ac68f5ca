========
Releases
========

Every release keeps the pad ring, pin order, outline, macro places and power
grid of release 1.0, and the sign-off command's frozen check compares each
with the one before it. A release is built from its tag in a clean clone with
``make signoff``. The top-level bench is that of release 1.1 from then on,
and the sign-off command compares it with its locked copy on every run. A
full ``make signoff`` of the 1.0 tag therefore fails the lock check on its
older bench, while ``make layout`` of that tag still builds its layout.

Release 1.2
===========

Release 1.2 is commit c4ac77f, tagged v1.2, signed off in run r22. It is
a full-layer revision of release 1.1 that recovers power and hold buffers at
their cause, without a change of function. The pad ring, pin order, outline,
macro places and power grid are those of 1.1, and the frozen check found the
pins, pin order and outline equal to those of the 1.1 final layout built
from its release commit (run r21).

- Clock gates in the RTL on the register groups that hold under an enable:
  308 gates, 9,263 of the 11,305 flops behind one (1.1: 170 and 5,510). The
  synthesis netlist is proved equal to the 1.1 RTL at the ports with the scan
  enable low (``make equivalence-release``).
- A designed clock structure: a trunk from the clock pad in quarter splits,
  each clock gate at the root of its own registers, SRAM ports clocked from
  taps on the trunk that lead the registers, so that SRAM input hold is met
  by the clock and not by delay cells. Each port's functional and BIST clock
  pins share one tap.
- Scan chains restitched by clock leaf after the tree. The chains keep their
  pads and lengths (1,413 and 1,414 flops), with a new order of flops.
- 70 clusters of 17 spare cells (gates with tied inputs and their tie cells)
  spread over the core for metal-only changes.

On the workload at the typical corner the chip takes 27.4 mW (1.1: 50.1 mW),
of which the clock network 11.75 mW (15.95 mW). Hold buffers fell from 1,609
to 110. The figures and their runs are in the README and in run record r21.

The integrator must take again the GDS, the netlists, the SPEF and the
Liberty, LEF and SDC views of ``make views``, and the tester map's chain
contents: the order of the flops is new, and the SPI MISO flops, which take
the falling edge, now lead chain 6, so chain 6 shifts in 1,412 cycles and
chain 7 in 1,413. The pad list and the board timing stand, and so do the
scan pads, the chain lengths, the longest load of 1,414 cycles and the MBIST
length of 4,102 cycles, measured again on 1.2 (doc/integration.rst).

Release 1.1
===========

Release 1.1 is commit 77636e0, tagged v1.1, signed off in run r19 (SIGNOFF
PASS under the release bars from an empty clone). It is a full-layer revision
of release 1.0 with two functional fixes:

- The M12 framer no longer frames on payload that copies the F bits. Its F
  ring sweeps on while one taken candidate is checked on its M and C bits,
  and only that check puts a DS2 in frame (design review R3-2). Bench run
  ``ds2_mimic`` passes: at 20 rounds no false frame in 420 hunts and no
  payload on the bus, true frame at most 2.29 ms after the stream starts.
- Each store channel keeps its fill instead of a read pointer, so a full
  store is no longer read as empty and every overflow and underflow counts
  one slip (finding C-1).

The frozen check found the pins, pin order and outline equal to those of the
1.0 final layout built from its release commit (r19). The integrator took
again the GDS, the netlists, the SPEF and the Liberty, LEF and SDC views. The
pad list and the board timing stood. The tester map stood with its new
figures: chains of 1,413 and 1,414 flops and 4,102 cycles for MBIST, both
measured again on 1.1.

Release 1.0
===========

Release 1.0 is commit 704f595, tagged v1.0, signed off in run r14. It is
the first tape-out candidate: the full RTL with eight SRAMs, the pad ring of
64 pads, eight scan chains and MBIST, on a die of 5,677,800 um2.
