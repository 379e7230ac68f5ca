r10: hold at the phase memory, clocks after the tree
====================================================

Run r08 missed hold by 2.8 ps at one input of the phase memory, at the fast
corner in every mode::

    fail hold/func/fast_1p32V_m40C: -0.002832 ns (at least 0),
    u_core.u_smoother.operand_filter$_DFF_P_/Q to u_core.u_ph.u_mem/A_DIN[15]

The flow's own report of the same routed chip gave this end +0.144 ns, and
its worst hold slack at the fast corner was +0.110 ns. We timed the end in
one session for each view of the r08 layout:

==========================================  ===========  ==================
session                                     clocks       hold slack (ns)
==========================================  ===========  ==================
flow, all scenes, final stage               ideal        +0.144
one corner, flow's nominal SPEF             propagated   +0.004
one corner, flow's SPEF, capacitance x0.88  propagated   -0.016
one corner, sign-off's fast SPEF            propagated   -0.019
sign-off (r08)                              propagated   -0.003
==========================================  ===========  ==================

The cause is the clocks, not the RC. After the tree every stage read the
constraints again, and since no constraint propagated the clocks, all scenes
were timed with ideal clocks from then on. Hold repair on the tree, on the
global routes and on the extracted wires therefore never saw the 0.26 ns by
which port A of the phase memory is clocked late (DR-1), nor the skew of the
trees. The 0.1 ns margin covered most ends, but not this one. The RC corner
moves the end by 20 ps only: the flow timed both corners on the nominal
extraction, while sign-off times the slow corner at maximum RC (capacitance
x1.12) and the fast corner at minimum RC (x0.88).

Fix
---

- The clock constraints propagate every clock once the tree is built (the
  same rule that sign-off follows), in every mode.
- Each scene gets its corner's RC: the estimates scale the platform's layer
  capacitance by 1.12 or 0.88, and extracted wires are read through a copy of
  the SPEF with its capacitance unit scaled alike.
- With the flow now timing what sign-off times, the flow's hold margin was
  lowered from 0.1 to 0.05 ns.
- A new stage, ``eco``, runs between detailed routing and the final
  database. It extracts the routed chip, times each corner on sign-off's RC,
  repairs hold to 0.03 ns, places only new and resized cells, and routes the
  touched nets. Its log and report are ``build/flow/eco/hold_eco.log`` and
  ``hold_eco.rpt``.

Results
-------

Sign-off's slack and clock groups on the rebuilt layout (``--only
slack,electrical,clocks``, commit 55d42ca)::

    PASS  electrical   28 of 28 items passed, 101 s
    PASS  clocks       39 of 39 items passed, 205 s
    figures: period_ns=7.142 setup_slack_ns=0.17434 hold_slack_ns=0.084435

The only failure of that run was the pending row of the hold miss, under
which nothing failed any more.

=====================================  ===============  ==================
figure                                 r08              r10
=====================================  ===============  ==================
hold slack, sign-off                   -0.003 ns        +0.084 ns
setup slack, sign-off                  +0.370 ns        +0.174 ns
u_ph A_DIN[15] hold, fast              -0.003 ns        met
hold buffers before the routed repair  2,862            2,764
hold buffers added by the eco stage    none             32 (294 um2)
hold buffers on the chip               2,862            2,796 (30,226 um2)
=====================================  ===============  ==================

After the eco stage 39 ends stay within 0.1 ns of hold at the fast corner,
all but six of them SRAM inputs (data inputs of the stores u_es0, u_es1,
u_es4, u_es5 and of the counter memory). These are the ends that needed the
old 0.1 ns margin, which made up for ideal clocks rather than for the SRAMs.
The six others are registers of the ports. None misses.

Setup reads worse in the flow than at sign-off (-0.72 ns after the route
repair), because the flow's extraction counts the metal of the pad and bond
pad pins on the port nets. In the first rebuild with this change the worst
such path was the bound on the reset input rst_n, through a 2.5 ns pad delay
and about 30 repair buffers in a row.
Sign-off's setup slack fell from +0.370 to +0.174 ns, since the repairs now
spend setup on real clock arrivals.
