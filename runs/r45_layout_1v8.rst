r45: the 1.8 layout with the trunk's roots placed by regret
===========================================================

The r43 layout of the 1.8 RTL failed the project's clock check (run r44):
the clk register skew was 362.8 ps at the slow corner and 219.1 ps at the
fast one, against the 250 ps that a release allows. This run finds the
cause in the trunk, tries three changes on copies of the r43 build, and
lays the chip out again with the one that is kept (commit 6f8b321). The
RTL, constraints, synthesis, floorplan and placement are those of r43, and
only the clock tree stage and the stages after it ran again, in the working
checkout with ``make THREADS=8 signoff SIGNOFF_ARGS=--record`` (run r46):
final DEF sha256 64d9f7d1…, GDS 52284c27….

Cause
-----

The trunk hangs sixteen cell nodes, four in each quarter, at fixed points
symmetric about its centre, and each cell node drives at most seven region
taps of eight group roots. Roots went out in the order of their distance
to the nearest cell node, each to the nearest node with room. The upper
left quarter holds the left half of the store column and its packers, and
its nodes 2_0, 2_2 and 2_3 filled with 56 roots each. The roots that came
last are those farthest from any node, so the 49 left over went to 2_1,
and its seven region taps stood from y 1,065 to 1,829 um, 2,605 to 3,134
um of wire from the pad, where every other tap lies within 2,151 to
2,906 um. They arrived at 1.73 to 1.88 ns at the slow corner against 1.55
to 1.74 ns elsewhere, and the balance, which can only slow early groups,
left the groups below them late.

A probe of the trial with eight regions a cell node (r44) showed a second,
smaller spread: the sixteen cell nodes' inputs lay within 22 ps of each
other, but the region taps' outputs spread over 0.15 ns, the taps of cell
nodes with three regions leading those with eight.

Trials
------

Each trial ran the clock tree stage and global route on a copy of the r43
build, at 4 or 6 threads, with the rest of the flow unchanged. The figures
at the tree stage are the flow's estimate after the balance, on the
trunk's own extraction; the clock check is the project's, on the final
stage's extraction.

1. Roots by regret (kept). Each root goes to the nearest cell node with
   room, in the order of its regret, the distance that it would lose by
   going to its second choice, taken again each time a node fills. A full
   node then passes on the roots that lie nearest another node. The
   regions per cell node became 3 to 7, the longest way from the pad to a
   region tap 2,738.5 um (r43: 3,134.3), the clk registers 2.037 to 2.238
   ns after the balance (r43: 2.036 to 2.379). Routed through the final
   stage, the clock check read 184.5 ps at the slow corner and 104.1 ps at
   the fast one, with the flow's setup slack +0.39 ns and hold +0.09 ns.
2. Roots by regret, and each region tap sized (``sg13g2_buf_4``, ``_8`` or
   ``_16``) to bring the mean arrival at its roots to the median of all
   taps, on the placement estimate before the trunk is routed. On that
   estimate the taps' spread fell from 0.154 to 0.098 ns, but on the routed
   trunk the groups spread over 2.017 to 2.381 ns before the balance,
   against 1.987 to 2.285 ns without the sizing, since the estimate misjudges
   the cell nodes' loads. Dropped at the tree stage.
3. Roots by regret, with the pads of the balance given in two rounds and
   no limit of 240: 430 pads, the clk registers 2.090 to 2.245 ns after the
   balance, and routed through the final stage 165.7 ps at the slow corner
   and 97.5 ps at the fast one, setup +0.54 ns and hold +0.09 ns. It meets
   the check by 19 ps more than the first for 190 more buffers in the clock
   tree, and the first already mends the cause, so it was not taken.

The first trial's final DEF equals this run's byte for byte.

Layout
------

=================================  ==============  ================
figure                             1.8 (r43)       1.8 (r45)
=================================  ==============  ================
logic cells (synthesis)            37,213          37,213
start utilisation                  56.26%          56.26%
trunk buffers, regions             119, 97         118, 96
regions per cell node              3 to 7          3 to 7
full cell nodes (56 roots)         9               9
longest way pad to region tap      3,134.3 um      2,738.5 um
balance pads                       240             240
global route overflow              188 on 76       223 on 86 edges
router violations                  0               0
hold buffers                       135             109
hold cells with clock taps         1,706 um²       1,546 um²
placed cell area                   997,419 um²     996,929 um²
setup, slow (sign-off)             +0.398 ns       +0.409 ns
hold, fast (sign-off)              +0.046 ns       +0.057 ns
clk register skew, slow / fast     362.8 / 219.1   184.5 / 104.1 ps
=================================  ==============  ================

The hold figures come from ``make hold-report`` and ``scripts/area_report.py``
on this build. The 109 hold buffers are 21 at the SRAMs (r43: 20), 56 on
shift-mode captures between domains (65), 24 on other shift captures (44),
5 on scan links and one on a spare scan link (4) and 2 others (2). The
area report finds no unloaded trunk tap in this layout; the four antenna
diodes of r43 still drive no load.

``make clock-tree-report``, which reads the extraction scaled per corner,
puts the clk registers at 2.096 to 2.299 ns at the slow corner and 0.886 to
0.981 ns at the fast one (r43: 2.085 to 2.477 and 0.886 to 1.085). The
project's clock check reads the unscaled extraction and gives the 184.5 and
104.1 ps of the table. The region taps arrive at 1.577 to 1.748 ns at the
slow corner (``build/flow/final/tap_arrivals.txt``; doc/clock_tree.png
labels each with its arrival).

Extra DRC rules
---------------

The extra-rule configuration ran on this run's GDS (sha256 52284c27…),
with its own folder, beside the sign-off of run r46::

    signoff run signoff/extra_drc.toml --only drc -j 6 --out build/signoff/extra_drc
    PASS  drc          3 of 3 items passed, 2080 s
        note: not counted: 951 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Markers by part and rule, counted from the parts' marker databases; the
times run from the start of the decks to each database's writing:

=================  =======  =============================================
part               markers  rules, time
=================  =======  =============================================
density            0        618 s
wells              0        571 s
front end          0        864 s
back end           951      Pad.fR: M2 583, TM2 112, 64 each on M3, M4,
                            M5 and TM1; 1,109 s
maximal, 6 parts   0        312 to 1,885 s; Pad.d, Pad.dR and Pad.d1R in
                            the first part
=================  =======  =============================================

The markers equal those of r43 and of r24 (1.2 and 1.3) in number and
rule, all where a kit bond pad meets its kit I/O cell, which no change of
ours can reach, so none needs a repair. Pad.d1R inside the kit's I/O cells
is not seen by the command, which reads them as black boxes. Our own
measurement of it (r43, 8.14 um against the recommended 11.2 um) was not
repeated on this GDS. The floorplan stage, which places the pads, their I/O
cells and fillers, did not run again, so they stand where r43 measured them.
