r32: the 1.5 RTL, C-2 and C-7 fixed, spare registers
=====================================================

Release 1.5 is a full-layer revision of release 1.4 (787a550). Its RTL
changes three things:

* C-2. The mapper's justification latch (``just_latched``, 168 flops) is
  cleared to nominal by every request of a phase 0 frame before slot 99, in
  request order, so a justification holds only in the superframe whose V5
  decided it (``rtl/vt_mapper.sv``, ``just_clear``). A channel whose V5 a
  realigning marker cut off sends nominal C and S bits, which count as no
  justification. The fix adds no register.
* C-7. The add bus epoch that marks the bytes of each alignment grows from 1
  to 4 bits (``rtl/add_if.sv``). With one bit, a second realigning marker
  within about ten ACLK edges of the first flipped it back, so bytes of the
  first alignment still in flight looked current, waited at the head of the
  byte FIFO and filled it. The realignment unit bench found this with a
  second marker at E+1 to E+4. Both the epoch registers and the request and
  byte FIFO entries widen by 3 bits, and all have a reset (the FIFO entries
  are written before they are read, as before).
* 70 spare registers (``rtl/spare_flops.sv``, ``u_core.u_spares``), one for
  each spare cell cluster, kept through synthesis (doc/plan.rst, Spare cells).

The specification came first: doc/interface.rst, sections Justifications
across a realignment and the collision rows of the add bus slot counter and
byte FIFO.

Checks before the fixes
-----------------------

The checks were written against the specification before the fixes were
committed, and run on the 1.4 RTL and on the fixed RTL:

* The model (``model/add_bus.py``) gives the requests and bus bytes under
  any marker schedule and bus reset, with release 1.4's behaviour as an
  option. Its tests (``model/tests/test_realign.py``) put a marker at slots
  1, 32, 95, 96, 97, 140, 178, 179, 183, 1000, 2428 and 2429 in each frame
  phase, two and three markers in one superframe with one in the idle edges,
  a second realignment in the next frame, bus resets at E+1 to E+8 and a
  realignment while channels refill. 203 model tests pass in about 35 s.
* The realignment unit bench (``tests/unit/realign_tb.sv``) runs add_if,
  the mapper and clk_rst with a smoother and a store written from the
  specification, 81 cases in about 30 s.
* The top-level bench runs (below) and the planted fault c2_repeat.

While the checks were written, the model and the unit bench both showed
that the first text of the specification gave the request lead as s + 4.
The RTL requests slot n at the edge of slot n − 3 (plan, Bus request lead),
so the old requests end at s + 3, and the slot classes are 1 to 95, 96 to
178 and 179 to 2429. The specification was corrected, not the RTL.

Realignment unit bench by slot class and frame phase
----------------------------------------------------

One realigning marker, each case run alone. "repeats" counts the channels
that sent the justification of an earlier superframe.

.. list-table::
   :header-rows: 1
   :widths: 16 14 28 14 28

   * - old slot
     - class
     - phase 0, 1.4
     - phases 1 to 3, 1.4
     - 1.5, every phase
   * - 1, 32, 94, 95
     - before V5
     - fail, 84 repeats
     - pass
     - pass
   * - 96, 140, 177, 178
     - inside
     - fail, 83, 39, 2 and 1 repeats
     - pass
     - pass
   * - 179, 183, 1000, 2428, 2429
     - after
     - pass
     - pass
     - pass

