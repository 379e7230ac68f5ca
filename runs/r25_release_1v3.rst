r25: release 1.3
================

We cloned the repository into an empty folder at commit 930ecf2 and built
both layouts there (``make THREADS=6 layout views eco-build``, 1 h 4 min),
then moved the clone forward to the release commit 54a4b12, which differs
only in documents, run records and runs/signoff.csv (the figures of r24),
and ran::

    make THREADS=7 signoff SIGNOFF_ARGS=--release

The stages were content-stamped, so none was redone. The run took 1 h 33 min
and exited 0::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS haramosh: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  frozen       11 of 11 items passed, 547 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       10 of 10 items passed, 572 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS haramosh-eco: 32 passed; not applicable: rebuilt, levels

The final 1.2 DEF of this build has the release's SHA-256
(``532bcb7e8ed37f8d...``), and the 1.3 DEF the same SHA-256 as r24's
(``202c6180bfb922c8...``). The project's checks passed on both layouts, the
views of both were rebuilt and read back, and the GDS comparison gave the
mask list of r24. The equivalence run of the routed 1.3 netlist against the
1.2 RTL again ended without an answer within its budget (exit 2), as in
r24. The tag v1.3 is on 54a4b12.

The build did not start from the release commit itself but from an earlier
one with the same sources, which saved an hour. Nothing that make reads
differs between the two.
