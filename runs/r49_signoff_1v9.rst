r49: make signoff of the 1.9 layout
===================================

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` ran at commit e2b8b24 in
the working checkout. Its build held the first trial of run r48, so every
stage from the floorplan ran again, then the GDS, the views, the sign-off
command with the project's TopMetal2 deck, and the project's checks. The
final DEF and GDS are those of r48's layout byte for byte (DEF
``1d076503f1769999...``, GDS ``1108397d80f0da0a...``). The command passed::

    PASS  drc          4 of 4 items passed, 1040 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 951 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  faults       14 of 14 items passed, 552 s
    SIGNOFF PASS haramosh: 30 passed; not applicable: frozen, rebuilt, levels, record

The drc items are the project's deck (``own/tm2_wide_space``, 1 rule
ran, no marker), the GDS held to the database (wires and cells), and the
kit's deck with density (591 KLayout rules). The command wrote its figures
to ``runs/signoff.csv``. The project's checks after it all passed: the
electromigration check and its bad case, the scan shift through the eight
chains (300 to 302 bits compared at each scan-out, no mismatch, every flop
in its place), the reset unknowns on the RTL and the routed netlist, the
SRAM paths with their bad cases, the GDS comparison's bad cases, and the
clock check::

    clock  corner  sinks  max ns  skew ps  register skew ps
    clk    slow     9821  2.2227   1315.8             184.5
    clk    fast     9821  1.0181    604.1             104.1
    clock check: pass, build/checks/clock_final.rpt

``make`` ended without error after 62 min.

Figures
-------

=====================================  ==================  ==================
figure                                 r46 (1.8)           r49 (1.9)
=====================================  ==================  ==================
setup, func and mbist, slow            +0.408889 ns        +0.4089 ns
hold, fast (least in any mode)         +0.057 ns (shift)   +0.05699 ns (shift)
hold in func and mbist, fast           +0.093 ns           +0.092849 ns
setup in shift, slow                   +3.63 ns            +3.634 ns
clk register skew, slow / fast         184.5 / 104.1 ps    184.5 / 104.1 ps
placed cell area                       996,929 um²         996,929 um²
wire length                            2,839,792 um        2,839,792 um
static IR drop, VDD / VSS              0.27%               0.270% / 0.212%
electromigration, worst ratio          0.90                0.895
workload power                         29.67 mW            29.67 mW
clock network power                    12.51 mW            12.51 mW
bench                                  20/20               20/20
gatesim                                24/24               24/24
faults                                 14/14               14/14
mutants, full and control draw         26/30, 17/20        26/30, 17/20
coverage, lines and branches           99.51%, 98.18%      99.51%, 98.18%
TM2.bR markers (the project's deck)    2 (r48)             0
=====================================  ==================  ==================

The cells and signal wires are those of 1.8, so timing, power and the
clock tree read as in r46. The one recorded figure that changed is setup
slack, by 0.01 ps (``runs/signoff.csv``: 0.408889 to 0.4089 ns), from the
extraction beside the moved ring. The electromigration check's worst piece
is again the Metal1 rail at x 943 to 1,040 um, y 1,856 um, at 0.895 of the
derated limit. The survivors of both mutant draws are those of r46.

Views
-----

``make views-compare`` against the views of the 1.8 layout, built with
``make THREADS=3 views`` in the second checkout of r48:

=========================================  ===================================
view                                       against 1.8
=========================================  ===================================
``haramosh.v``, ``haramosh_pwr.v``         equal
``haramosh_func/shift/mbist.sdc``          equal
``haramosh.gds``                           differs: the rings and their straps
``haramosh.lef``                           differs: the supply pins and
                                           blockages on TopMetal1 and TopMetal2
``haramosh_rcmin/rcnom/rcmax.spef``        differs on 35 of 48,421 nets, at
                                           most 0.9 fF of a net's total
                                           (nominal file)
``haramosh_*.lib`` (three corners)         differ: 248 to 360 lines of arcs
=========================================  ===================================

The kit's extra rules
---------------------

``signoff run signoff/extra_drc.toml --only drc -j 6`` on the same GDS
(built in r48's second trial checkout, sha256 1108397d...) passed in
1,762 s with the 951 Pad.fR markers of the kit's bond pad against its I/O
cell, not counted, and no other marker.

Not run
-------

* ``make frozen`` and the trial change of ``make eco-trial``, which run at
  commit c584522 on 1.6.
* The Pad.d1R measurement inside the kit's I/O cells, whose pad ring 1.9
  keeps from 1.6.
