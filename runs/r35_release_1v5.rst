r35: release 1.5
================

The repository was cloned into an empty folder and checked out at the
release commit b2455c7 itself, with an empty ``build/``, and there::

    make THREADS=8 signoff SIGNOFF_ARGS=--release

It built synthesis, every layout stage, the GDS and the views, ran the
sign-off command under the release bars and the project's checks, and
exited 0 after 76 min 39 s::

    PASS  mutants      2 of 2 items passed, 2407 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 416 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=27.739 period_ns=7.142 setup_slack_ns=0.51038 hold_slack_ns=0.045003 ...
    SIGNOFF PASS haramosh: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared the run with runs/signoff.csv of r33 and passed.
The final DEF and GDS of this build have the SHA-256 of the r33 layout
(DEF ``5d3477b64cb5ff39...``, GDS ``a13d230b425d11ec...``), and every view
of ``make views`` equals r33's byte for byte, so the frozen check against
1.4 and the comparison of the views with 1.4's in r33 stand for the release.
The mutants are those of r33: 27 of 30 in the full draw and 17 of 20 in the
control draw.

Of the project's checks, the electromigration check (``EM PASS``), the scan
shift simulation through all eight chains (``SCAN SHIFT PASS``), reset
unknowns on the RTL and on the routed netlist (``XPROP PASS``), SRAM paths,
the clock check and the GDS comparison's bad cases passed, and each bad case
failed as it must. The tag v1.5 is on b2455c7.

CI on this machine at b2455c7 (``CI=true``, empty home, a fresh clone):
13 of 13 steps passed in 727 s.

Lock check of the earlier releases
----------------------------------

The sign-off command's lock check now holds the limits alone. On clean
clones of 704f595 (1.0), 77636e0 (1.1), c4ac77f (1.2), 54a4b12 (1.3) and
787a550 (1.4), each with the locked files beside it, ``signoff lock`` gave
``LOCK PASS`` (0 of 1 locked files missing or changed).
