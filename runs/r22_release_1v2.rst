r22: release 1.2
================

We cloned the repository into an empty folder, checked out the release
commit c4ac77f (runs/signoff.csv holds the figures of r21) and ran::

    make THREADS=12 signoff SIGNOFF_ARGS=--release

It took 1 h 35 min (12 threads, with the extra DRC run and a CI run beside
it) and exited 0::

    PASS  faults       7 of 7 items passed, 322 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS haramosh: 31 passed; not applicable: frozen, rebuilt, levels

The project's checks passed on the routed chip: ``EM PASS``, ``SCAN SHIFT
PASS``, both ``XPROP PASS``, ``SRAM paths: PASS`` and ``clock check: pass``
(clk skew 215.9 ps slow, 109.3 ps fast).

The final DEF of this build has the SHA-256 of the r21 layout
(``532bcb7e8ed37f8d...``), so the record check compared the release with
the figures that r21 recorded on the same layout. The views were rebuilt
from the routed database and read back (``view checks: each bad case fails,
as it must``). The tag v1.2 is on c4ac77f.

CI (``.ci/run`` with CI=true, an empty home and an empty ``build/``) passed
13 of 13 steps on a clean clone of commit ee275ff, which differs from the
release only in documents, in 24 min 36 s with ``THREADS=4`` beside the
release run.

Kit's extra DRC rules
---------------------

The extra DRC run of r21 on the same GDS (the final DEFs agree) is
recorded there: no marker in the core, 951 markers of the recommended rule
Pad.fR in the frozen pad ring, and the maximal deck not ended at landing.
