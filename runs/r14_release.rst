r14: release 1.0
================

We cloned commit 704f595, the release commit, into an empty folder and ran
``make THREADS=8 signoff SIGNOFF_ARGS=--release`` (53 min 46 s). This is
``make signoff`` with the sign-off command under its release bars, in one
run, rather than a ``make signoff`` followed by a second, separate
``signoff run --release``. It rebuilt the chip to the merged GDS, built and
read back the hand-off views, ran the sign-off command and then the
project's checks on the routed chip::

    note: the kit's extra rules were not run: this is a release of over
    10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS haramosh: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The record check compared this run with the figures recorded from r13 and
passed all 17. The project's checks passed: ``EM PASS``, ``SCAN SHIFT
PASS``, ``SRAM paths: PASS``, ``clock check: pass``, and every view read
back. The signoff/pending row ``ds2_mimic`` was added after this commit and
is not judged by the sign-off command.
