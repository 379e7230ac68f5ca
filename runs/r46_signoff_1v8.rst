r46: make signoff of the 1.8 layout
===================================

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` ran at commit 6f8b321 in
the working checkout, whose build held the r43 stages up to detailed
placement. The clock tree script had changed, so the clock tree stage and
every stage after it ran again, then the GDS, the views, the sign-off
command and the project's checks (run r45 is the layout). The command
passed::

    SIGNOFF PASS haramosh: 30 passed; not applicable: frozen, rebuilt, levels, record

and wrote its figures to ``runs/signoff.csv``. The project's checks after
it all passed: the electromigration check and its bad case, the scan shift
through the eight chains (300 or 301 bits compared at each scan-out, no
mismatch, every flop in its place), the reset unknowns on the RTL and the
routed netlist, the SRAM paths, the GDS comparison's bad cases, and the
clock check::

    clock  corner  sinks  max ns  skew ps  register skew ps
    clk    slow     9821  2.2227   1315.8             184.5
    clk    fast     9821  1.0181    604.1             104.1
    clock check: pass, build/checks/clock_final.rpt

``make`` ended without error after 100 min.

Figures
-------

=====================================  ==================  ==================
figure                                 r44 (r43 layout)    r46 (r45 layout)
=====================================  ==================  ==================
setup, func and mbist, slow            +0.398 ns           +0.409 ns
hold, fast (least in any mode)         +0.046 ns           +0.057 ns (shift)
hold in func and mbist, fast           +0.046 ns           +0.093 ns
setup in shift, slow                   +3.27 ns            +3.63 ns
clk register skew, slow / fast         362.8 / 219.1 ps    184.5 / 104.1 ps
placed cell area                       997,419 um²         996,929 um²
wire length                            2,846,865 um        2,839,792 um
static IR drop                         0.27%               0.27%
electromigration, worst ratio          0.88                0.90
workload power                         29.81 mW            29.67 mW
clock network power                    12.65 mW            12.51 mW
bench                                  20/20               20/20, 284 s
gatesim                                24/24               24/24, MBIST 4,102
faults                                 14/14               14/14
mutants, full and control draw         26/30, 17/20        26/30, 17/20
coverage, lines and branches           99.51%, 98.18%      99.51%, 98.18%
=====================================  ==================  ==================

The electromigration check's worst piece is again a Metal1 rail piece with
its taps, at x 943 to 1,040 um and y 1,856 um, at 0.895 of the derated
limit. The survivors of both mutant draws are those of r44, mutant 0 of the
full draw (the DS3 clear loading 2 into the F ring's counter) among them,
which the hold unit bench catches. The DRC in the command is the kit's
main deck with density, with no marker; the extra rules ran beside it on
the same GDS (r45).

Not run
-------

* ``make frozen`` and the trial change of ``make eco-trial``, which run at
  commit c584522 on 1.6.
* ``make views-compare`` against 1.7's views, whose build is not at hand.
  The layout is new, so every view changes.
