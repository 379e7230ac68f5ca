r47: release 1.8
================

The repository was cloned into an empty folder and checked out at the
release commit c33f0a6 itself (tag v1.8), with an empty ``build/``, and
there::

    make THREADS=10 signoff SIGNOFF_ARGS=--release

It built synthesis, every layout stage, the GDS and the views, ran the
sign-off command under the release bars and the project's checks, and
exited 0 after 87 min 2 s::

    PASS  bench        20 of 20 items passed, 390 s
            note: the runs took 248 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 2120 s
    PASS  mutants      2 of 2 items passed, 2630 s
    PASS  faults       14 of 14 items passed, 781 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS haramosh: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared the run with runs/signoff.csv of r46. The final
DEF and GDS of this build have the SHA-256 of the r45 layout (DEF
``64d9f7d132123d61...``, GDS ``52284c27709202e6...``), and the 13 files of
``make views`` equal the main build's byte for byte. The project's checks
after the sign-off command passed, the clock check at 184.5 ps at the slow
corner and 104.1 ps at the fast one, and each bad case failed as it must.
The tag v1.8 is on c33f0a6.

CI on this machine at c33f0a6 (``CI=true``, empty home, a fresh clone, 4
threads, while the release run used 10 others): every step passed, 13 and
the sign-off sources, in 1,204 s (20 min 4 s). The sources step, which
holds the mutants, took 986 s.