Further cases (1.4 with its one-bit epoch, 1.4 with a two-bit epoch to
show C-2 alone, and 1.5):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cases
     - 1.4
     - 1.4, two-bit epoch
     - 1.5
   * - second marker at E+1 to E+4 of a phase 1 cut
     - fail, byte FIFO full
     - pass
     - pass
   * - second marker at E+5 to E+7
     - pass
     - pass
     - pass
   * - phase 0 cut at 32, then E+3 and E+6; phase 0 cut at 140, then E+4
     - fail, byte FIFO full
     - fail, 84 and 39 repeats
     - pass
   * - phase 2 cut, then E+2 and E+7 (reaching phase 0); phase 3 cut, then
       E+3
     - fail, byte FIFO full
     - fail, 84 repeats
     - pass
   * - second realignment in the next frame that cuts a phase 0 frame
       (3 cases)
     - fail, 39 to 84 repeats
     - fail, 39 to 84 repeats
     - pass
   * - second realignment in a phase 1 frame
     - pass
     - pass
     - pass
   * - bus reset reaching the bus after each of E+1 to E+8
     - pass
     - pass
     - pass
   * - refill with a phase 0 cut at 32 and at 140
     - fail, 84 and 39 repeats
     - fail, 84 and 39 repeats
     - pass
   * - refill with a phase 2 cut
     - pass
     - pass
     - pass

On 1.4 the bench fails 22 of 81 cases. With the two-bit epoch it fails
exactly the 18 cases that hold a phase 0 frame cut before some V5 request,
and the 1.5 RTL (C-2 fix and four-bit epoch) passes all 81. ``bash
tests/unit/run.sh`` on the 1.5 RTL: "realign_tb PASSED, 81 cases", "unit: 10
passed, 0 failed". Its wrong count case (``+bad_count``) fails with
"channel 0 sends positive, counted as negative", as it must.

Weaknesses of the unit bench: the smoother stand-in answers only positive
or negative in the superframe before each cut, so that every repeat shows.
It ignores B3 and BIP-2, and it checks the data bits per byte against the
bits fetched, not a per-channel write count. After a bus reset a decision
requested just before it can be lost, so for a superframe cut by a reset it
only checks that the channels that decided are among those expected.

Bench runs
----------

The workload run waits for a superframe in which at least 28 channels of
ports 1 and 2 justify, then puts a marker at slot 32 of the next phase 0
frame. The realign test puts a marker at slot 140 of a phase 0 frame after
such a superframe and markers at slot 2300 of phase 1, 2, 3 and 0 frames in
a row. The realign_twice test puts a second marker three edges after the
first (seed 1), a second and a third at E+3 and E+6 (seed 2) and a second
at E+7 (seed 3). Each checks that no channel repeats a justification and
that COUNT equals the justifications decoded on the bus. The three realign
entries of design.json run with seeds 1 to 3. On 1.5, ``signoff run
--only bench``: "PASS bench 20 of 20 items passed", the runs took 154 s in
all (68 s in 1.4). On 1.4, in the simulator (``scripts/bench_sim.py``):

=========================================  ==========================================
run                                        1.4
=========================================  ==========================================
workload                                   fail: 55 of 55 channels that justified
                                           repeat
marker, realign, realign_twice, seed 1     fail: 18 repeats at slot 140, byte FIFO
                                           full at E+3
reframe, realign, realign_twice, seed 2    fail: 17 repeats, byte FIFO full at E+3
                                           and E+6
spi, realign, realign_twice, seed 3        fail: 39 repeats at slot 140, 30 at E+7
=========================================  ==========================================

The planted fault c2_repeat takes the clear out of the fixed mapper. Its
run (workload) fails with 110 errors on the fault and passes without it.
The sign-off mutants on the 1.5 sources (CI at commit 7cad378) caught 27 of
30 and 17 of 20, as in 1.4. The six survivors lie in smoother_update,
sync_2ff, test_ctrl and ds2_demux, none in the lines that the fixes
changed.

Equivalence of the units that the fixes leave alone
---------------------------------------------------

The fixes add no register that 1.4 pairs, but the checker compares no point
while a register has no partner, so a whole-chip run against 1.4 would end
undecided. ``make unit-equivalence`` proves every unit that the change
leaves alone against the same unit of 787a550, registers paired, with
``vt_mapper`` and ``add_if`` as boxes. The FIFOs of add_if, whose text is
unchanged, are proved on their own at the widths that the 1.5 add_if gives
them. ``haramosh_core`` is proved on a copy
whose ``u_spares`` instance lines are taken out, after a byte comparison
shows that the copy equals the 1.4 file.

