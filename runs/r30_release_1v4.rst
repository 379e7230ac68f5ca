r30: release 1.4
================

The repository was cloned into an empty folder and checked out at the
release commit 787a550 itself, with an empty ``build/``, and there::

    make THREADS=8 signoff SIGNOFF_ARGS=--release

It built synthesis, every layout stage, the GDS and the views, ran the
sign-off command under the release bars and the project's checks, and
exited 0 after 58 min 14 s::

    PASS  lvs          25 of 25 items passed, 1344 s
    PASS  mutants      2 of 2 items passed, 1606 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 280 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=26.715 period_ns=7.142 setup_slack_ns=0.5265 hold_slack_ns=0.078611 ...
    SIGNOFF PASS haramosh: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared the run with runs/signoff.csv of r29 and passed.
The final DEF and GDS of this build have the SHA-256 of the r29 layout
(DEF ``e4d7bcbef3840fa5...``, GDS ``4f74305ce8b0cf33...``), and every view
equals r29's (the three SPEF files but for their date line), so the
comparison of the views with 1.3's in r29 stands for the release. The
surviving mutants are those of r29: 27 of 30 in the full draw and 17 of 20
in the control draw, each listed with its reason in doc/plan.rst.

Of the project's checks, the electromigration check (``EM PASS``), the scan
shift simulation through all eight chains (``SCAN SHIFT PASS``), reset
unknowns on the RTL and on the routed netlist (``XPROP PASS``), SRAM paths,
the clock check and the GDS comparison's bad cases passed, and each bad case
failed as it must. The tag v1.4 is on 787a550.

Root arrivals on sign-off's extraction
--------------------------------------

Finding DR-27 holds the group roots' arrivals on sign-off's extraction
within 20 ps of the figures that the balance used. ``make
clock-tree-report-signoff`` (commit cc09644) times the clock tree report on
the sign-off command's own SPEF of each corner; it was run on the same
layout with the parasitics of this run:

====================================  ======================  ======================
figure (derates taken off)            flow's final            sign-off's
                                      extraction (r28)        extraction
====================================  ======================  ======================
root shift from the balance, slow     +0.078 ns               +0.028 ns
spread about that shift, slow         24.4 ps                 25.5 ps
root shift from the balance, fast     +0.025 ns               +0.030 ns
spread about that shift, fast         11.8 ps                 13.0 ps
largest single difference             0.102 ns                0.054 ns
clk registers, slow                   2.128 to 2.331 ns       2.077 to 2.270 ns
register skew, slow / fast            0.203 / 0.100 ns        0.194 / 0.102 ns
worst gated group, slow / fast        0.151 / 0.080 ns        0.154 / 0.086 ns
                                      (march engines)         (march engines)
====================================  ======================  ======================

A shift common to every root leaves the skew as balanced. About that shift
the roots lie within 13.0 ps at the fast corner, inside the 20 ps aim, and
within 25.5 ps at the slow corner, 5.5 ps outside it. On sign-off's
extraction the latest clk register comes at 2.270 ns and the register skew
stays within 0.220 and 0.105 ns, while the march engine gates spread their
registers by 0.154 ns, as on the flow's extraction just above the 0.150 ns
aim.

Not run
-------

The frozen check against 1.2 was not run again: its inputs are the same
layout as in r29, where it found 0 changes. The views were not compared with
1.3's again, for the same reason.
