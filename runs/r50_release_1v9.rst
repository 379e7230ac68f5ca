r50: release 1.9
================

The repository was cloned into an empty folder and checked out at the
release commit 99bef21 itself (tag v1.9), with an empty ``build/``, and
there::

    make THREADS=10 signoff SIGNOFF_ARGS=--release

It built synthesis, every layout stage, the GDS and the views, ran the
sign-off command under the release bars and the project's checks, and
exited 0 after 55 min 15 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        20 of 20 items passed, 214 s
    PASS  gatesim      24 of 24 items passed, 1008 s
    PASS  drc          4 of 4 items passed, 1027 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1444 s
    PASS  faults       14 of 14 items passed, 494 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS haramosh: 31 passed; not applicable: frozen, rebuilt, levels

The drc group holds the project's TopMetal2 deck (``own/tm2_wide_space``,
no marker). The record check compared the run with runs/signoff.csv of
r49. The final DEF and GDS of this build have the SHA-256 of the r48
layout (DEF ``1d076503f1769999...``, GDS ``1108397d80f0da0a...``), and the
13 files of ``make views`` equal the r49 build's byte for byte. The
project's checks after the sign-off command passed, the clock check at
184.5 ps at the slow corner and 104.1 ps at the fast one, and each bad
case failed as it must. The tag v1.9 is on 99bef21.

CI on this machine at 99bef21 (``CI=true``, empty home, a fresh clone, 4
threads, while the release run used 10 others): every step passed, 14 and
the sign-off sources, in 756 s (12 min 36 s). The sources step, which
holds the mutants, took 597 s.