=======================================  ====  =======  ========  ======
unit                                     exit  outputs  box pins  paired
=======================================  ====  =======  ========  ======
haramosh (core as a box)                 0     13       51        0
haramosh_core (vt_mapper, add_if boxes)  0     13       1,780     10,504
add_if_fifo at 20 and 29 bits            0, 0  45, 63   0         196, 269
clk_rst                                  0     17       0         26
cnt_ctrl                                 0     83       0         365
ds1_pack                                 0     42       0         950
ds2_demux, ds3_framer, ds3_rx            0     27       0         183
es_ctrl, STORE 0 to 5 (six runs)         0     74 each  0         455 each
mbist_ctrl                               0     31       0         34
mbist_march (three parameter sets)       0     232      0         401
regs                                     0     174      0         294
smoother                                 0     77       0         1,154
spi_slave                                0     50       0         135
sram_cnt, sram_es, sram_ph               0     128      642       0
test_ctrl                                0     8        0         0
=======================================  ====  =======  ========  ======

The 27 proofs took 29 s at 4 threads (``make unit-equivalence``, commit
c8d75c3). Every unit's reference from the 1.4 text and from the 1.5 text is
the same netlist.

The bad case, one AND turned OR in ``spi_slave`` (``issue_read``), ended in
exit 1 at ``req_addr[10]``. The registers that 1.5 has and 1.4 lacks are
the 70 ``u_core.u_spares.spare_q[0..69]``. C-7 widens ``epoch``, the FIFO
entries and ``flight_epoch`` inside add_if, whose behaviour the unit benches
and the bench runs cover. The C-2 fix keeps the 605 register bits of
``vt_mapper`` and their names.

Synthesis
---------

Logic cells of the synthesis (``make synth``, the constraints of the
flow):

========================================  ===========  =======
netlist                                   logic cells  change
========================================  ===========  =======
1.4 (787a550)                             42,231
1.4 and the spare registers               42,356       +125
1.5 (C-2, C-7 and the spare registers)    43,028       +797
========================================  ===========  =======

Synthesised on their own and for area, vt_mapper goes from 2,805 to 3,044
cells and add_if from 1,964 to 2,307. In vt_mapper the clear replaces the
168 hold muxes of the justification latch (``mux2_1``, 170 to 2) by
and-or-invert gates with the clear (``a21oi_1`` +76, ``o21ai_1`` +113,
``inv_1`` +109, ``nand2_1`` +80, ``a22oi_1`` +67) and adds the decode of
``just_clear`` (phase 0, slot below 99, stage valid). In add_if the
four-bit epoch adds 75 flops (three bits each in 8 request and 8 byte FIFO
entries, in 8 ``flight_epoch`` entries and in ``epoch``) with their entry
muxes (``a22oi_1`` +90, ``inv_1`` +70) and the four-bit compares. The 70
spare registers add 70 flops. The rest of the whole-chip difference comes
from the timing-driven synthesis of the other units, whose logic the unit
proofs show equal to 1.4's.

Not run here
------------

- The bench runs never produce a negative justification, since they raise
  the fill to make channels justify. The realign unit bench and the model
  cover negative ones.
- Bus resets at E+1 to E+8 and a realignment while a channel refills are in
  the unit bench and the model, not in a bench run.
- The bench time rose to 154 s, so gate simulation and the mutants take
  longer. A run whose random start delays the superframe with 28 justifying
  channels beyond its bound fails.
- vt_mapper and add_if are judged by the benches, not proved against 1.4.
- The 1.4 failures of the bench runs were shown in the simulator, not in the
  sign-off command.
