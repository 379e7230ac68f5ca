========
Releases
========

Releases 1.0 to 1.5 keep the pad ring, pin order, outline, macro places and
power grid of release 1.0, and the sign-off command's frozen check compares
each with the one before it. Release 1.6 draws a smaller outline, with the
pad sides and pad order of 1.5, and the frozen check holds the pin order
alone. The tags are not in every clone, so a release is named and built by
its commit: ``git checkout COMMIT`` in a clean clone, then ``make
signoff``.

The sign-off command's lock holds the limits file alone. From commit 67f2328
of release 1.7 on, the limits hold the die-area goal at 5,259,000 um², the
outline of 1.6, where the limits file of every earlier release holds
5,677,800 um². The lock compares the file itself, so a clean clone of any
release from 1.0 to 1.6 fails the lock and its ``make signoff`` ends in
SIGNOFF FAIL, while every commit from 67f2328 on passes it (DR-53).
``signoff lock`` on a clean clone of 9236315 gives LOCK FAIL on
signoff/haramosh.limits.toml. The 1.6 die of 5,258,982 um² meets the new
goal in 1.7's run on the unchanged layout. The floorplan check holds each of
the bench's twelve runs of release 1.6 with its test names, seeds and flags,
and allows test names added to a run (DR-40).

==========  =======  ==========  ==========================================
release     commit   signed off  change
==========  =======  ==========  ==========================================
1.9         99bef21  r50         metal-only revision of 1.8: the core
                                 rings 5 um apart (TM2.bR)
1.8         c33f0a6  r47         full-layer revision: C-8 fixed, the clk
                                 trunk's roots placed by regret
1.7         3d7944c  r42         bench revision: loop runs in both directions
1.6         9236315  r39         area recovery, a die drawn by the 56% rule
1.5         b2455c7  r35         full-layer revision: C-2 and C-7 fixed,
                                 spare registers in the spare clusters
1.4         787a550  r30         full-layer revision: 1.3 fixes in the RTL,
                                 clk trunk on routed wires, reset spacing
1.3         54a4b12  r25         metal-only ECO of 1.2: C-3 to C-6 fixed
1.2         c4ac77f  r22         power and hold recovery, spare cells
1.1         77636e0  r19         M12 framer, store fill (R3-2, C-1)
1.0         704f595  r14         first tape-out candidate
==========  =======  ==========  ==========================================

Release 1.9
===========

Release 1.9 is commit 99bef21, tagged v1.9, a metal-only revision of 1.8
(c33f0a6). The VDD and VSS core rings of 1.8 are 10 um wide and run 4 um
apart, and on TopMetal2, along the south and north core edges, they run
side by side over the core's whole width. That breaks the kit's recommended rule TM2.bR,
which keeps TopMetal2 lines 5 um apart where one of them is wider than
5 um and they run side by side for more than 50 um, at both gaps. In 1.9
the rings stand 5 um apart, the inner ring 6 um off the core as before and
the outer ring 19 um from the pad cells instead of 20 um (doc/plan.rst, Die
margin). The RTL, constraints and synthesis are those of 1.8, and every
cell and signal wire of the final DEF is that of 1.8 byte for byte; the
GDS differs from 1.8's only on metal, via and fill layers (run r48). ``make
signoff SIGNOFF_ARGS=--record`` at commit e2b8b24 gave SIGNOFF PASS with
30 passed and the project's checks passing (run r49). The release run r50
built it again from an empty clone of 99bef21, with the same DEF, GDS and
views, and ``make signoff SIGNOFF_ARGS=--release`` gave SIGNOFF PASS with
the project's checks passing.

- Sign-off's run of the kit's deck passed 1.8 with both gaps in its GDS,
  and so does the kit's deck run alone on its TopMetal2 table. The
  project's own deck for the rule, ``signoff/rules/tm2_wide_space.drc``,
  runs inside sign-off and names both on 1.8 (``own/tm2_wide_space/TM2.bR``,
  2 markers at (1181.04, 344.88) and (1181.04, 1881.54)) and none on 1.9.
- ``make check-wide-space-case`` holds the deck to nine cases, in CI.
- The kit's extra DRC rules on the 1.9 GDS give only the 951 Pad.fR
  markers of the kit's bond pad against its I/O cell, as on 1.8 (r49).

What changes for the line card: nothing. The pads, pin order, bond wires,
netlists, constraints and board timing are those of 1.8.

The targets of the revision, against 1.8:

