r12: make signoff after the M12 framer change
=============================================

We cloned commit 20cdf2e into an empty folder and ran ``make THREADS=8
signoff SIGNOFF_ARGS=--record`` (37 min 53 s). Beside r11 it holds the M12
framer that confirms its frame on a second M-frame (commit 4897cdc), the new
bench runs (collide, cross_bus, cross_ds3, cross_spi, reframe) and the
pictures at their new sizes. The layout is the same as that of the working
build: the final DEF of this clone, of the working build and of the next
clone (r13) have one SHA-256.

Sign-off failed one check::

    FAIL  mutants      1 of 2 items passed, 1114 s
        fail all: 83.333 % (at least 85), 25 of 30 caught
        (1 others proved equivalent)
    SIGNOFF FAIL haramosh (not signed off): 28 passed; failed: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

The framer change brought a new mutant that no run killed: ``in_frame``
stuck at 0 in the M-error test of ``ds2_demux``, which drops the frame on
one wrong M-frame instead of two. Commit 1c180e1 inverts one of M1 to M3 of
every DS2 once in the workload run, which the framer must ride through. The
mutant check on that commit alone gave 26 of 30 and 17 of 20 in control
(``--only mutants``, 595 s).

The project's checks passed: scan shift through all eight chains (1,386 to 1,387 flops, no
mismatch), reset unknowns, SRAM
paths, clock skew (clk register skew 239.3 ps at the slow corner) and
electromigration (``EM PASS``, worst Metal1 rail 0.48 of the derated limit,
busiest supply pad 12.2 mA of 70 mA).

==========================  ==============  ==============
figure                      r11             r12
==========================  ==============  ==============
logic cells                 43,731          44,291
setup slack                 +0.059 ns       +0.089 ns
hold slack                  +0.083 ns       +0.095 ns
hold buffers                1,898           2,629
utilisation (routed)        60.1%           60.8%
IR drop                     0.47%           0.45%
power (typical)             49.0 mW         48.3 mW
lines, branches covered     99.2%, 98.5%    99.2%, 98.5%
mutants, control            26/30, 15/20    25/30, 17/20
verdict                     FAIL (record)   FAIL (mutants)
==========================  ==============  ==============
