r11: make signoff with propagated clocks, the fanout trees and the eco stage
===========================================================================

We cloned commit fda736f into an empty folder and ran ``make THREADS=8
signoff SIGNOFF_ARGS=--record``. It holds the fixes of r09 (fanout trees)
and r10 (propagated clocks, RC per corner, routed hold repair), with the RTL
still as frozen at e7cae22. The whole run took 36 min 46 s.

Sign-off passed 29 checks and failed one::

    FAIL  record       0 of 1 items passed, 0 s
        fail pending/setup_slack_ns: nothing fails under the pending row
        haramosh:record:setup_slack_ns: remove the row
        note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL haramosh (not signed off): 29 passed; failed: record;
    not applicable: frozen, rebuilt, levels, faults

So the only failure was the pending row of the old record, which the run's
own figures replaced. The row was removed afterwards.

The project's checks on the routed netlist then ran. Scan shift, reset
unknowns, SRAM paths and electromigration passed, and the clock check
failed::

    clock check: clk register skew at slow is 276.2 ps, above 250 ps

The tree builder aims at 200 ps, and the flow's repairs now act on
propagated clocks, where they may move the clock of a late register. The
next layout (the M12 framer change, commit 4cb0d71) read 218.8 ps with the
same script. We keep the 250 ps limit.

==========================  ==============  ==============
figure                      r08             r11
==========================  ==============  ==============
setup slack                 +0.370 ns       +0.059 ns
hold slack                  -0.003 ns       +0.083 ns
hold buffers                2,862           1,898
clk register skew, slow     233.5 ps        276.2 ps
utilisation (routed)        60.2%           60.1%
IR drop                     0.46%           0.47%
power (typical)             48.6 mW         49.0 mW
lines, branches covered     98.7%, 97.3%    99.2%, 98.5%
mutants, control            26/30, 15/20    26/30, 15/20
DRC, LVS                    clean           clean
verdict                     FAIL            FAIL (record row)
==========================  ==============  ==============

The hold buffers fell by a third with the fanout trees in place (1,863
before the routed repair, against 2,764 in r10). We did not trace which ends
no longer need them.