.. list-table::
   :header-rows: 1
   :widths: 34 22 32 12

   * - target
     - 1.8
     - 1.9
     - run
   * - TM2.bR markers of the project's deck on the GDS
     - 2, the core ring gaps
     - none, met
     - r48, r49
   * - cells and signal wires kept
     - n/a
     - COMPONENTS and NETS of the DEF byte-equal to 1.8's; every base
       layer of the GDS equal, met
     - r48
   * - every target of the specification
     - SIGNOFF PASS
     - SIGNOFF PASS, met
     - r49
   * - clk register skew at most 250 ps (the project's clock check)
     - 184.5 ps slow, 104.1 ps fast
     - the same, met
     - r49
   * - setup in func and mbist, slow / hold, fast
     - +0.409 / +0.057 ns (hold in shift)
     - the same (setup 0.01 ps less), met
     - r49
   * - static IR drop, electromigration
     - 0.27%, 0.90
     - 0.27%, 0.895
     - r49
   * - workload power
     - 29.67 mW
     - 29.67 mW
     - r49
   * - kit's extra DRC rules on the released GDS
     - 951 Pad.fR markers, not counted, none else
     - the same, met
     - r45, r49
   * - CI at most 20 minutes
     - 18 min 20 s alone
     - 12 min 36 s at 99bef21 beside the release run, every step passed, met
     - CI

What the integrator takes again: the GDS, the LEF (its supply pins and
blockages on TopMetal1 and TopMetal2), the parasitics (35 nets near the
ring, under 1 fF each) and the timing models. The netlists and constraints
equal 1.8's (``make views-compare``, run r49).

Weaknesses of 1.9:

- Those of 1.8 below stand, but the TM2.bR markers, which 1.9 mends.
- The grid generator leaves out a strap that would stand too near a ring
  without a message: a trial with the inner ring 5 um off the core lost the
  easternmost TopMetal1 strap (run r48). No check of the project counts the
  straps.

Release 1.8
===========

Release 1.8 is commit c33f0a6, tagged v1.8, a full-layer revision of 1.7
(3d7944c) that fixes C-8 (doc/design_review.rst). After a DS3 loss of
signal or frame, the DS2
demultiplexers of the port went on in frame at a position shifted by the
bits of the DS3 hunt and sent foreign bits to their DS1s. Each
demultiplexer now takes its DS3's out-of-frame flag, and while it is high
the registers that decide the frame take their reset values, so the DS2
hunts afresh on the bits after the DS3 is back. The chip was laid out again
in the 1.6 outline, pad ring, macro places and power grid, with the clk
trunk's group roots given to its cell nodes in the order of their regret
(run r45). ``make signoff SIGNOFF_ARGS=--record`` at commit 6f8b321 gave
SIGNOFF PASS with 30 passed and the project's checks passing (run r46).
The release run r47 built it again from an empty clone of c33f0a6, with
the same DEF, GDS and views, and ``make signoff SIGNOFF_ARGS=--release``
gave SIGNOFF PASS with the project's checks passing.

- Bench run los ends with test ds3_loss: a LOS of 150 us with RCLK running
  on one port and a loss of frame from F-bit errors on another, with every
  DS1 bit of both ports judged by a single loss check (doc/plan.rst, DS3
  losses in traffic). It fails on the 1.7 RTL and passes on 1.8 (r44).
- A hold unit bench compares a demultiplexer held by ``ds3_oof`` with a
  twin held in reset, over 29 holds in every state of the frame search.
- A planted fault, ds2_kept_over_ds3_loss, undoes the fix and fails test
  ds3_loss. Faults are 14 of 14 (r46).
- Each group root of the clk trunk goes to the nearest cell node with room,
  the roots that would lose most at their second choice first. A full cell
  node then passes on the roots nearest another node, and no region of a
  crowded quarter hangs on a far node (doc/plan.rst, Clock tree).
- The kit's extra DRC rules ran on the released GDS (run r45) and found only
  the 951 Pad.fR markers where the kit's bond pad meets its I/O cell, as on
  1.2 and 1.3. Pad.d, Pad.dR and Pad.d1R gave none.
- ``make unit-equivalence`` proves every unit but the demultiplexer and the
  core equal to 1.7's.

What changes for the line card: after a DS3 loss of frame each running
channel of the port slips once, carries AIS while it refills and then its
own bits in order. The seven STATUS ds2_oof bits of the port read 1 while
its DS3 is out of frame, and ALARM bit 6 + n is set with bit 3 + n when a
DS2 of the port was in frame. The interface also settles the first B3 and
BIP-2 after a realigning marker (not defined), the bits of a byte dropped by
a bus reset (lost, no slip), ``rst_n`` during an SPI frame (not allowed),
the RCLK of a port with LOS high during ``rst_n`` (may be stopped) and the
data that returns after a loss of frame while a channel refills.

The targets of the revision, against 1.7:

.. list-table::
   :header-rows: 1
   :widths: 34 22 32 12

   * - target
     - 1.7
     - 1.8
     - run
   * - DS2 frame across a DS3 loss (C-8), every DS1 bit judged
     - fails test ds3_loss
     - passes, met
     - r44, r46
   * - planted fault of the fix caught
     - none
     - ds2_kept_over_ds3_loss caught, faults 14 of 14, met
     - r46
   * - every target of the specification
     - SIGNOFF PASS
     - SIGNOFF PASS, met
     - r46
   * - clk register skew at most 250 ps (the project's clock check)
     - passed
     - 184.5 ps slow, 104.1 ps fast, met
     - r46
   * - setup in func and mbist, slow / hold, fast
     - +0.455 / +0.065 ns
     - +0.409 / +0.057 ns (hold in shift; +0.093 in func and mbist)
     - r46
   * - logic cells, start utilisation
     - 37,038, 56.20%
     - 37,213, 56.26%
     - r43, r45
   * - die
     - 5,258,982 um²
     - the same outline
     - r45
   * - mutants
     - 27/30, 17/20
     - 26/30, 17/20 (a new draw on the changed RTL)
     - r44, r46
   * - coverage
     - 99.51% lines, 98.17% branches
     - 99.51%, 98.18%
     - r46
   * - workload power
     - 26.44 mW, clock network 11.14 mW
     - 29.67 mW, clock network 12.51 mW
     - r46
   * - hold cells with clock taps
     - 1,292 um²
     - 1,546 um²
     - r45
   * - kit's extra DRC rules on the released GDS
     - not run on 1.6 or 1.7
     - 951 Pad.fR markers, not counted, none else, met
     - r45
   * - CI at most 20 minutes
     - 14 min 14 s
     - 18 min 20 s at dba42c4 alone, every step passed, met; 20 min 4 s at
       c33f0a6 beside the release run
     - CI

What the integrator takes again: the GDS, LEF, netlists, parasitics and
timing views, since the layout is new. The pad list, pad positions, bond
wires and board timing are those of 1.6.

Weaknesses of 1.8:

- haramosh:drc:rule/TM2.bR: 2 of 'Min. space beside a line wider than
  5.0 um, over a run of more than 50.0 um, is 5.0 um' at (1181.04, 344.88)
  in haramosh, (1181.04, 1881.54) in haramosh. These are the gaps between
  the VDD and VSS core rings, 4 um apart on TopMetal2 along the south and
  north core edges. Sign-off passed 1.8 with them (run r46); the project's
  own deck finds both (run r48), and release 1.9 mends them.
- The workload power rose by 3.23 mW against 1.7. The demultiplexers'
  gates are open 24.6% of the workload run's cycles, since the gate opens
  in every cycle while the DS3 is out of frame, the start-up hunt included.
  One cycle of clear would do, because no DS2 bit comes while the DS3 is
  out of frame (run r44).
- The command runs the kit's DRC with the kit's cells as black boxes, so
  Pad.d1R never sees the Activ inside the I/O cells. Measured on the full
  GDS of r43, whose pad ring 1.8 keeps, each pad opening lies 8.14 um from
  Activ of its I/O cell or filler, under the recommended 11.2 um, where the
  kit's bond pad abuts its I/O cell. Meeting it would take the pads past
  Pad.dR or a larger die.
- The loss check cannot tell ones of the AIS from ones of the data at its
  two ends, a rest of one to four bits after the AIS matches almost any
  bits, and the forward jump has no upper bound. Port 0 returns through the
  source's shortcut acquire, with its M12 frames restarted, not through a
  free DS3 hunt on continuing DS2 streams (run r44).
- Mutant 0 of the draw, the DS3 clear loading 2 into the F ring's counter,
  survives the top-level runs, since it only moves the DS2 hunt after a DS3
  loss within the interface's bounds. The hold unit bench fails on it on
  all three streams (runs r44, r46).
- The routed hold repair takes 109 buffers against 70 in 1.6, 80 of them on
  shift-mode captures, for a reason not found (run r45).
- Four antenna diodes drive no load, and bit 15 of the smoother's average
  is still computed. The revision takes no other work, so they stay listed
  for a later one.
- The clk trunk's cell nodes drive three to seven regions, and nine of the
  sixteen are full. The balance pads the early groups up to its limit of
  240, which it reached, and a trial without the limit (430 pads) gave
  165.7 ps of register skew against 184.5 ps (run r45).
- The weaknesses of 1.7 below stand.

Release 1.7
===========

Release 1.7 is commit 3d7944c, tagged v1.7, a bench revision of 1.6
(9236315). The top-level bench now drives the smoother's loop in both
directions and judges each justification at the ports against what the
fill allows. The new checks found no fault in the 1.6 RTL, so rtl/, flow/
and constraints/ are those of 1.6, and 1.7 is the 1.6 layout rebuilt from
them with the same DEF and GDS. ``make signoff SIGNOFF_ARGS=--record`` at
commit 6cf1e77 gave SIGNOFF PASS with the new bench (run r41), and the
release run r42 built it again from an empty clone of 3d7944c, with the
same DEF, GDS and views, and ``make signoff SIGNOFF_ARGS=--release`` gave
SIGNOFF PASS with the project's checks passing.

- The three seeded realign runs end with a loop test (doc/plan.rst, Loop
  runs). It restarts one port while lifting the others, and the restarted
  channels justify negatively (C1 C2 = 11, 771 data bits) while the raised
  ones justify positively, with COUNT equal to the bus and every DS1
  bit-exact (run r40).
- The loop check keeps an interval of filter values and residues for each
  tracked channel from the DS1 bits sent and delivered, and fails any
  justification that the interval rules out, naming the store and channel.
- Two planted faults of the phase memory's read-modify-write bypass, with
  the smoother's assertions removed, fail the seed 3 run on the loop check
  (DR-54).
- A realignment while every channel of a port refills, and a bus reset
  just before E+8 of a marker, are checked at the top level.
- The workload and collide runs wait less, with the same checks. Each run
  prints its simulated time and cycles.

What changes for the line card: nothing. The chip is that of 1.6. The
interface now states the fill offset after a restart and the first negative
justification that follows it.

The targets of the revision, against 1.6:

.. list-table::
   :header-rows: 1
   :widths: 34 22 32 12

   * - target
     - 1.6
     - 1.7
     - run
   * - negative and positive justifications at the top level
     - positive only
     - both: the restarted port's named channels negatively in superframes 6 to 8, the raised ports' positively, COUNT equal to the bus, every DS1 bit-exact, met
     - r40
   * - loop check of every tracked tributary in the loop runs
     - none
     - every decision of every tracked channel inside its interval (5.3 bits wide on average with its margin), met
     - r40
   * - planted faults of the read-modify-write bypass, assertions removed
     - none
     - both caught at the ports by the seed 3 run, met
     - r40, r41
   * - sign-off mutants
     - 26/30, 17/20
     - 27/30, 17/20, head_match[4] caught by the loop check; second draw 26/30, 15/20, met
     - r41
   * - coverage
     - 99.02% lines, 97.67% branches
     - 99.51%, 98.17%, the bypass branch taken in the loop runs, met
     - r40, r41
   * - twelve bench runs together in the sign-off report
     - 123 s (r38), 194 s under load
     - 237 s against 194 s plus the loop runs' 56 s, met
     - r41
   * - every target of the specification
     - SIGNOFF PASS
     - SIGNOFF PASS, met
     - r41
   * - layout
     - 1.6
     - 1.6's DEF and GDS, equal sha256, met
     - r41
   * - workload power, measured again
     - 26.66 mW
     - 26.44 mW on the shorter workload run
     - r41
   * - CI at most 20 minutes
     - 13 min 25 s
     - 14 min 14 s at 3d7944c, every step passed, met
     - CI

What the integrator takes again: nothing. The views, pad list, bond wires,
board timing and tester map are those of 1.6, since the DEF and GDS are
equal to r38's.

Findings on 1.6, answered in this revision:

- The area report stopped on the routed 1.6 database at the clock trunk tap
  ``clk_trunk_1_1_1``, which drives no load after the balance moved its
  roots. A cell that drives no load now gets a row of its own, and any other
  cell without a unit stops the report (``make check-area-case``). The
  routed 1.6 database has 13 such cells (88.9 um²): the tap (23.6 um²),
  seven rebuffer inverters left without a load by detailed placement and
  five antenna diodes. The routed area by unit is in run r41. The tap and
  the inverters stay in 1.6's layout and are listed for the next full-layer
  revision, whose flow must remove a cell that the balance or the
  placement leaves unloaded.
- ``avg_filtered[15]`` is never 1. No register holds it in the routed
  netlist: synthesis folded it into the phase memory's write data
  (12 cells, 112.5 um²) and into the bypass word (6 cells, 58.1 um²).
  ``operand_avg[15]`` of the bypass register (65.3 um²) holds bit 15 of the
  old phase word, which is then always 0. The bit, its 18 cells and that
  register are listed for the next full-layer revision, which should narrow
  the average to 15 bits.
- The logic cell target of 1.4 (at most 41,297) is met by 1.6 with its
  constraints: 37,038 logic cells (runs r38 and r41). The figure it was
  set from rests on a netlist made without constraints, so the row is closed
  with that note.

Weaknesses of 1.7:

- Traffic that makes back-to-back events of one channel and of two channels
  of one store for every store was not written. The bypass branch is taken
  in the loop runs (coverage), but the stale-word fault is caught by a
  coincidence of events, which a change of the bench can move (run r40).
- The loop check's filter interval carries one bit of margin each side for
  an excursion of up to 0.66 bits at two decisions whose cause was not
  found (run r40).
- The bench runs take about 210 s under load against the 40 s that the
  sign-off command advises. The realign tests' wait for a justifying
  superframe takes 16.9 ms of it.
- Bus resets at E+1 to E+7 stay in the realignment
  unit bench (DR-25), with E+8 at the top level.

Release 1.6
===========

Release 1.6 is commit 9236315, tagged v1.6, a full-layer revision of 1.5
(b2455c7) that takes standard-cell area out without removing a function
and draws a smaller die by the specification's 56% start utilisation. Its
layout gave SIGNOFF PASS in ``make signoff SIGNOFF_ARGS=--record`` at
commit c584522 (run r38). The release run r39 built it again from an empty
clone of 9236315, with the same DEF and GDS, and ``make signoff
SIGNOFF_ARGS=--release`` gave SIGNOFF PASS with the project's checks
passing.

- The scan netlist is 891,634 um², 14.7% below 1.5's 1,045,563 um², with
  9,635 registers against 11,447 (run r37, doc/plan.rst, Area recovery in
  release 1.6). The packer's write queues keep the store channel of each
  finished word and the store reads the word from the packer's word
  register. Fill and write pointer widths follow the 12-word depth. The
  smoother's queues hold the store channel. The fetch pipeline carries the
  count. One march sequencer drives the six stores and the phase memory,
  each through pin registers and a clock gate of its own, with its own
  capture, compare and result. Synthesis runs at its high effort.
- The core is 1,639.20 x 1,500.66 um (56.20% at the start) and the die
  2,362.08 x 2,226.42 um, 5,258,982 um² (-7.4%). The seal ring band is
  61.4 um, the kit's seal ring and its recommended space to a bond pad, and
  the flow derives pad positions, macro places, power grid, clk trunk, spare
  grid and scan order from the outline.
- 62 spare clusters, one per grid point of the 180 um pitch that the new
  core holds, each with its spare register (DR-38).
- The clk groups are balanced at the 75th percentile with up to 240 pads
  (run r38).

What changes for the line card: nothing at the ports. Every register, field,
count, alarm and BIST result, the 12-word depth and the eight SRAMs are those
of 1.5, and MBIST takes 4,102 cycles. The die and every pad position move,
so the bond diagram changes (doc/integration.rst, Bond wires).

.. list-table::
   :header-rows: 1
   :widths: 36 22 30 12

   * - target
     - 1.5
     - 1.6
     - run
   * - standard-cell area of the scan netlist at least 10% less
     - 1,045,563 um²
     - 891,634 um², -14.7%, met
     - r37
   * - registers fewer, each group's change named
     - 11,447
     - 9,635, met
     - r37
   * - die area the rule's die, at most 5,480,000 um²
     - 5,677,727 um²
     - 5,258,982 um², met
     - r38
   * - start utilisation 56.0 to 56.5%
     - 57.1%
     - 56.20%, met
     - r38
   * - every target of the specification
     - SIGNOFF PASS
     - SIGNOFF PASS, met
     - r38
   * - setup in func and mbist, slow, at least +0.30 ns
     - +0.510 ns
     - +0.455 ns, the phase memory loop, met
     - r38
   * - hold at the fast corner, every mode
     - +0.045 ns (shift)
     - +0.065 ns (shift), met
     - r38
   * - workload power at most 27.40 mW, clock network at most 11.49 mW
     - 27.74, 11.49 mW
     - 26.66, 11.15 mW, met
     - r38
   * - hold cells with clock taps at most 1,838 um²
     - 1,622 um²
     - 1,292 um², met
     - r38
   * - clk register skew at most 0.220/0.105 ns, latest at most 2.331 ns
     - 0.197/0.101, 2.262 ns
     - 0.195/0.093, 2.284 ns, met
     - r38
   * - trunk wire on its rule, equal to the balance's
     - 25 of 25
     - 25 of 25, met
     - r38
   * - reset nets at risk after detailed routing at most 2
     - 0
     - 1 (0.504), met
     - r38
   * - static IR drop, DC electromigration
     - 0.27%, 0.68
     - 0.28%, 0.57, met
     - r38
   * - MBIST cycles at most 5,000 (an estimate)
     - 4,102
     - 4,102, met
     - r37
   * - eight chains within 5%
     - 1,430 to 1,431
     - 1,204 to 1,205, met
     - r38
   * - spare clusters, one per grid point, each with its register
     - 70
     - 62, met
     - r38
   * - pad order and sides, frozen check against b2455c7, no exception
     - n/a
     - 0 changes, met
     - r38
   * - CI at most 20 minutes
     - 12 min 7 s
     - 13 min 25 s at 9236315, 13 of 13, met
     - CI

What the integrator takes again: every view of ``make views`` (all differ
from 1.5's but the shift SDC), the new die and pad centres with the bond wire
table, and the tester map, whose chains now hold 1,204 or 1,205 flops with
the SPI MISO flops leading chain 7 (doc/integration.rst). The pad list and
the board timing stand.

Release 1.5
===========

Release 1.5 is commit b2455c7, tagged v1.5, a full-layer revision of 1.4
(787a550). Its layout gave SIGNOFF PASS in ``make signoff
SIGNOFF_ARGS=--record`` at commit f0f6b23 (run r33). The release run r35
built it again from an empty clone of b2455c7, with the same DEF and GDS,
and ``make signoff SIGNOFF_ARGS=--release`` gave SIGNOFF PASS with the
project's checks passing.

- C-2 is fixed in the RTL (run r32). Every request of a phase 0 frame
  before slot 99 clears the mapper's justification latch to nominal, so a
  justification holds only in the superframe whose V5 decided it. A channel
  whose V5 a realigning marker cut off sends nominal C and S bits, which
  count as no justification. The fix adds no register.
- C-7 is fixed in the RTL (run r32). The add bus epoch counts to 16 instead
  of flipping one bit, so a second realigning marker within about ten ACLK
  edges of the first no longer fills the byte FIFO. Release 1.4 had this
  fault too.
- Every spare cluster holds a spare register (sg13g2_sdfrbpq_1, 70 in all),
  kept from the RTL, clocked by an ungated clk leaf, cleared by the core
  reset and stitched into the chains, so that a later metal-only change can
  add state (doc/plan.rst, Spare cells). The rewiring step of a metal-only
  change takes a spare register while its data input is on its tie, and a
  trial change used one (run r34).
- Hold is repaired before routing only where it fails, port A of the phase
  memory is clocked one buffer stage later, and region taps stay within the
  fanout limit while the balance moves roots (run r33).
- The pad ring, pin order, outline, macro places, power grid and clk trunk
  are those of 1.4. The frozen check found the pins, pin order and outline
  equal to those of the 1.4 final layout (``make frozen``, run r33).

What changes for the line card: after a realigning marker every channel
sends either the justification decided for that superframe or a nominal
one, and COUNT counts every justification that the bus carries. Markers may
follow each other at any edge. Every mask changes.

The targets of the revision, against 1.4 measured by the same scripts on its
rebuilt layout:

.. list-table::
   :header-rows: 1
   :widths: 30 18 36 16

   * - target
     - 1.4
     - 1.5
     - run
   * - C-2 repeats in the bench and the unit bench
     - 17 to 19 channels at slot 32 (55 in the stronger 1.5 workload run)
     - none at any slot class and frame phase, met
     - r32
   * - spare flops
     - none
     - 70, one per cluster, all on chains, met
     - r33
   * - chain lengths within 5%
     - 1,412 to 1,413
     - 1,430 to 1,431, met
     - r33
   * - setup in func and mbist at least +0.30 ns, slow, with the phase
       memory loop's slack
     - +0.527 ns
     - +0.510 ns, met; the phase memory loop (B_DOUT[3] to A_DIN) is the
       worst path
     - r33
   * - hold met at the fast corner, every mode
     - +0.079 ns
     - +0.074 ns in func and mbist, +0.045 ns in shift, met
     - r33
   * - clock network power, workload power: 1.4's plus the cost derived in
       doc/plan.rst, never above 11.75 and 27.40 mW
     - 11.07, 26.72 mW
     - clock network 11.49 mW, met against 11.75 mW but 0.29 mW above the
       derived 11.20 mW. Workload 27.74 mW, missed by 0.34 mW: the spare
       registers take 0.53 mW as derived, add_if 0.46 mW for the wider
       epoch of C-7 (0.20 mW derived). Two layouts aimed at it (r33): a
       gate with its enable tied low left the spare registers unclocked in
       func and mbist, which the constraints forbid, and gating the epoch
       flops gave 27.73 mW. No third layout was run. A gate enabled by a
       reset register would stay clocked for the timer in every mode
     - r33
   * - balance pads at most 100, 1,500 um2
     - 90, 1,306.4 um2
     - 90, 1,306.4 um2, met
     - r33
   * - clk register skew at most 0.220, 0.105 ns
     - 0.203, 0.100 ns
     - 0.197, 0.101 ns, met
     - r33
   * - latest clk register arrival no later than 1.4, slow
     - 2.331 ns
     - 2.262 ns, met
     - r33
   * - hold cells with clock taps at most 1,838 um2 without the spare scan
       links
     - 1,838.0 um2
     - 1,622.1 um2 (151 cells), spare scan links none, met
     - r33
   * - trunk wire on its rule, wiring equal to the balance's
     - 25 of 25 nets
     - 25 of 25 nets, 1,399 shapes equal, met
     - r33
   * - reset nets at risk after detailed routing at most 2, each with its
       figure
     - 2, at 0.501
     - none (worst share 0.450), met
     - r33
   * - logic cells of the synthesis: the fix's own cells added, each named
     - 42,231
     - 43,028: the spare registers, the C-2 clear of 168 latches and the
       C-7 epoch, named by unit and cell in r32
     - r32

The workload power target is missed and stays open (run r33). The
latest arrival aim of 2.0 ns and the 150 ps group aim of release 1.4 are no
targets of this revision; 1.5 reaches 2.262 ns and 160 ps (framers).

What the integrator takes again: every view of ``make views`` (GDS, the two
netlists, the three SPEF corners, the LEF abstract, the func and mbist SDC
and the Liberty models), since every layer changes (``make views-compare``,
run r33: every view differs from 1.4's but the SDC of shift mode). The pad list and the board
timing stand. The tester map changes: the chains hold 1,430 or 1,431 flops
(11,447 in all, 1.4: 11,302), and the SPI MISO flops now lead chain 6
(doc/integration.rst). MBIST takes 4,102 cycles.

Release 1.4
===========

Release 1.4 is commit 787a550, tagged v1.4, a full-layer revision of 1.3.
Its layout at commit 8978e6a gave SIGNOFF PASS in ``make signoff
SIGNOFF_ARGS=--record`` (run r29). The release run r30 built it again from
an empty clone of 787a550, with the same DEF and GDS, and ``make signoff
SIGNOFF_ARGS=--release`` gave SIGNOFF PASS with the project's checks
passing.

- The RTL holds the fixes of 1.3 as plain code (commit 94958a5, proved equal
  to the 1.3 RTL), with the logic that 1.3 left without a load taken out:
  the bank bit of each count queue entry, ``slip_bank`` and the old bank
  selection at the start of a count (run r26).
- The bus output registers are released through a reset synchroniser of
  their own in ACLK, which the core reset asserts at once and no bus or
  MBIST reset touches (commit 0d9542b, finding C-4). At the ports the add bus
  reset unit bench shows no change.
- The clk tree stands on an H-tree trunk from the CLK pad, routed first on a
  rule of double width and spacing and held through every later route, and
  the groups below it are balanced on its extraction (run r28). The SRAM
  ports take their clocks from two SRAM nodes beside the root buffer. Balance
  pads fell from 998 to 90 and clock cells from 68,999.8 to 56,059.5 um2.
- Every reset tree net has twice the spacing on Metal2 to Metal5 (run r27):
  two reset nets remain at the risk threshold after routing (share 0.501),
  against 14 on 1.3 (worst 0.724).
- The pad ring, pin order, outline, macro places and power grid are those
  of 1.3. The frozen check found the pins, pin order and outline equal to
  those of the 1.2 final layout, which 1.3 kept (``make frozen``, r29).

What changes for the line card: nothing in function beyond 1.3. The bus
outputs at the start of a bus reset behave as in 1.3. Every mask changes.

The targets of the revision, against 1.3 measured by the same scripts on its
rebuilt layout:

.. list-table::
   :header-rows: 1
   :widths: 30 18 36 16

   * - target
     - 1.3
     - 1.4
     - run
   * - balance pads in the clk tree at most 100, 1,500 um2
     - 998, 14,486.2 um2
     - 90, 1,306.4 um2, met
     - r28
   * - clock cell area at least 10,000 um2 less
     - 68,999.8 um2
     - 56,059.5 um2 (12,940.3 less), met
     - r28
   * - skew within each gated group at most 150 ps, slow and fast
     - 162, 78 ps
     - missed at slow: 151 ps (march engines), every other group at most
       136 ps; 80 ps fast; 154 ps on sign-off's extraction (r30). Three
       layouts aimed at it: two of r28, and a 30 ps balance tolerance (r31),
       which reached 150 ps but took 118 um2 more hold cells; the third
       SRAM node of r31 reached 140 ps, with 138 um2 more. The engines'
       registers lie on both sides of their SRAMs
     - r28, r31
   * - clk register skew at most 220, 105 ps
     - 220, 105 ps
     - 203, 100 ps, met
     - r28
   * - latest clk register arrival at most 2.0 ns, slow
     - 2.376 ns
     - missed: 2.331 ns. Three inverter trees (r31) came to 2.227 to
       2.276 ns, broke the register skew and raised the hold cells by 80% or
       more. The CLK port and pad take 0.49 ns, five trunk stages are the
       fewest for 574 roots under the fanout limit of 8, and an earlier tree
       takes lead from the SRAM taps
     - r28, r31
   * - trunk wire on its rule
     - none
     - all 25 trunk nets, wiring equal to the routed trunk, met
     - r28
   * - reset nets at risk after detailed routing: none, or each with its
       figure
     - 14, worst 0.724
     - 2, each 0.501 (r28), met
     - r27, r28
   * - clock network power at most 12.0 mW, workload power at most 27.60 mW
     - 11.75, 27.40 mW
     - 11.07, 26.72 mW, met
     - r29
   * - hold buffers: none between muxed domains, every other class at most
       its 1.3 count
     - 30 SRAM, 10 scan shift, 37 between domains, 33 other shift captures
     - missed: 35, 15, 75, 39. Three layouts aimed at it
     - r28
   * - hold cells with clock taps at most 1,671 um2
     - 1,671.1 um2
     - missed: 1,838.0 um2. Three layouts aimed at it (r28)
     - r28
   * - SRAM tap lead over the launching registers at least 1.3's, fast
     - 0.190 to 0.449 ns
     - missed at es2 and es3 (by 3 to 68 ps), met at the twelve other ports.
       Three layouts aimed at it: two of r28, and a third SRAM node for es2
       and es3 (r31), which met es2, left es3 11 ps short and raised the hold
       cells by 138 um2
     - r28, r31
   * - setup in func and mbist at least +0.30 ns, slow, with the phase
       memory loop's slack
     - +0.474 ns
     - +0.527 ns, met; the phase memory loop +0.412 ns by the flow's timing
     - r29
   * - logic cells of the synthesis no more than 41,297
     - 41,297 (made without clock constraints); 42,269 with them
     - 42,231. The target is misstated: it rests on the netlist made without
       constraints (r26), and 1.4 has fewer cells than the 1.3 RTL with them
     - r26

Targets missed after attempts stay open with the figures above (runs r28,
r31).

What the integrator takes again: every view of ``make views`` (GDS, the two
netlists, the three SPEF corners, the LEF abstract, the SDC of each mode and
the Liberty models), since every layer changes (``make views-compare``, run r29: every view differs from 1.3's but the SDC of shift mode). The pad list and
the board timing stand. The tester map changes in its chain contents: the
chains are restitched by clock leaf with 1,412 or 1,413 flops (11,302 in
all, 1.3: 11,305), and the SPI MISO flops, which take the falling edge, now
lead chain 7 instead of chain 6 (doc/integration.rst). MBIST takes
4,102 cycles.

Release 1.3
===========

Release 1.3 is a metal-only ECO of release 1.2. Every base layer (wells,
active, poly, implants, contacts, the cells and their places, fill and tap
cells) is that of 1.2, so their masks are used again. Seven spare cells are
rewired on Metal1 to Metal3, and the masks that change are Metal2, Via1, Via2
and Metal3 (run r24). At its commit, its sources are those of 1.2 with the
patches in eco/ applied, and ``make signoff`` builds 1.2 first and then the
ECO on it. Its synthesis netlist, which its sign-off configuration compared
with the RTL, was made without the clock constraints, whose SDC files the
copy did not find. That netlist has 41,297 logic cells and no timing. The
same RTL synthesised with its constraints gives 42,269 logic cells, a netlist
equal byte for byte to that of the 1.4 rewrite (run r26). The 1.3 layout
itself is the 1.2 netlist with spares rewired, so no figure of its sign-off
rests on that netlist but the equivalence of the routed netlist with it.

What changes for the line card:

- LOS (C-3, C-6). The LOS synchroniser is cleared by no reset. STATUS los
  follows the pin during and after every reset, and a LOS that is high when
  ``rst_n``, a port reset or an MBIST run ends sets no ALARM bit. 1.2 read
  STATUS los as 0 during a port reset and set ALARM bit n at the release.
- Bus outputs (C-4). A bus reset or an MBIST start no longer cuts the byte
  on the bus. Each output holds until the next ACLK edge and goes idle
  there. At the one edge that meets the reset inside its setup window, the
  byte is to be taken as invalid.
- COUNT (C-5). No count reaches a bank after it is frozen, so a word read
  after the swap is complete and stays. The swap waits for queued counts:
  within 10 ``clk`` cycles of the strobe when nothing is queued and within
  4.83 us under the heaviest traffic, so COUNT is read at least 4.83 us after
  the rising edge and strobes are at least 5 us apart (1.2: 215 ns, no
  spacing).
- C-2 stays as in 1.2. Its fix needs flops, which the spares do not hold.

What the integrator takes again: the GDS with the mask list above, the
netlists and the SPEF. The Liberty views change by at most a few tenths of a
picosecond, and the LEF abstract keeps its size and pins but its routing
obstructions on Metal2 and Metal3 follow the new wires, so both are given
again. The SDC of each mode, the pad list, the board timing (except the bus
outputs at the start of a bus reset, which improve), the scan chains with
their order and the tester map stand: the ECO touches no scan connection,
the shift simulation through every chain of 1.2 passes on the 1.3 netlist,
and MBIST takes 4,102 cycles as before.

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

The power recovery of 1.2 had its own targets, against release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 30 16 38 16

   * - target
     - 1.1 (r18, r20)
     - 1.2
     - run, commit
   * - clock network power at most 12.0 mW
     - 15.95 mW
     - 11.75 mW, met
     - r21, 49db2e8
   * - workload power at most 45.0 mW
     - 50.12 mW
     - 27.40 mW, met
     - r21, 49db2e8
   * - at most 800 hold buffers, at most 10,000 um2 of hold cells with SRAM clock taps
     - 1,609, 20,831 um2
     - 110 buffers and 27 taps, 1,671 um2, met (the 998 balance pads of the tree, 14,490 um2, are tree cells and not counted)
     - r21 (``make hold-report``)
   * - clk register skew at most 250 ps over the whole tree, slow and fast
     - 437 ps, 182 ps
     - 220 ps, 105 ps, met (SRAM taps and phase memory port A set apart)
     - r21 (``make clock-tree-report``)
   * - clk register skew at most 150 ps within each gated group, slow and fast
     - 137 ps, 60 ps (largest group)
     - missed at slow: 162 ps (packer words) and 154 ps (packer queue entries), every other group at most 145 ps; at most 78 ps fast. Best of three structures; limited by the trunk's uneven shift between the placement estimate that sets the balance and the routed wires
     - r21 (``make clock-tree-report``)
   * - levels and insertion below 1.1's
     - 10-14 levels, 2.20-2.64 ns slow
     - 8-11 levels, 2.16-2.38 ns slow, met
     - r21
   * - setup in func and mbist at least +0.20 ns (slow)
     - +0.267 ns
     - +0.474 ns, met
     - r21, 49db2e8
   * - logic cells grow only by gates and spares
     - 44,149
     - 42,408 (spares 910 gates and 280 ties added in layout), met
     - r21
   * - start utilisation within 2 points of 56%
     - 56.7%
     - 56.7%, met
     - r21
   * - frozen pins, pin order and outline equal to 1.1's
     -  
     - 0 changes, met
     - r21 (``make frozen``)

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

Known weaknesses
================

Of release 1.6 (runs r37 and r38):

- The bench runs never make a negative justification; the smoother unit
  bench and the model do (model/tests/test_smoother.py). Bus resets at E+1
  to E+8 and a realignment while a channel refills are covered by the
  realignment unit bench (tests/unit/realign_tb.sv) and the model
  (model/tests/test_realign.py) only. The bench is locked, so these stay
  open.
- The sign-off mutants are drawn in the RTL without assertions, so the
  assertions added in the rewritten units (packer, smoother, march) catch
  faults in the unit benches and the simulator's bench runs only. The draw
  at the freeze caught 26 of 30 (the bar) and 17 of 20. Its survivor in a
  rewritten unit, the bypass compare of store 4 inverted, passes the locked
  bench and fails the simulator's workload run on an assertion.
  ``avg_filtered[15]`` of the smoother update is 0 in every run now that the
  fill is 8 bits, so that mutant cannot be caught.
- The bench runs take 194 s together against the advised 40 s.
- The core's proof against 1.5 with the changed units as boxes ends
  undecided, since their pins changed, and vt_mapper is proved with free
  registers, since the RTL reads x past three of its arrays (run r37).
- The packer's bound (83 cycles of hold against 53 of waiting) rests on
  RCLK within 20 ppm and one DS3 bit of jitter at the input FIFO. The bench
  never queues one word behind another.
- One trunk tap (``clk_trunk_1_1_1``) drives no load after the balance moved
  its roots, so a buffer switches into a stub.
- Hold in shift is +0.065 ns on sign-off's extraction, and one endpoint lies
  below +0.06 ns on the flow's (run r38).

Of release 1.5 (runs r32 to r34), in 1.6 unless stated:

- The workload power is 27.74 mW, 0.34 mW above the 27.40 mW of release 1.3
  (in 1.6 26.66 mW, met without a gate for the spare registers).
  The spare registers take 0.53 mW on ungated leaves, and the wider epoch of
  C-7 0.46 mW in add_if. A gate with its enable tied low leaves the spare
  registers unclocked in functional mode, which the constraints forbid
  (r33). That holds only for a constant enable: a gate enabled by a
  register that resets to 0 is clocked for the timer in every mode and shut
  on the workload, and was not tried in 1.5.
- Hold in shift is +0.045 ns at the fast corner (1.4: +0.079 ns), since
  hold is now repaired before routing only where it fails (in 1.6
  +0.065 ns).
- On sign-off's extraction the group roots lie within 28.0 ps (slow) and
  16.1 ps (fast) of their common shift, above the 20 ps aim of DR-27 at both
  corners (the flow's extraction: 19.0 and 9.7 ps). The framers' gate group
  spreads its registers by 160 ps at the slow corner.
- The bench runs take 154 s together (68 s in 1.4), since the realignment
  runs wait for superframes in which many channels justify.
- vt_mapper and add_if, the units that the fixes change, are judged by the
  benches and not proved against 1.4.
- A metal-only change that takes a spare register leaves the register in
  the RTL's ``u_spares``, unread. Taking it out of ``u_spares`` as well made
  the proof of the patched RTL end undecided (r34).
- The project's equivalence script proves a routed netlist only when told to
  accept the tree's copies of a clock gate (``EQUIV_ROUTED=1``).

Of release 1.4 (runs r28 to r31), in 1.5 unless stated:

- The latest clk register arrives at 2.331 ns at the slow corner (1.5:
  2.262 ns), against the revision's aim of 2.0 ns; the trunk's five buffer stages take 1.20 ns.
  Inverter trees came 0.06 to 0.10 ns earlier and cost register skew and
  SRAM hold (r31).
- The march engine gates spread their registers by 151 ps at the slow corner,
  just above the 150 ps aim.
- Hold cells take 1,838 um2 (1.3: 1,671 um2, 1.5: 1,622 um2): 75 hold buffers lie on
  captures between two domains in shift mode and 15 on scan links, against
  37 and 10 in 1.3. The SRAM ports of es2 and es3 lead their launching
  registers by up to 68 ps less than in 1.3; their inputs still meet hold.
- Two reset nets lie at the risk threshold after routing (share 0.501).
  (1.5: none, worst share 0.450.)
- On sign-off's extraction every group root arrives 0.028 ns later than
  balanced at the slow corner and 0.030 ns at the fast one, and within
  25.5 ps (13.0 ps) of that common shift, above the 20 ps aim of finding
  DR-27 at the slow corner (r30).

Of release 1.3, fixed in 1.4 unless stated:

- C-2 is not fixed (doc/design_review.rst): a realigning marker at slot 32
  of a phase 0 frame still repeats the justification of 17 to 19 channels.
  Still so in 1.4, fixed in 1.5.
- The ECO leaves six stubs of 1,018 um on their nets (reset tree branches
  cut below Metal4, so that Metal4 and Metal5 keep their shapes) and the
  a221oi that computed the old ``start_bank`` without a load. The queue's
  bank bits and ``slip_bank`` are still written and no longer read.
- The bus output registers are released by the core reset in clk, without a
  synchroniser in ACLK. Their inputs equal the cleared values at the release,
  and the crossing is listed with that reason and not simulated at the gate
  level. The "either value" edge of a bus reset is stated, since no
  zero-delay run can put a reset inside a setup window.
- The unit benches of the 1.3 fixes run in Verilator only, the add bus reset
  bench drives the MBIST reset directly, and its byte source stands in for
  the mapper. Still so in 1.4.

Carried from 1.2, and still in 1.4 unless stated:

- In shift mode the muxed trees of rclk0-2, aclk and sck arrive up to 0.13 ns
  after the latest clk register, and the shift captures between them take 70
  of the 110 hold buffers. (1.4: the muxed trees lie within the clk spread,
  and 75 hold buffers remain between domains.)
- The skew within two gated groups (packer words 162 ps, queue entries
  154 ps) is above the 150 ps aim (1.4: 84 and 82 ps).
- The worst electromigration share is 0.70 of the derated limit on one
  Metal1 rail (1.4: 0.83, on the rail under the root buffer and the two SRAM
  nodes at the CLK pad). The check rates the supply pads by their own metal (70 mA)
  and derates the LEF's limits to 125 C by our own factor of 0.5.
- 998 balance pads (14,490 um2) stand in the clock tree, and the trunk has
  no non-default routing rule (1.4: 90 pads, trunk on its rule).
- Of the sign-off mutants, the request FIFO's synchronised pointer bit, the
  smoother's average bit 15, the scan-out select and the framer's ``half``
  survive with reasons in doc/plan.rst. The framer's C check stuck off and
  its lost six-M-bit limit survive the sign-off runs and are caught by
  ``ds2_mimic`` and the framer unit bench.
- Sign-off's timer and the flow's final report differ by up to 0.2 ns on
  paths through pads and port nets, since sign-off annotates no wire on port
  nets (run r16).
- The router's repair on extracted wires runs without its slew and load
  step, which stopped with an internal error (tools/README.rst).
- About 45 reset tree nets are flagged by the router as exposed to
  crosstalk (run r09). No sign-off check covers noise. (1.4: spacing rule,
  2 nets at the threshold by the project's own measure, r27, r28.)
- The top-level bench takes about 171 s for its twelve runs in sign-off,
  beyond the command's 40 s guidance (1.4: 68 s).
- The timing models in the views are estimates, and every MBIST figure rests
  on behavioural SRAM models.
- The 951 Pad.fR markers of the kit's recommended rules lie where each kit
  bond pad meets its kit I/O cell in the frozen pad ring (runs r21, r24).

