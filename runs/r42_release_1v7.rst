r42: release 1.7
================

The repository was cloned into an empty folder and checked out at the
release commit 3d7944c itself (tag v1.7), with an empty ``build/``, and
there::

    make THREADS=10 signoff SIGNOFF_ARGS=--release

It built synthesis, every layout stage, the GDS and the views, ran the
sign-off command under the release bars and the project's checks, and
exited 0 after 68 min 54 s::

    PASS  bench        20 of 20 items passed, 409 s
            note: the runs took 219 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 1622 s
    PASS  mutants      2 of 2 items passed, 2022 s
    PASS  faults       13 of 13 items passed, 664 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS haramosh: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared the run with runs/signoff.csv of r41. The final
DEF and GDS of this build have the SHA-256 of the r38 layout (DEF
``ba05a4c059cb550e...``, GDS ``5256a99d7520bb18...``), and every file of
``make views`` equals the main build's byte for byte. The project's checks
after the sign-off command passed, and each bad case failed as it must.
The tag v1.7 is on 3d7944c.

CI on this machine at 3d7944c (``CI=true``, empty home, a fresh clone, 4
threads, while the release run used 10 others): every step passed, 13 and
the sign-off sources, in 854 s (14 min 14 s). The sources step, which holds
the mutants, took 705 s.

The mutants are those of r41: 27 of 30 in the full draw, with
``head_match[4]`` caught by the seed 3 loop run, and 17 of 20 in the
control draw. The workload power is 26.44 mW, as in r41.
