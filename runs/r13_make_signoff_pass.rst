r13: make signoff, SIGNOFF PASS
===============================

We cloned commit 1c180e1 into an empty folder and ran ``make THREADS=8
signoff SIGNOFF_ARGS=--record`` (37 min 9 s). Beside r12 it holds only the
workload run's inverted M bits, which kill the framer mutant that r12 left
alive. The final DEF is the same as r12's, byte for byte.

::

    PASS  mutants      2 of 2 items passed, 1100 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS haramosh: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The record was written with this run (``runs/signoff.csv``), so its own
record check compared nothing; the next run compares against it. The
project's checks on the routed netlist passed: scan shift through the eight
chains, reset unknowns, SRAM paths, ``clock check: pass`` (clk register skew
239.3 ps at the slow corner, against 250) and ``EM PASS``.

==========================  ==============  ==============
figure                      r12             r13
==========================  ==============  ==============
setup slack                 +0.089 ns       +0.089 ns
hold slack                  +0.095 ns       +0.095 ns
mutants, control            25/30, 17/20    26/30, 17/20
lines, branches covered     99.2%, 98.5%    99.2%, 98.5%
bench time in sign-off      about 41 s      40.6 s
power (typical)             48.3 mW         48.3 mW
IR drop                     0.45%           0.45%
verdict                     FAIL (mutants)  PASS
==========================  ==============  ==============

Not run here: the kit's extra DRC rules (``[decks] extra_rules = false``),
and the hand-off views, which joined ``make signoff`` after this run.
