Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner in func (mbist equal unless noted), hold is the worst hold slack, all
before the clock tree unless noted. Area is the core area; logic cells leave
out buffers, ties, pads and memories.

=====  ============  ===================  ========  =======  ========  ========  =====  ==========  ===========
run    commit        stage reached        WNS (ns)  TNS      hold      overflow  DRC    core (mm2)  logic cells
=====  ============  ===================  ========  =======  ========  ========  =====  ==========  ===========
r01    3f27650       synthesis            +0.07     0        n/a       n/a       n/a    n/a         43,673
r02    20926fc       detailed place       +0.21     0        -0.68     n/a       n/a    1.994       43,869
r03    8c87a83       detailed place       +0.21     0        -0.67     n/a       n/a    2.690       43,673
r04    a7b5603       sign-off (FAIL)      +0.103    0        +0.135    0         0      2.690       43,731
r05    4736aac       sign-off, no deck    +0.103    0        +0.135    0         0      2.690       43,731
r06    011d9cc       own checks, routed   +0.103    0        +0.135    0         0      2.690       43,731
r07    bc848a6       sign-off PASS        +0.103    0        +0.135    0         0      2.690       43,731
r08    b007dd0       make signoff FAIL    +0.370    0        -0.003    0         0      2.690       43,731
r09    10fe853       global route         +0.14     0        -0.68     1         n/a    2.690       43,731
r10    55d42ca       slack, clocks        +0.174    0        +0.084    0         0      2.690       43,731
r11    fda736f       make signoff FAIL    +0.059    0        +0.083    0         0      2.690       43,731
r12    20cdf2e       make signoff FAIL    +0.089    0        +0.095    0         0      2.690       44,291
r13    1c180e1       make signoff PASS    +0.089    0        +0.095    0         0      2.690       44,291
r14    704f595       release PASS         +0.089    0        +0.095    0         0      2.690       44,291
r15    f72e083       bench (FAIL)         n/a       n/a      n/a       n/a       n/a    n/a         44,291
r16    704f595       final report         +0.049    0        +0.097    0         0      2.690       44,291
r17    704f595       hold, clock reports  n/a       n/a      n/a       n/a       n/a    2.690       44,291
r18    c186eb9       make signoff PASS    +0.267    0        +0.095    0         0      2.690       44,149
r19    77636e0       release PASS         +0.267    0        +0.095    0         0      2.690       44,149
r20    1ac22f0       power breakdown      n/a       n/a      n/a       n/a       n/a    2.690       44,149
r21    49db2e8       make signoff PASS    +0.474    0        +0.098    0         0      2.690       42,408
r22    c4ac77f       release PASS         +0.474    0        +0.098    0         0      2.690       42,408
r23    e9b557f       triage, bench FAIL   n/a       n/a      n/a       n/a       n/a    2.690       42,408
r24    a1414e1       make signoff PASS    +0.474    0        +0.098    0         0      2.690       41,297
r25    54a4b12       release PASS         +0.474    0        +0.098    0         0      2.690       41,297
r26    0d9542b       RTL and mutants      n/a       n/a      n/a       n/a       n/a    n/a         42,231
r27    ae44c0e       final, reset nets    +0.43     0        +0.12     n/a       0      2.690       42,231
r28    21f9326       final, clk trunk     +0.50     0        +0.11     161       0      2.690       42,231
r29    8978e6a       make signoff PASS    +0.527    0        +0.079    n/a       0      2.690       42,231
r30    787a550       release PASS         +0.527    0        +0.079    n/a       0      2.690       42,231
r31    cecf719       final, clk trees     +0.38     0        +0.11     n/a       0      2.690       42,231
r32    7cad378       RTL, unit proofs     n/a       n/a      n/a       n/a       n/a    n/a         43,028
r33    f0f6b23       make signoff PASS    +0.510    0        +0.045    n/a       0      2.690       43,028
r34    6e9b9d1       ECO trial            +0.510    0        +0.045    n/a       0      2.690       43,028
r35    b2455c7       release PASS         +0.510    0        +0.045    n/a       0      2.690       43,028
r36    b2455c7       area record          n/a       n/a      n/a       n/a       n/a    2.690       43,028
r37    e155331       RTL freeze, proofs   n/a       n/a      n/a       n/a       n/a    2.460       37,038
r38    c584522       make signoff PASS    +0.455    0        +0.065    0         0      2.460       37,038
r39    9236315       release PASS         +0.455    0        +0.065    0         0      2.460       37,038
r40    d7ba025       bench, loop runs     n/a       n/a      n/a       n/a       n/a    2.460       37,038
r41    6cf1e77       make signoff PASS    +0.455    0        +0.065    0         0      2.460       37,038
r42    3d7944c       release PASS         +0.455    0        +0.065    0         0      2.460       37,038
r43    f6c02b9       layout, extra DRC    +0.398    0        +0.046    188       0      2.460       37,213
r44    c0908d3       make signoff, clock  +0.398    0        +0.046    188       0      2.460       37,213
r45    6f8b321       layout, trunk        +0.409    0        +0.057    223       0      2.460       37,213
r46    6f8b321       make signoff PASS    +0.409    0        +0.057    223       0      2.460       37,213
r47    c33f0a6       release PASS         +0.409    0        +0.057    223       0      2.460       37,213
r48    e2b8b24       layout, TM2.bR       +0.409    0        +0.057    223       0      2.460       37,213
r49    e2b8b24       make signoff PASS    +0.409    0        +0.057    223       0      2.460       37,213
r50    99bef21       release PASS         +0.409    0        +0.057    223       0      2.460       37,213
=====  ============  ===================  ========  =======  ========  ========  =====  ==========  ===========

