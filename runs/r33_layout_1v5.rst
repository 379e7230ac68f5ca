r33: the 1.5 layout with spare registers, and make signoff with the record
==========================================================================

The 1.5 layout keeps the pad ring, pin order, outline, macro places, power
grid and designed clk trunk of release 1.4 and places the RTL of run r32.
The flow changes are:

* Spare registers (commits 411a1e4, f431c13). The scan stage sets
  ``spare_q[k]`` down in spare cluster k beside its gates, FIRM and
  dont_touch, with its data input on the cluster's tie (doc/plan.rst, Spare
  cells). The stitch, fanout and clock tree steps lift the mark only while
  they move one of its pins. ``scripts/hold_report.tcl`` counts the hold
  buffers on the spare registers' scan links as a class of their own.
* Hold repair before routing only where hold fails (commit 8a1eaf1).
* A fourth buffer stage on port A of the phase memory (commit 7cad378).
* Region taps kept within the fanout limit while roots move between them
  (commit f0f6b23, see below).

Figures in this section are the flow's own reports on the final database
(``make hold-report``, ``make clock-tree-report``, ``make reset-report``,
the final stage's timing report), against release 1.4 rebuilt from an
export of 787a550 with the same scripts (equal to the figures recorded for
1.4).

Layouts tried
-------------

Every layout below ran from synthesis to the final stage in 4 to 7 minutes
at 4 to 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 14 14 10

   * - layout
     - setup, slow (ns)
     - hold cells (um2)
     - register skew, slow/fast (ps)
     - latest arrival (ns)
     - hold, fast (ns)
   * - 1.4 rebuilt
     - +0.500
     - 1,838.0
     - 203 / 100
     - 2.331
     - +0.100
   * - spare registers only
     - +0.540
     - 1,961.4
     - 232 / 99
     - 2.333
     - +0.120
   * - C-2 fix, 1.4 hold margin
     - +0.49
     - 2,620.0
     - 196 / 109
     - 2.294
     - +0.100
   * - C-2 fix, hold margin 0.03 ns before routing
     - +0.48
     - 2,200.9
     - 190 / 118
     - 2.284
     - +0.100
   * - C-2 fix, hold repaired before routing only where it fails
     - +0.50
     - 1,741.8
     - 203 / 115
     - 2.300
     - +0.080
   * - C-2 and C-7, 1.4 hold margin
     - +0.12
     - 2,219.0
     - 189 / 87
     - 2.256
     - +0.110
   * - C-2 and C-7, hold repaired only where it fails
     - +0.15
     - 1,596.7
     - 199 / 96
     - 2.258
     - +0.080
   * - as above, four stages on port A of the phase memory
     - +0.50
     - 1,591.2
     - 216 / 102
     - 2.285
     - +0.090
   * - as above, region taps within the fanout limit (1.5)
     - +0.49
     - 1,622.1
     - 197 / 101
     - 2.262
     - +0.090

Two further tries changed nothing in the C-2 and C-7 layout: a setup
margin of 0.35 ns for the hold repair, and the same margin for the repair
on routed wires. Their databases were equal to the one before.

Hold cells
~~~~~~~~~~

With 1.4's margin of 0.05 ns at the clock tree stage, the first 1.5 layout
put in 255 hold buffers, most of them on the SPI to register file captures
in shift mode (141 between domains against 75 in 1.4) and on the phase
memory's BIST data pins (48 SRAM buffers against 35). The routed wires then
gave most of those paths the delay that the buffers had added. Repairing
hold before routing only where it fails, and leaving the margin of 0.03 ns
to the repair on routed wires, brought the hold cells to 1,597 um2.

Phase memory loop
~~~~~~~~~~~~~~~~~

With C-7 the placement of the smoother moved, and the read-modify-write of
the phase memory (B_DOUT to A_DIN) ended at +0.12 to +0.15 ns at the slow
corner. The worst path ran through a delay cell of the hold repair on
A_DIN[27] (``hold12663``, dlygate4sd1_1, 0.234 ns), a pin whose own hold
slack was +0.314 ns with it. A setup margin on the hold repair did not move
it. A fourth sg13g2_buf_2 on port A's clock gives the loop about 0.1 ns:

::

    u_core.u_ph.u_mem/A_DIN[27]   required 9.17   arrival 8.67   slack 0.50 (MET)

Region taps
~~~~~~~~~~~

The balance step moves a group root to another region tap when that brings
its arrival nearer the aim, and takes a move back when the group gets
worse. In the layout with four stages, a root was taken back to a tap that
had meanwhile taken another root, so ``clk_trunk_2_3_3`` drove 9 roots
against the fanout limit of 8, which the sign-off electrical check does not
allow. A tap that gives up a root now takes none in the same round, and the
stage stops if a region tap drives more than 8. The same check run on the
earlier database stopped with "region tap clk_trunk_2_3_3 drives 9 roots,
above the fanout limit"; on the final database every tap is within the
limit.

The 1.5 layout
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - target
     - 1.4
     - 1.5
     - aim
   * - spare registers on chains
     - none
     - 70 of 70, one per cluster
     - one per cluster
   * - chain lengths
     - 1,412 to 1,413
     - 1,430 to 1,431
     - within 5%
   * - setup in func and mbist, slow (phase memory loop)
     - +0.500
     - +0.49 (A_DIN[27])
     - +0.30
   * - hold, fast, every mode
     - +0.100
     - +0.110 func and mbist, +0.090 shift
     - met
   * - balance pads
     - 90, 1,306.4 um2
     - 90, 1,306.4 um2
     - 100, 1,500 um2
   * - clk register skew, slow / fast
     - 0.203 / 0.100 ns
     - 0.197 / 0.101 ns
     - 0.220 / 0.105 ns
   * - latest clk register arrival, slow
     - 2.331 ns
     - 2.262 ns
     - no later than 1.4
   * - hold cells with clock taps
     - 1,838.0 um2
     - 1,622.1 um2 (151 cells), spare scan links 0
     - 1,838 um2
   * - trunk wiring held on its rule
     - 25 of 25 nets
     - 25 of 25 nets, 1,399 shapes equal to the routed trunk
     - all, equal
   * - root arrivals about their common shift, slow / fast
     - 24 / 12 ps
     - 19.0 / 9.7 ps
     - 20 ps
   * - reset nets at risk after detailed routing
     - 2, at 0.501
     - 0 (worst share 0.450 at net11362)
     - at most 2
   * - logic cells of the synthesis
     - 42,231
     - 43,028
     - the fix's own cells named (run r32)

By class, the 151 hold cells are 43 SRAM, 6 scan link, 55 between domains
and 24 other shift captures, with 23 clock taps (542.5 um2), against 35,
15, 75 and 39 in 1.4. Hold at the SRAMs sits mostly on the phase memory's
BIST data pins, the A port being clocked later.

The spare registers' clock arrivals lie inside the range of the other
registers. They take ungated leaves of their own.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at commit f0f6b23 (with the docs of
this run uncommitted) rebuilt the GDS and views of this layout and ran the
sign-off command and the project's checks. It took 71 min at 8 threads and
ended::

    PASS  faults       11 of 11 items passed, 430 s
    SIGNOFF PASS haramosh: 30 passed; not applicable: frozen, rebuilt, levels, record
    EM PASS
    SCAN SHIFT PASS
    gds_xor: the moved cell and the missing file fail, as they must

Sign-off figures against 1.4 (run r29), slack on sign-off's own extraction:

=============================================  ==============  ==============
figure                                         1.4             1.5
=============================================  ==============  ==============
setup, func and mbist, slow (ns)               +0.527          +0.510
setup, func and mbist, typical and fast (ns)                   +3.008, +4.017
setup, shift, slow (ns)                        +3.24           +3.30
hold, func and mbist, fast (ns)                +0.085          +0.074
hold, shift, fast (ns)                         +0.079          +0.045
hold, func and mbist, slow and typical (ns)                    +0.310, +0.198
workload power (mW)                            26.72           27.74
clock network power (mW)                       11.07           11.49
static IR drop, worst rail                     0.25%           0.27%
DC electromigration, worst ratio               0.83            0.68
wire length (um)                               3,080,100       3,068,550
logic cells, registers                         42,231, 11,302  43,028, 11,447
mutants, all and control                       27/30, 17/20    27/30, 17/20
coverage, lines and branches (%)               98.98, 97.90    98.98, 97.91
MBIST cycles (behavioural SRAMs, an estimate)  4,102           4,102
=============================================  ==============  ==============

The worst setup path is the phase memory loop, ``u_ph.u_mem/B_DOUT[3]`` to
``A_DIN``, at +0.510 ns. The worst hold in shift is +0.045 ns at the fast
corner, lower than 1.4's +0.079 ns, since hold before routing is now
repaired only where it fails; it is met in every mode and corner. The
sign-off clock figures: clk latency 2.066 ns at the slow corner, clock skew
0.241 ns over all clk sinks (SRAM taps included), port skew 0.127 ns.

Power by the power breakdown (``make power-breakdown`` on this run's power
run) against the estimate of doc/plan.rst (Clock power of the spare
registers): the spare registers take 0.53 mW (0.11 clock tree, 0.42 clock
pins; estimate 0.48), add_if 0.46 mW more than in 1.4 (clock tree 0.27,
clock pins 0.18; estimate 0.20 for the wider epoch), every other unit
together 0.03 mW more. The workload power of 27.74 mW is 0.34 mW above the
27.40 mW of release 1.3 that the revision was not to exceed, so that
target is missed. The clock network's 11.49 mW is below 1.3's 11.75 mW and
0.29 mW above the derived 11.20 mW.

``make frozen`` ran the sign-off command's frozen check of this layout
against the final layout of release 1.4 (its DEF of SHA-256
e4d7bcbef3840fa5..., as built by runs r29 and r30 from 787a550): "pass
pins: 0 changes", "pass pin_order: 0 changes", "pass outline: 0 changes".

``make views-compare`` against the views of release 1.4 (run r29): every
view differs (GDS, LEF, both netlists, the three SPEF corners, the func and
mbist SDC and the three Liberty models) except the SDC of shift mode.

``make clock-tree-report-signoff`` timed the clock tree on sign-off's own
extraction: register skew 0.211 ns slow and 0.113 ns fast (1.4: 0.194,
0.102), group roots 0.016 ns (slow) and 0.036 ns (fast) later than balanced
and within 28.0 ps and 16.1 ps of that shift (1.4: 25.5 and 13.0 ps), so
the 20 ps aim of DR-27 is missed at both corners on this extraction, while
the flow's own extraction shows 19.0 and 9.7 ps.


Workload power attempts
-----------------------

After the record run, two layouts on the sources of the release commit
b2455c7 aimed at the workload power (flow at 3 threads, then ``signoff run
--only power``):

* A gated part for the spare registers: one clock gate in ``u_spares``
  whose enable is tied low and whose test enable is ``scan_en``, so that the
  registers are clocked in shift only. The floorplan stage stopped: with
  ``scan_en`` at 0 in func and mbist the gated clock is constant, and
  "check_setup finds unconstrained or unclocked pins" named all 70 spare
  registers. The sign-off command's constrained check does not allow an
  unclocked register either, so a gated part needs constraints that clock
  those registers in functional mode, which a constant gate cannot give.
* The 32 ``flight_epoch`` flops of add_if moved behind the existing request
  gate (``u_request_gate``), which opens only when a request is taken: setup
  +0.49 ns, hold +0.10 ns (flow), workload power 27.729 mW against
  27.739 mW. By instance the wider epoch's flops take 0.23 mW in the
  release layout, and the gate saved less than the new tree took elsewhere.

The spare registers already share their leaves: 64 of the 70 hang on leaves
that also drive other registers (26 on leaves of 7 sinks), so their own
cost is the clock pins of 70 flops at the full rate, 0.42 mW, which no leaf
change removes. No third layout was run. The best figure stays the release
layout's 27.74 mW, 0.34 mW above the limit, and what limits it is that an
ungated spare register costs its clock pin power.

The first layout shows only that a gate whose enable is tied to a constant
leaves its registers unclocked in func and mbist. A gate whose enable comes
from a register (reset to 0 and on a chain) is a clock for the timer in
every mode, and stays shut on the workload until a later change sets that
register, so gated spare registers remain open to a further layout. The
earlier text here gave the unclocked registers as the limit itself, which
was wrong.

Not run or not checked
----------------------

- The workload power target is missed by 0.34 mW (above), after two
  layouts aimed at it; no third was run.
- Hold in shift is +0.045 ns at the fast corner, met but with less margin
  than 1.4.
- The group skew of the framers' gate is 0.160 ns at the slow corner,
  above the 150 ps aim of release 1.4, which is no target of this revision.
- The SRAM taps' lead over their launching registers was not compared with
  release 1.3 for this layout.
- The figures of the layouts tried are the flow's; only the final layout
  went through sign-off.
- The project's equivalence script ends undecided on a routed netlist
  unless it is told to accept the clock gate copies of the tree
  (``EQUIV_ROUTED=1``, run r34); sign-off's own equiv check passed.
