r39: release 1.6
================

The repository was cloned into an empty folder and checked out at the
release commit 9236315 itself (tag v1.6), with an empty ``build/``, and
there::

    make THREADS=8 signoff SIGNOFF_ARGS=--release

It built synthesis, every layout stage, the GDS and the views, ran the
sign-off command under the release bars and the project's checks, and
exited 0 after 78 min 24 s::

    PASS  mutants      2 of 2 items passed, 2328 s
    PASS  faults       11 of 11 items passed, 801 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=26.66 period_ns=7.142 setup_slack_ns=0.45544 hold_slack_ns=0.065307 ...
    SIGNOFF PASS haramosh: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared the run with runs/signoff.csv of r38. The final
DEF and GDS of this build have the SHA-256 of the r38 layout (DEF
``ba05a4c059cb550e...``, GDS ``5256a99d7520bb18...``), and every view of ``make views`` equals r38's byte for byte, so the frozen
check against 1.5, the comparison of the views with 1.5's and the trial
change of r38 stand for the release.

Of the project's checks, the electromigration check, the scan shift
simulation through all eight chains, reset unknowns on the RTL and on the
routed netlist, SRAM paths, the clock check and the GDS comparison's bad
cases passed, and each bad case failed as it must. The tag v1.6 is on
9236315.

CI on this machine at 9236315 (``CI=true``, empty home, a fresh clone, 4
threads, while the release run used 8 others): 13 of 13 steps passed in
805 s (13 min 25 s).

The mutants are those of r38: 26 of 30 in the full draw and 17 of 20 in the
control draw.