r01 compares the store depths (its figure is the chosen ES_DEPTH of 12).
r02 ran the RTL of 20926fc with the flow scripts later committed as d052b03.
Overflow and DRC count are not measured before global and detailed routing.
r04 ran the RTL of a7b5603 with the clock tree and routing scripts added after
it. Its figures are sign-off's, on extracted wires and propagated clocks, and
its DRC count is the router's.
r09 stopped after global routing. Its WNS and hold are from detailed
placement and its overflow from the global route (1 track, as in r08 there).
r15 ran the failing cases of release 1.1 on the 1.0 RTL. r16 reran the final
stage of the 1.0 layout (its figures are the flow's report, set against
sign-off's). r17 measured the r11 and 1.0 layouts without changing them. r18
is the release 1.1 layout; its figures are sign-off's. r19 is the release
run of 1.1 with the frozen check against the 1.0 layout. r20 split the
workload power of the 1.1 layout by unit and group (sign-off's power run). r21 is the
release 1.2 layout (clock gates, designed clock structure, spare cells,
chains by clock leaf); its figures are sign-off's. r22 is the release
run of 1.2 from an empty clone of its release commit. r23 is the triage of
the 1.3 ECO on the 1.2 layout, with the 1.3 tests failing on the 1.2 RTL.
r24 is the 1.3 ECO layout with make signoff of both configurations; its
logic cells are those of the 1.3 synthesis netlist, while the placed chip
keeps the cells of 1.2, and that netlist was made without the clock
constraints (see r26). r25 is the release run of 1.3. r26 writes the 1.3
fixes into the RTL for release 1.4 (commit 94958a5, 42,269 logic cells,
proved equal to 1.3) and adds the ACLK output reset (0d9542b). r27 measures
the reset nets at risk from their neighbours on 1.3 and on 1.4 with the
spacing rule; its timing is the flow's final report. r28 builds the clk
trunk of 1.4 and balances it on routed wires, in four layouts; its figures
are the flow's final report on the last, whose overflow is the global
route's. r29 is make signoff of the 1.4 layout with the record, the
frozen check against 1.2 and the comparison of the views with 1.3's; its
figures are sign-off's. r30 is the release run of 1.4 from an empty clone
of its release commit, with the clock tree report on sign-off's extraction.
r31 tried three inverter clk trees against the latest arrival, a tighter
balance against the group skew and a third SRAM node against the SRAM lead,
on the 1.4 sources; its figures are the flow's final report, and none of
its layouts was kept. r32 is the RTL of release 1.5: C-2 and C-7
fixed, the spare registers, the realignment tables on 1.4 and 1.5 and the
unit proofs against 1.4; its bench and unit bench figures are the
simulator's. r33 is the 1.5 layout, the layouts tried on the way (flow
figures) and ``make signoff SIGNOFF_ARGS=--record`` of the final one at
commit f0f6b23 (sign-off figures), with the frozen check against 1.4 and the
views against 1.4's. r34 is a trial metal-only change that takes a spare
register of the 1.5 layout; its figures are the ECO scripts'. r35 is the
release run of 1.5 from an empty clone of its release commit b2455c7, with
the lock check of the earlier releases. r36 is the area record of release
1.5 on the databases of r35 (standard-cell area by class, unit and register
group, SRAM port use on the workload run, the margins from die edge to
core); its figures are its own scripts'. r37 is the RTL of release 1.6,
the area changes one by one and the freeze at e155331 with the outline, the
unit proofs against 1.5 and the mutants; its area figures are synthesis's
and the floorplan check's. r38 is the 1.6 layout in the new outline, the
clock tree layouts tried on the way (flow figures) and ``make signoff
SIGNOFF_ARGS=--record`` at commit c584522 (sign-off figures), with the
frozen check against 1.5, the views against 1.5's and the trial change. r39
is the release run of 1.6 from an empty clone of its release commit
9236315.
r40 is the bench of release 1.7 on the unchanged 1.6 RTL: the loop runs,
the loop check, the planted faults of the bypass, coverage and the bench
time. r41 is ``make signoff SIGNOFF_ARGS=--record`` of 1.7 at commit 6cf1e77
on a DEF and GDS equal to r38's, with the mutants, the second draw, the
routed area by unit and bit 15 of the average. r42 is the release run of 1.7
from an empty clone of its release commit.
r43 is the 1.8 layout with the DS2 fix, its timing and layout groups run
apart, the kit's extra DRC rules on its GDS and the unit proofs against 1.7;
its overflow is the global route's, which detailed routing cleared. r44 is
``make signoff SIGNOFF_ARGS=--record`` of 1.8 at commit c0908d3: SIGNOFF
PASS, then the project's clock check failed on 362.8 ps of clk register
skew. r45 is the 1.8 layout again, with the clk trunk's roots given to its
cell nodes by regret, the trials on the way and the kit's extra DRC rules
on its GDS. r46 is ``make signoff SIGNOFF_ARGS=--record`` of that layout at
commit 6f8b321: SIGNOFF PASS with the project's checks passing, the clk
register skew 184.5 ps. r47 is the release run of 1.8 from an empty clone of its
release commit. r48 measures the kit's recommended rule TM2.bR on the 1.8
layout with the project's own deck, tries two ways to part the core rings,
and lays out 1.9, a metal-only revision whose cells and signal wires are
those of 1.8; its figures are those of r49. r49 is ``make signoff
SIGNOFF_ARGS=--record`` of that layout at commit e2b8b24: SIGNOFF PASS with
the project's checks passing and no TM2.bR marker. r50 is the release run of
1.9 from an empty clone of its release commit.
