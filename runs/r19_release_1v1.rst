r19: release 1.1
================

We cloned commit 77636e0, the release commit, into an empty folder and ran
``make THREADS=10 signoff SIGNOFF_ARGS=--release`` (52 min 21 s), then
``make THREADS=10 frozen`` in the same clone (4 min 46 s). The first rebuilt
the chip to the merged GDS, built and read back the hand-off views, ran the
sign-off command under its release bars and then the project's checks on
the routed chip::

    note: the kit's extra rules were not run: this is a release of over
    10,000 cells
    PASS  faults       6 of 6 items passed, 138 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS haramosh: 31 passed; not applicable: frozen, rebuilt,
    levels

The record check compared this run with the figures recorded from r18 and
passed all 17. The final DEF has the SHA-256 of r18's
(``9f14d96d...``). The project's checks passed: ``EM PASS``, ``SCAN SHIFT
PASS``, ``XPROP PASS`` on the RTL and the final netlist, ``SRAM paths:
PASS``, ``clock check: pass``, and every view read back.

``make frozen`` built the final layout of the 1.0 release commit (704f595)
in ``build/release-1.0``, whose DEF has the SHA-256 of the 1.0 layout
rebuilt for r16 and r17 (``f687d353...``), and ran the sign-off command's
frozen check of the 1.1 layout against it::

    PASS  frozen       3 of 3 items passed, 71 s
        pass pins: 0 changes
        pass pin_order: 0 changes
        pass outline: 0 changes
    figures: cells_added=11331 cells_removed=13027 cells_resized=26306
    cells_moved=44805 nets_rerouted=66460

The cell figures show a full-layer revision, as intended. The macro places
and the power grid come from unchanged scripts and are not compared by
this check.

CI (``bash .ci/run`` with ``CI=true`` and an empty home, ``THREADS=4``) on
a clean clone of the same commit passed 13 of 13 steps in 11 min 56 s,
beside this run.
