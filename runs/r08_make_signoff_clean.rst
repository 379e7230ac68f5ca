r08: make signoff from a clean checkout
=======================================

We cloned commit b007dd0 into an empty folder and ran ``make THREADS=8
signoff``. It rebuilt the chip from synthesis to the merged GDS, ran the
sign-off command and then the project's checks on the routed netlist, in
33 minutes (the kit's Activ and GatPoly fill about 15, sign-off about 16).

The rebuild differs from the layout of r04, because the port budgets in the
constraints changed after r04 (r05), and synthesis, placement and repair
read them. Sign-off ended ``SIGNOFF FAIL`` with 28 checks passed::

    fail hold/func/fast_1p32V_m40C: -0.002832 ns (at least 0),
    u_core.u_smoother.operand_filter$_DFF_P_/Q to u_core.u_ph.u_mem/A_DIN[15];
    1 of 22688 endpoints miss, by 0.002832 ns in all
    fail setup_slack_ns: 0.37006, recorded as 0.10278 (within 0.143)

The same endpoint misses in shift and mbist. DRC, LVS, IR drop, routing and
the benches passed; the project's checks passed, with clk register skew of
233 ps at the slow corner.

==============  ===============  =================
figure          r07 (r04 layout) r08 (rebuilt)
==============  ===============  =================
setup slack     +0.103 ns        +0.370 ns
hold slack      +0.135 ns        -0.003 ns
cell area       1,128,087 um2    1,118,700 um2
power           48.6 mW          48.6 mW
verdict         PASS             FAIL (slack, record)
==============  ===============  =================

The hold miss is 2.8 ps on one input of the phase memory, whose port A is
clocked late on purpose (DR-1). The router's repair held a 0.1 ns margin on
its own extraction, which differs from sign-off's near this pin. It is
listed in ``signoff/pending`` with the record figure; the fix is a scripted
hold ECO on the routed database, then a new record.
